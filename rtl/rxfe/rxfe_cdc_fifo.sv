// =============================================================================
// rxfe_cdc_fifo.sv : register write FIFO from dl_clk to clk
// =============================================================================

module rxfe_cdc_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        push_valid,
  input  logic        push_bad,
  input  logic [7:0]  push_address,
  input  logic [23:0] push_data,
  output logic        push_ready,
  output logic        write_active,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        pop_valid,
  output logic        pop_bad,
  output logic [7:0]  pop_address,
  output logic [23:0] pop_data,
  input  logic        pop_ready,
  input  logic        scan_en
);

  localparam int DEPTH       = 4;
  localparam int INDEX_WIDTH = 2;
  localparam int ENTRY_WIDTH = 33;

  // ===========================================================================
  // Flush handshake
  // ===========================================================================

  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic read_active;

  rxfe_crossing_flush u_write_flush (
    .clk                 (write_clk),
    .rst_n               (write_rst_n),
    .partner_request     (read_request),
    .partner_acknowledge (read_acknowledge),
    .request             (write_request),
    .acknowledge         (write_acknowledge),
    .active              (write_active)
  );

  rxfe_crossing_flush u_read_flush (
    .clk                 (read_clk),
    .rst_n               (read_rst_n),
    .partner_request     (write_request),
    .partner_acknowledge (write_acknowledge),
    .request             (read_request),
    .acknowledge         (read_acknowledge),
    .active              (read_active)
  );

  // ===========================================================================
  // Write side (write_clk)
  // ===========================================================================

  logic [INDEX_WIDTH:0]   write_pointer;
  logic [INDEX_WIDTH:0]   write_gray;
  logic [INDEX_WIDTH:0]   read_gray;
  logic [INDEX_WIDTH:0]   read_gray_sync;
  logic [INDEX_WIDTH:0]   read_pointer_seen;
  logic [INDEX_WIDTH:0]   write_fill;
  logic                   write_enable;
  logic [ENTRY_WIDTH-1:0] storage [DEPTH];

  cdc_sync #(.WIDTH(INDEX_WIDTH + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign read_pointer_seen = gray_to_binary(read_gray_sync);
  assign write_fill        = write_pointer - read_pointer_seen;

  // Ready keeps one entry spare for the byte already registered by the
  // receiver, whose packet may end in the next cycle.
  assign push_ready   = write_active && (write_fill <= (INDEX_WIDTH + 1)'(DEPTH - 2));
  assign write_enable = write_active && push_valid;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!write_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= binary_to_gray(write_pointer + 1'b1);
    end
  end

  // Entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_value;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && (write_pointer[INDEX_WIDTH-1:0] == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= {push_bad, push_address, push_data};
      end
    end

    assign storage[entry] = entry_value;
  end

  // ===========================================================================
  // Read side (read_clk)
  // ===========================================================================

  logic [INDEX_WIDTH:0]   read_pointer;
  logic [INDEX_WIDTH:0]   write_gray_sync;
  logic [1:0]             hold_count;
  logic                   holding;
  logic                   read_empty;
  logic                   read_take;
  logic [ENTRY_WIDTH-1:0] read_entry;

  cdc_sync #(.WIDTH(INDEX_WIDTH + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Output register refills when empty or when its entry is taken
  assign read_empty = (write_gray_sync == read_gray);
  assign read_take  = read_active && !read_empty && !holding && (!pop_valid || pop_ready);
  assign read_entry = storage[read_pointer[INDEX_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (!read_active) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_take) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= binary_to_gray(read_pointer + 1'b1);
    end
  end

  // A write-side reset clears the pointer and the entries at once, and the
  // read side learns of it up to three cycles later. Every entry is therefore
  // held for three cycles after it is read and dropped if a flush starts.
  assign holding = (hold_count != 2'd0);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      hold_count  <= '0;
      pop_valid   <= 1'b0;
      pop_bad     <= 1'b0;
      pop_address <= '0;
      pop_data    <= '0;
    end else if (!read_active) begin
      hold_count <= '0;
      pop_valid  <= 1'b0;
    end else if (read_take) begin
      hold_count                       <= 2'd3;
      pop_valid                        <= 1'b0;
      {pop_bad, pop_address, pop_data} <= read_entry;
    end else if (holding) begin
      hold_count <= hold_count - 1'b1;
      pop_valid  <= (hold_count == 2'd1);
    end else if (pop_ready) begin
      pop_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Pointer coding
  // ===========================================================================

  function automatic logic [INDEX_WIDTH:0] binary_to_gray(input logic [INDEX_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [INDEX_WIDTH:0] gray_to_binary(input logic [INDEX_WIDTH:0] value);
    logic [INDEX_WIDTH:0] result;
    result[INDEX_WIDTH] = value[INDEX_WIDTH];
    for (int bit_index = INDEX_WIDTH - 1; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

endmodule
