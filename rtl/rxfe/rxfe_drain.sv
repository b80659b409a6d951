// =============================================================================
// rxfe_drain.sv : frame readout in aperture order to the output stream
// =============================================================================

module rxfe_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic [1:0]        set_full,
  output logic              drain_done,
  output logic              drain_done_set,
  output logic              read_valid,
  output logic [3:0]        read_bank,
  output logic [7:0]        read_word,
  input  logic [15:0][63:0] read_data,
  output logic [31:0]       out_data,
  output logic              out_valid,
  output logic              out_last,
  input  logic              out_ready,
  output logic              first_taken,
  output logic              first_taken_set,
  output logic              drain_idle
);

  localparam int BUFFER_WORDS = 8;

  // ===========================================================================
  // Read sequence
  // ===========================================================================

  logic       drain_set;
  logic [4:0] aperture;
  logic [5:0] word_step;
  logic [3:0] buffer_count;
  logic       read_stage1;
  logic       read_stage2;
  logic [2:0] tag_stage1;
  logic [2:0] tag_stage2;
  logic       read_first;
  logic       read_last;
  logic       unused_half;

  // credits count words already in flight, so out_ready never reaches the
  // read port in the same cycle
  assign read_valid = set_full[drain_set] && ((buffer_count + 4'(read_stage1) + 4'(read_stage2)) < 4'(BUFFER_WORDS));
  assign read_first = (aperture == 5'd0) && (word_step == 6'd0);
  assign read_last  = (aperture == 5'd31) && (word_step == 6'd63);

  assign drain_done     = read_valid && read_last;
  assign drain_done_set = drain_set;

  rxfe_address_map u_address_map (
    .aperture (aperture),
    .step     ({word_step, 1'b0}),
    .set      (drain_set),
    .bank     (read_bank),
    .word     (read_word),
    .half     (unused_half)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_set <= 1'b0;
      aperture  <= 5'd0;
      word_step <= 6'd0;
    end else if (restart) begin
      drain_set <= 1'b0;
      aperture  <= 5'd0;
      word_step <= 6'd0;
    end else if (read_valid) begin
      word_step <= word_step + 6'd1;
      if (word_step == 6'd63) begin
        aperture <= aperture + 5'd1;
      end
      if (read_last) begin
        drain_set <= !drain_set;
      end
    end
  end

  // ===========================================================================
  // Read return
  // ===========================================================================

  // one cycle for the macro, one for the capture register in the collar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      tag_stage1  <= 3'd0;
      tag_stage2  <= 3'd0;
    end else if (restart) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      tag_stage1  <= 3'd0;
      tag_stage2  <= 3'd0;
    end else begin
      read_stage1 <= read_valid;
      read_stage2 <= read_stage1;
      tag_stage1  <= {drain_set, read_first, read_last};
      tag_stage2  <= tag_stage1;
    end
  end

  // read mux
  logic [63:0] read_word_data;

  always_comb begin
    read_word_data = 64'd0;
    for (int b = 0; b < 16; b++) begin
      read_word_data = read_word_data | read_data[b];
    end
  end

  // ===========================================================================
  // Read-ahead buffer
  // ===========================================================================

  logic [66:0] buffer_entry [BUFFER_WORDS];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        buffer_push;
  logic        buffer_pop;
  logic        half;
  logic        out_load;
  logic [66:0] head;

  assign buffer_push = read_stage2;
  assign head        = buffer_entry[read_pointer];
  assign out_load    = (!out_valid || out_ready) && (buffer_count != 4'd0);
  assign buffer_pop  = out_load && half;

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : gen_buffer

    logic        entry_clk;
    logic [66:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (buffer_push && (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {tag_stage2, read_word_data};
      end
    end

    assign buffer_entry[i] = entry;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      buffer_count  <= 4'd0;
      half          <= 1'b0;
    end else if (restart) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      buffer_count  <= 4'd0;
      half          <= 1'b0;
    end else begin
      if (buffer_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count <= buffer_count + 4'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count <= buffer_count - 4'd1;
      end
      if (out_load) begin
        half <= !half;
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic out_first;
  logic out_set;
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // half 0 holds the even step and leaves first
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= 32'd0;
      out_last  <= 1'b0;
      out_first <= 1'b0;
      out_set   <= 1'b0;
    end else begin
      out_data  <= half ? head[63:32] : head[31:0];
      out_last  <= half && head[64];
      out_first <= !half && head[65];
      out_set   <= head[66];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= buffer_count != 4'd0;
    end
  end

  assign first_taken     = out_valid && out_ready && out_first;
  assign first_taken_set = out_set;

  assign drain_idle = (set_full == 2'd0) && !read_stage1 && !read_stage2 && (buffer_count == 4'd0) && !out_valid;

endmodule
