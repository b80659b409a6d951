// =============================================================================
// mbist_tb.sv : March C- through JTAG on a netlist of rxfe
// =============================================================================

`timescale 1ns/1ps

module mbist_tb;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10FE_0001;

  // About 20,500 clk cycles a run, or 3,000 TCK cycles, so the poll limit
  // leaves more than three times that.
  localparam int POLL_INTERVAL = 200;
  localparam int POLL_LIMIT = 60;

  logic clk = 1'b0;
  logic dl_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic dl_rst_n = 1'b1;
  logic trst_n = 1'b1;

  always #3.675 clk = ~clk;
  always #10.0 dl_clk = ~dl_clk;
  always #25.0 tck = ~tck;

  logic [127:0] txp_out;
  logic [31:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         dl_ready;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [23:0]  scan_out;

  rxfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc0_data (12'd0),
    .adc1_data (12'd0),
    .adc2_data (12'd0),
    .adc3_data (12'd0),
    .adc0_sync (1'b0),
    .adc1_sync (1'b0),
    .adc2_sync (1'b0),
    .adc3_sync (1'b0),
    .txp_in    (128'd0),
    .txp_out   (txp_out),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (1'b1),
    .dl_clk    (dl_clk),
    .dl_rst_n  (dl_rst_n),
    .dl_data   (8'd0),
    .dl_valid  (1'b0),
    .dl_ready  (dl_ready),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (24'd0),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // JTAG
  // ===========================================================================

  task automatic jtag_step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic jtag_idle(int count);
    logic ignored;
    repeat (count) jtag_step(1'b0, 1'b0, ignored);
  endtask

  task automatic jtag_ir(logic [3:0] code);
    logic ignored;
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++)
      jtag_step(index == 3, code[index], ignored);
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
  endtask

  task automatic jtag_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    data_out = '0;
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++)
      jtag_step(index == length - 1, data_in[index], data_out[index]);
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
  endtask

  // The snapshot is taken at Update-IR and needs 4 TCK cycles in
  // Run-Test/Idle before Capture-DR.
  task automatic read_mbist_status(output logic [17:0] status);
    logic [63:0] value;
    jtag_ir(IR_MBIST_STATUS);
    jtag_idle(6);
    jtag_dr(18, '0, value);
    status = value[17:0];
  endtask

  // ===========================================================================
  // One BIST run
  // ===========================================================================

  int errors = 0;

  task automatic bist_run(logic invert, logic [15:0] expected_fail);
    logic [63:0] ignored;
    logic [17:0] status;
    int polls = 0;
    bit busy_seen = 1'b0;
    jtag_ir(IR_MBIST_CTRL);
    jtag_dr(2, {62'd0, invert, 1'b1}, ignored);
    do begin
      jtag_idle(POLL_INTERVAL);
      read_mbist_status(status);
      busy_seen |= status[0] === 1'b1;
      polls++;
    end while (!(status[1] === 1'b1 && status[0] === 1'b0) && polls < POLL_LIMIT);
    $display("%t: run with INVERT = %b: BUSY %b, DONE %b, FAIL %b after %0d polls",
             $realtime, invert, status[0], status[1], status[17:2], polls);
    // DONE and FAIL of the run before stay readable, so a run that never
    // started would otherwise pass on them.
    if (!busy_seen) begin
      $display("run with INVERT = %b was never seen busy", invert);
      errors++;
    end else if (status[1] !== 1'b1 || status[0] !== 1'b0) begin
      $display("run with INVERT = %b did not finish", invert);
      errors++;
    end else if (status[17:2] !== expected_fail) begin
      $display("run with INVERT = %b: FAIL %b, expected %b", invert, status[17:2], expected_fail);
      errors++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [63:0] idcode;
    #1;
    rst_n    = 1'b0;
    dl_rst_n = 1'b0;
    trst_n   = 1'b0;
    repeat (8) @(posedge tck);
    @(negedge clk) rst_n = 1'b1;
    @(negedge dl_clk) dl_rst_n = 1'b1;
    @(negedge tck) trst_n = 1'b1;
    jtag_idle(4);

    // IDCODE first shows that the TAP of the netlist answers
    jtag_ir(IR_IDCODE);
    jtag_dr(32, '0, idcode);
    if (idcode[31:0] !== IDCODE_VALUE) begin
      $display("IDCODE %h, expected %h", idcode[31:0], IDCODE_VALUE);
      errors++;
    end

    bist_run(1'b0, 16'h0000);
    bist_run(1'b1, 16'hFFFF);
    bist_run(1'b0, 16'h0000);

    if (errors == 0)
      $display("MBIST PASS");
    else
      $error("MBIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
