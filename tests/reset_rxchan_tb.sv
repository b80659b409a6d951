// =============================================================================
// reset_rxchan_tb.sv : four-state reset check of the rxchan netlist
// =============================================================================

`timescale 1ns/1ps

module reset_rxchan_tb;

  // Cycles from the fall of rst_n to the first check
  localparam int KNOWN_AFTER = 2;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.675 clk = ~clk;

  logic [11:0] adc_data = '0;
  logic        adc_sync = 1'b0;
  logic        res_valid;
  logic        res_first;
  logic        res_tick;
  logic [2:0]  res_slot;
  logic [31:0] res_data;
  logic        cfg_valid = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [23:0] cfg_data = '0;
  logic        sts_sync_err;
  logic        sts_slot0;
  logic [3:0]  scan_out;

  rxchan dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_sync     (adc_sync),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_tick     (res_tick),
    .res_slot     (res_slot),
    .res_data     (res_data),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_sync_err (sts_sync_err),
    .sts_slot0    (sts_slot0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors = 0;
  int checks = 0;
  int after_reset = -1;
  int results = 0;
  bit error_seen = 1'b0;

  task automatic report(string name, logic value);
    if (errors < 20)
      $display("%t: %s is unknown (%b), cycle %0d after reset", $realtime, name, value, after_reset);
    errors++;
  endtask

  always @(posedge clk) begin
    if (after_reset >= 0)
      after_reset++;
    if (after_reset >= KNOWN_AFTER) begin
      checks++;
      if ($isunknown(res_valid)) report("res_valid", res_valid);
      if ($isunknown(res_first)) report("res_first", res_first);
      if ($isunknown(res_tick)) report("res_tick", res_tick);
      if ($isunknown(sts_sync_err)) report("sts_sync_err", sts_sync_err);
      if ($isunknown(sts_slot0)) report("sts_slot0", sts_slot0);
      results += res_valid === 1'b1;
      error_seen |= sts_sync_err === 1'b1;
    end
  end

  // ===========================================================================
  // Inputs
  // ===========================================================================

  int cycle = 0;

  // One sync out of place at cycle 1,500 sets the sticky error.
  always @(negedge clk) begin
    adc_data = 12'($urandom);
    adc_sync = (cycle % 8 == 0) || (cycle == 1500 + 3);
    cycle++;
  end

  task automatic command(logic [5:0] address, logic [23:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr  = 6'($urandom);
    cfg_data  = 24'($urandom);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    after_reset = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    repeat (10) @(posedge clk);
    command(6'h00, 24'h12_3456);
    command(6'h10, 24'h00_4000);
    command(6'h20, 24'h0);
    repeat (1000) @(posedge clk);
    command(6'h21, 24'h0);
    repeat (200) @(posedge clk);
    command(6'h20, 24'h0);
    repeat (600) @(posedge clk);
    command(6'h22, 24'h0);

    while (checks < RUN_CYCLES) @(posedge clk);
    $display("checked %0d cycles from cycle %0d after reset assertion, %0d results",
             checks, KNOWN_AFTER, results);
    if (errors == 0 && results > 0 && error_seen)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule
