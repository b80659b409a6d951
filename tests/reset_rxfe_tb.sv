// =============================================================================
// reset_rxfe_tb.sv : four-state reset check of the rxfe RTL
// =============================================================================

`timescale 1ns/1ps

module reset_rxfe_tb;

  // Cycles of each clock from the fall of its reset port to the first check
  localparam int KNOWN_AFTER = 2;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 11000;

  logic clk = 1'b0;
  logic dl_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic dl_rst_n = 1'b1;
  logic trst_n = 1'b1;

  always #3.675 clk = ~clk;
  always #10.0 dl_clk = ~dl_clk;
  always #25.0 tck = ~tck;

  logic [11:0]  adc_data [4];
  logic         adc_sync [4];
  logic [127:0] txp_in = '0;
  logic [127:0] txp_out;
  logic [31:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready = 1'b1;
  logic [7:0]   dl_data = '0;
  logic         dl_valid = 1'b0;
  logic         dl_ready;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [23:0]  scan_out;

  rxfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc0_data (adc_data[0]),
    .adc1_data (adc_data[1]),
    .adc2_data (adc_data[2]),
    .adc3_data (adc_data[3]),
    .adc0_sync (adc_sync[0]),
    .adc1_sync (adc_sync[1]),
    .adc2_sync (adc_sync[2]),
    .adc3_sync (adc_sync[3]),
    .txp_in    (txp_in),
    .txp_out   (txp_out),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (out_ready),
    .dl_clk    (dl_clk),
    .dl_rst_n  (dl_rst_n),
    .dl_data   (dl_data),
    .dl_valid  (dl_valid),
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
  // Checks
  // ===========================================================================

  int errors = 0;
  int clk_checks = 0;
  int dl_checks = 0;
  int tck_checks = 0;
  int clk_after_reset = -1;
  int dl_after_reset = -1;
  int tck_after_reset = -1;
  bit out_seen = 1'b0;
  bit last_seen = 1'b0;

  task automatic report(string name, string value, int cycle);
    if (errors < 20)
      $display("%t: %s is unknown (%s), cycle %0d after its reset", $realtime, name, value, cycle);
    errors++;
  endtask

  always @(posedge clk) begin
    if (clk_after_reset >= 0)
      clk_after_reset++;
    if (clk_after_reset >= KNOWN_AFTER) begin
      clk_checks++;
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid), clk_after_reset);
      if ($isunknown(out_last)) report("out_last", $sformatf("%b", out_last), clk_after_reset);
      if ($isunknown(dut.res_valid)) report("res_valid", $sformatf("%b", dut.res_valid), clk_after_reset);
      if ($isunknown(dut.res_first)) report("res_first", $sformatf("%b", dut.res_first), clk_after_reset);
      if ($isunknown(dut.res_tick)) report("res_tick", $sformatf("%b", dut.res_tick), clk_after_reset);
      if ($isunknown(dut.sts_sync_err)) report("sts_sync_err", $sformatf("%b", dut.sts_sync_err), clk_after_reset);
      if ($isunknown(dut.sts_slot0)) report("sts_slot0", $sformatf("%b", dut.sts_slot0), clk_after_reset);
      if ($isunknown(dut.cfg_valid)) report("cfg_valid", $sformatf("%b", dut.cfg_valid), clk_after_reset);
      out_seen |= out_valid === 1'b1;
      last_seen |= out_last === 1'b1;
    end
  end

  always @(posedge dl_clk) begin
    if (dl_after_reset >= 0)
      dl_after_reset++;
    if (dl_after_reset >= KNOWN_AFTER) begin
      dl_checks++;
      if ($isunknown(dl_ready)) report("dl_ready", $sformatf("%b", dl_ready), dl_after_reset);
    end
  end

  // tdo is launched on the falling edge, so it is sampled on the rising one.
  always @(posedge tck) begin
    if (tck_after_reset >= 0)
      tck_after_reset++;
    if (tck_after_reset >= KNOWN_AFTER) begin
      tck_checks++;
      if ($isunknown(tdo)) report("tdo", $sformatf("%b", tdo), tck_after_reset);
    end
  end

  // ===========================================================================
  // Inputs
  // ===========================================================================

  int slot = 0;

  always @(negedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      adc_data[partition] = 12'($urandom);
      adc_sync[partition] = slot == 0;
    end
    slot = (slot + 1) % 8;
    txp_in = {$urandom, $urandom, $urandom, $urandom};
    out_ready = ($urandom % 8) != 0;
  end

  function automatic logic [15:0] crc16(logic [7:0] bytes [5]);
    logic [15:0] crc = 16'hffff;
    foreach (bytes[index]) begin
      crc ^= {bytes[index], 8'h00};
      repeat (8) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  task automatic send_byte(logic [7:0] value);
    dl_data  <= value;
    dl_valid <= 1'b1;
    do @(posedge dl_clk); while (dl_ready !== 1'b1);
    dl_valid <= 1'b0;
  endtask

  task automatic send_payload_byte(logic [7:0] value);
    if (value == 8'h7e || value == 8'h7d) begin
      send_byte(8'h7d);
      send_byte(value ^ 8'h20);
    end else begin
      send_byte(value);
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [7:0] payload [5];
    logic [15:0] crc;
    payload = '{address, value[31:24], value[23:16], value[15:8], value[7:0]};
    crc = crc16(payload);
    send_byte(8'h7e);
    foreach (payload[index]) send_payload_byte(payload[index]);
    send_payload_byte(crc[15:8]);
    send_payload_byte(crc[7:0]);
  endtask

  task automatic jtag_step(logic mode, logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic jtag_shift(logic [3:0] instruction, int length);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      jtag_step(bit_index == 3, instruction[bit_index]);
    jtag_step(1'b1, 1'b0);
    repeat (6) jtag_step(1'b0, 1'b0);
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
    jtag_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++)
      jtag_step(bit_index == length - 1, 1'($urandom));
    jtag_step(1'b1, 1'b0);
    jtag_step(1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #1;
    rst_n    = 1'b0;
    dl_rst_n = 1'b0;
    trst_n   = 1'b0;
    clk_after_reset = 0;
    dl_after_reset  = 0;
    tck_after_reset = 0;
    repeat (RESET_CYCLES) @(posedge tck);
    @(negedge clk) rst_n = 1'b1;
    @(negedge dl_clk) dl_rst_n = 1'b1;
    @(negedge tck) trst_n = 1'b1;

    fork
      begin
        write_register(8'h00, 32'h0000_0001);
        repeat (1000) @(posedge dl_clk);
        write_register(8'h02, 32'h0);
      end
      begin
        repeat (4) jtag_step(1'b0, 1'b0);
        jtag_shift(4'b0001, 32);
        jtag_shift(4'b1010, 64);
        jtag_shift(4'b1001, 18);
        jtag_shift(4'b1111, 8);
      end
    join

    while (clk_checks < RUN_CYCLES) @(posedge clk);
    $display("checked %0d clk, %0d dl_clk and %0d tck cycles from cycle %0d after reset assertion",
             clk_checks, dl_checks, tck_checks, KNOWN_AFTER);
    $display("out_valid seen high: %0d, out_last seen high: %0d", out_seen, last_seen);
    if (errors == 0 && out_seen && last_seen)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule
