// =============================================================================
// rxchan_config.sv : command decode, frequency and coefficient registers
// =============================================================================

module rxchan_config #(
  parameter int TAPS = rxfe_pkg::FILTER_TAPS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cfg_valid,
  input  logic [5:0]                cfg_addr,
  input  logic [23:0]               cfg_data,

  output logic [7:0][23:0]          freq_word,
  output logic [TAPS-1:0][15:0]     coefficient,
  output logic                      start_strobe,
  output logic                      stop_strobe,
  output logic                      clear_strobe
);

  localparam logic [5:0] ADDR_COEF  = 6'h10;
  localparam logic [5:0] ADDR_START = 6'h20;
  localparam logic [5:0] ADDR_STOP  = 6'h21;
  localparam logic [5:0] ADDR_CLEAR = 6'h22;

  logic        command_valid;
  logic [5:0]  command_addr;
  logic [23:0] command_data;

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_addr  <= '0;
      command_data  <= '0;
    end else begin
      command_valid <= cfg_valid;
      command_addr  <= cfg_addr;
      command_data  <= cfg_data;
    end
  end

  // -------------------------------------------------------------------------
  // Frequency words
  // -------------------------------------------------------------------------

  for (genvar slot = 0; slot < 8; slot++) begin : g_freq
    logic        write_enable;
    logic        gated_clk;
    logic [23:0] word;

    assign write_enable = command_valid && (command_addr == 6'(slot));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= command_data;
      end
    end

    assign freq_word[slot] = word;
  end

  // -------------------------------------------------------------------------
  // Filter coefficients
  // -------------------------------------------------------------------------

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_coef
    logic        write_enable;
    logic        gated_clk;
    logic [15:0] value;

    assign write_enable = command_valid && (command_addr == ADDR_COEF + 6'(tap));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= command_data[15:0];
      end
    end

    assign coefficient[tap] = value;
  end

  // -------------------------------------------------------------------------
  // Control strobes
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_strobe <= 1'b0;
      stop_strobe  <= 1'b0;
      clear_strobe <= 1'b0;
    end else begin
      start_strobe <= command_valid && (command_addr == ADDR_START);
      stop_strobe  <= command_valid && (command_addr == ADDR_STOP);
      clear_strobe <= command_valid && (command_addr == ADDR_CLEAR);
    end
  end

endmodule
