// =============================================================================
// rxfe_bank_collar.sv : frame store bank with write select and BIST
// =============================================================================

module rxfe_bank_collar #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_granted,
  input  logic [3:0][3:0]  lane_bank,
  input  logic [3:0][7:0]  lane_word,
  input  logic [3:0]       lane_half,
  input  logic [3:0][31:0] lane_data,
  input  logic             read_valid,
  input  logic [3:0]       read_bank,
  input  logic [7:0]       read_word,
  output logic [63:0]      read_data,
  input  logic             bist_active,
  input  logic [2:0]       bist_pair,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic             bist_pattern,
  input  logic             bist_invert,
  input  logic             bist_clear,
  output logic             bist_fail
);

  // ===========================================================================
  // Write-port select
  // ===========================================================================

  logic [3:0]  lane_select;
  logic        write;
  logic [7:0]  write_word;
  logic        write_half;
  logic [31:0] write_sample;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] = lane_valid[lane] && lane_granted[lane] && (lane_bank[lane] == BANK);
    end
  end

  always_comb begin
    write_word   = 8'd0;
    write_half   = 1'b0;
    write_sample = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      write_word   = write_word   | ({8{lane_select[lane]}}  & lane_word[lane]);
      write_half   = write_half   | (lane_select[lane]       & lane_half[lane]);
      write_sample = write_sample | ({32{lane_select[lane]}} & lane_data[lane]);
    end
  end

  assign write = |lane_select;

  // ===========================================================================
  // Macro
  // ===========================================================================

  logic        read;
  logic [7:0]  address;
  logic [63:0] bit_mask;
  logic [63:0] sram_data;
  logic        bist_selected;
  logic [63:0] bist_word;

  assign read     = read_valid && (read_bank == BANK);
  assign address  = write ? write_word : read_word;
  assign bit_mask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign bist_selected = bist_active && (bist_pair == BANK[3:1]);
  assign bist_word     = {64{bist_pattern}};

  sram_256x64 u_sram (
    .clk               (clk),
    .mem_enable        (write || read),
    .write_enable      (write),
    .read_enable       (read),
    .address           (address),
    .write_data        ({write_sample, write_sample}),
    .bit_mask          (bit_mask),
    .read_data         (sram_data),
    .bist_enable       (bist_active),
    .bist_mem_enable   (bist_selected && (bist_write || bist_read)),
    .bist_write_enable (bist_selected && bist_write),
    .bist_read_enable  (bist_selected && bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_word),
    .bist_bit_mask     ({64{1'b1}})
  );

  // ===========================================================================
  // Read capture
  // ===========================================================================

  logic        read_issued;
  logic        bist_read_issued;
  logic        capture_valid;
  logic        bist_check;
  logic        bist_expect_issued;
  logic        bist_expect;
  logic [63:0] capture;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued        <= 1'b0;
      bist_read_issued   <= 1'b0;
      bist_expect_issued <= 1'b0;
      capture_valid      <= 1'b0;
      bist_check         <= 1'b0;
      bist_expect        <= 1'b0;
    end else begin
      read_issued        <= read && !bist_active;
      bist_read_issued   <= bist_selected && bist_read;
      bist_expect_issued <= bist_pattern ^ bist_invert;
      capture_valid      <= read_issued;
      bist_check         <= bist_read_issued;
      bist_expect        <= bist_expect_issued;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued || bist_read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // DOUT may drive only a short net, so nothing comes before this register
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 64'd0;
    end else begin
      capture <= sram_data;
    end
  end

  // each collar drives zero unless it holds the word just read, so the
  // drain's read mux is an OR that can be split along the bank rows
  assign read_data = capture & {64{capture_valid}};

  // ===========================================================================
  // BIST comparator
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (capture != {64{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
