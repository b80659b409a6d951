// =============================================================================
// rxfe_tb.sv : self-checking top-level testbench of rxfe
// =============================================================================

`timescale 1ns/1ps

module rxfe_tb;

  import rxfe_pkg::*;
  import rxfe_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_half_ns = 3.675;
  logic clk         = 1'b0;
  logic dl_clk      = 1'b0;
  logic tck         = 1'b0;
  logic rst_n       = 1'b1;
  logic dl_rst_n    = 1'b1;
  logic trst_n      = 1'b1;

  initial begin
    #1ps;
    rst_n    = 1'b0;
    dl_rst_n = 1'b0;
    trst_n   = 1'b0;
  end

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
  end

  always #(clk_half_ns) clk = ~clk;
  always #10.0 dl_clk = ~dl_clk;
  always #25.0 tck = ~tck;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [11:0]  adc_data [PARTITIONS] = '{default: '0};
  logic         adc_sync [PARTITIONS] = '{default: 1'b0};
  logic [127:0] txp_in    = '0;
  logic [127:0] txp_out;
  logic [31:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready = 1'b1;
  logic [7:0]   dl_data   = '0;
  logic         dl_valid  = 1'b0;
  logic         dl_ready;
  logic         tms       = 1'b1;
  logic         tdi       = 1'b0;
  logic         tdo;
  logic [23:0]  scan_out;
  logic         test_mode = 1'b0;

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
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (24'h0),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  frame_scoreboard board = new();
  string           test_name;
  longint          cycle          = 0;
  bit              checks_on      = 1'b0;
  bit              expect_quiet   = 1'b0;
  int              word_index     = 0;
  longint          first_take     = 0;
  longint          stall_cycles   = 0;
  longint          last_byte_cycle = 0;
  real             last_packet_ns  = 0.0;
  event            frame_started;
  event            frame_done;

  function automatic void fail(input string message);
    board.error(message);
  endfunction

  // ===========================================================================
  // ADC stimulus
  // ===========================================================================

  logic [2:0] drive_slot  [PARTITIONS] = '{default: 3'd0};
  int         sync_offset [PARTITIONS] = '{default: 0};
  bit         equal_pair      = 1'b0;
  int         misplace_target = -1;
  int         shift_all       = 0;
  bit         held_channels   = 1'b0;

  localparam int HELD_SLOT = 5;

  // stimulus on the falling edge
  always @(negedge clk) begin
    // A moved offset puts the next sync where the deframer does not expect it.
    if (misplace_target >= 0) begin
      sync_offset[misplace_target] = sync_offset[misplace_target] + 3;
      misplace_target              = -1;
    end
    if (shift_all != 0) begin
      for (int p = 0; p < PARTITIONS; p++)
        sync_offset[p] = sync_offset[p] + shift_all;
      shift_all = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      drive_slot[p] = 3'((cycle + 1 - sync_offset[p]) & 7);
      adc_data[p]   = 12'($urandom);
      adc_sync[p]   = (drive_slot[p] == 3'd0);

      // full scale, sign changing every 1,024 cycles
      if (held_channels && drive_slot[p] == 3'(HELD_SLOT))
        adc_data[p] = (((cycle >> 10) + p) % 2 == 0) ? 12'h800 : 12'h7ff;
    end
    if (equal_pair && drive_slot[0] == 3'd3 && drive_slot[1] == 3'd3)
      adc_data[1] = adc_data[0];
    txp_in = {$urandom, $urandom, $urandom, $urandom};
  end

  // ===========================================================================
  // Monitor on clk
  // ===========================================================================

  logic [127:0] txp_past [2];
  bit           pending_word   = 1'b0;
  logic [31:0]  pending_data   = '0;
  logic         pending_last   = 1'b0;
  int           reset_age      = 0;
  bit           quiet_reported = 1'b0;
  bit           word_seen      = 1'b0;
  bit           idle_reported  = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    for (int p = 0; p < PARTITIONS; p++)
      board.record_sample(p, cycle, adc_data[p], drive_slot[p]);

    if (!rst_n)
      reset_age = 0;
    else if (reset_age < 1000)
      reset_age++;

    if (checks_on) begin

      // Pass-through bus. Its stages leave reset two synchronizers after
      // rst_n rises, and test mode bypasses both.
      if (!rst_n) begin
        if (txp_out !== '0)
          fail($sformatf("txp_out is %032h while rst_n is asserted", txp_out));
      end else if (reset_age <= (test_mode ? 2 : 6)) begin
        if (txp_out !== '0)
          fail($sformatf("txp_out is %032h at edge %0d after reset", txp_out, reset_age));
      end else begin
        if (txp_out !== txp_past[1])
          fail($sformatf("txp_out %032h, expected %032h", txp_out, txp_past[1]));
      end

      // output stream
      if (!rst_n) begin
        if (out_valid !== 1'b0)
          fail("out_valid is high while rst_n is asserted");
        pending_word = 1'b0;
        word_index   = 0;
        word_seen    = 1'b0;
      end else if (out_valid === 1'b1) begin
        word_seen = 1'b1;
      end
      if (!word_seen && out_data !== '0 && !idle_reported) begin
        fail($sformatf("out_data is %08h after reset, before the first word", out_data));
        idle_reported = 1'b1;
      end
      if (rst_n) begin
        if ($isunknown(out_valid) || (out_valid && $isunknown(out_last)))
          fail("out_valid or out_last is unknown");
        if (pending_word && (out_valid !== 1'b1 || out_data !== pending_data || out_last !== pending_last))
          fail($sformatf("word %0d changed or was withdrawn before it was taken", word_index));
        if (out_valid && expect_quiet && !quiet_reported) begin
          fail("out_valid rose while the output must be quiet");
          quiet_reported = 1'b1;
        end
        if (out_valid && !out_ready)
          stall_cycles++;
        if (out_valid && out_ready) begin
          board.received[word_index] = out_data;
          if (out_last !== (word_index == FRAME_WORDS - 1))
            fail($sformatf("out_last is %0b on word %0d of a frame", out_last, word_index));
          if (word_index == 0) begin
            first_take = cycle;
            -> frame_started;
          end
          if (word_index == FRAME_WORDS - 1 || out_last) begin
            if (word_index == FRAME_WORDS - 1) begin
              board.check_frame(first_take, cycle);
              -> frame_done;
            end
            word_index = 0;
          end else begin
            word_index++;
          end
        end
        pending_word = out_valid && !out_ready;
        pending_data = out_data;
        pending_last = out_last;
      end
    end

    txp_past[1] = txp_past[0];
    txp_past[0] = txp_in;

    if (board.errors > 50) begin
      $display("BENCH FAIL after %0d errors", board.errors);
      $finish;
    end
  end

  // ===========================================================================
  // Monitor on dl_clk
  // ===========================================================================

  // A byte refused for longer than a frame takes means that the downlink
  // has stopped for good, which no write may cause while BIST is idle. The
  // run ends there, because every later step waits on the downlink.
  localparam int REFUSAL_LIMIT = 2000;

  int core_reset_age = 0;
  int refused_cycles = 0;
  bit bist_requested = 1'b0;

  always @(posedge dl_clk) begin
    if (!rst_n)
      core_reset_age++;
    else
      core_reset_age = 0;
    if (checks_on) begin
      if (dl_valid && dl_ready !== 1'b1 && rst_n && dl_rst_n && !bist_requested)
        refused_cycles++;
      else
        refused_cycles = 0;
      if (refused_cycles == REFUSAL_LIMIT) begin
        fail($sformatf("dl_ready has been low for %0d dl_clk cycles with a byte offered", REFUSAL_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
      if (!dl_rst_n && dl_ready !== 1'b0)
        fail("dl_ready is high while dl_rst_n is asserted");
      // the flush request needs its synchronizer before dl_ready can fall
      if (core_reset_age > 4 && dl_ready !== 1'b0)
        fail("dl_ready is high while rst_n is asserted");
      if ($isunknown(dl_ready))
        fail("dl_ready is unknown");
    end
  end

  // ===========================================================================
  // Downlink driver
  // ===========================================================================

  // offered: the first byte is already on the port
  task automatic dl_send(input byte_queue_t bytes, input bit offered = 1'b0);
    foreach (bytes[i]) begin
      if (i > 0 || !offered) begin
        @(negedge dl_clk);
        dl_data  = bytes[i];
        dl_valid = 1'b1;
      end
      if (i == 0)
        last_packet_ns = $realtime;
      do
        @(posedge dl_clk);
      while (dl_ready !== 1'b1);
      last_byte_cycle = cycle;
    end
    @(negedge dl_clk);
    dl_valid = 1'b0;
  endtask

  task automatic dl_write(input logic [7:0] address, input logic [31:0] data);
    dl_send(make_packet(address, data));
    board.apply_write(address, data, last_byte_cycle + LANDING_CYCLES);
  endtask

  // Writes in one unbroken byte stream
  task automatic dl_write_burst(input logic [7:0] addresses [$], input logic [31:0] values [$]);
    byte_queue_t stream;
    foreach (addresses[i])
      stream = {stream, make_packet(addresses[i], values[i])};
    dl_send(stream);
    foreach (addresses[i])
      board.apply_write(addresses[i], values[i], last_byte_cycle + LANDING_CYCLES);
  endtask

  task automatic wait_landed();
    repeat (4 * LANDING_CYCLES) @(posedge clk);
  endtask

  // ===========================================================================
  // JTAG driver
  // ===========================================================================

  task automatic jtag_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic jtag_idle(input int count);
    logic ignored;
    repeat (count) jtag_step(1'b0, 1'b0, ignored);
  endtask

  task automatic jtag_reset();
    logic ignored;
    repeat (5) jtag_step(1'b1, 1'b0, ignored);
    jtag_idle(1);
  endtask

  // Starts and ends in Run-Test/Idle
  task automatic jtag_ir(input logic [3:0] code);
    logic       ignored;
    logic [3:0] captured;
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      jtag_step(i == 3, code[i], captured[i]);
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %04b", captured));
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    data_out = '0;
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++)
      jtag_step(i == length - 1, data_in[i], data_out[i]);
    jtag_step(1'b1, 1'b0, ignored);
    jtag_step(1'b0, 1'b0, ignored);
  endtask

  task automatic read_status(output status_t status);
    logic [63:0] value;
    jtag_ir(IR_STATUS);
    jtag_idle(6);
    jtag_dr(64, '0, value);
    status = status_t'(value);
    if ($isunknown(value))
      fail($sformatf("STATUS read as %016h", value));
  endtask

  task automatic read_mbist(output logic [17:0] value);
    logic [63:0] shifted;
    jtag_ir(IR_MBIST_STATUS);
    jtag_idle(6);
    jtag_dr(18, '0, shifted);
    value = shifted[17:0];
  endtask

  task automatic read_idcode();
    logic [63:0] value;
    jtag_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read as %08h", value[31:0]));
  endtask

  task automatic mbist_start(input bit invert);
    logic [63:0] ignored;
    bist_requested = 1'b1;
    jtag_ir(IR_MBIST_CTRL);
    jtag_dr(2, {62'b0, invert, 1'b1}, ignored);
  endtask

  task automatic mbist_wait(output logic [17:0] value);
    int polls;
    polls = 0;
    do begin
      #10us;
      read_mbist(value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 60);
    if (value[1] !== 1'b1)
      fail($sformatf("MBIST did not finish, status %05h", value));
    if (value[0] !== 1'b0)
      fail("MBIST reports DONE while BUSY");
    bist_requested = 1'b0;
  endtask

  // Every read of an inverted run fails, so the fail flags rise a bank pair
  // at a time (banks 2j and 2j + 1 together, j rising).
  task automatic mbist_watch(output logic [17:0] value);
    int polls;
    int pairs;
    int steps;
    int count;

    polls = 0;
    pairs = 0;
    steps = 0;
    do begin
      read_mbist(value);
      polls++;
      count = 0;
      while (count < 8 && value[2 + 2 * count +: 2] === 2'b11)
        count++;
      if (value[17:2] !== 16'((32'h1 << (2 * count)) - 1))
        fail($sformatf("MBIST fail flags %04h are not whole pairs in order", value[17:2]));
      else if (count < pairs)
        fail($sformatf("MBIST fail flags fell from %0d pairs to %0d", pairs, count));
      else if (count > pairs)
        steps++;
      if (count > pairs)
        pairs = count;
    end while ((value[1] !== 1'b1 || value[0] !== 1'b0) && polls < 400);
    if (value[1] !== 1'b1)
      fail($sformatf("MBIST did not finish, status %05h", value));
    bist_requested = 1'b0;
    if (steps < 5)
      fail($sformatf("only %0d steps of the pair order were seen in %0d reads", steps, polls));
    $display("NOTE inverted MBIST: %0d reads, %0d pair steps seen", polls, steps);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic start_bench();
    logic [31:0] words [0:2047];
    logic [31:0] vector_queue [$];
    int          count;
    int          model_errors;
    logic [17:0] bist;

    for (int i = 0; i < 2048; i++)
      words[i] = 32'hffffffff;
    $readmemh("tests/cases/model_check.hex", words);
    count = 2;
    if (words[0] !== 32'hffffffff)
      count = 2 + 2 * words[1] + 1 + words[2 + 2 * words[1]] * 97;
    if (count > 2048)
      count = 2048;
    for (int i = 0; i < count; i++)
      vector_queue.push_back(words[i]);
    model_errors = check_model_vectors(vector_queue);
    if (model_errors != 0)
      fail($sformatf("bench model differs from the reference vectors in %0d values", model_errors));
    else
      $display("NOTE bench model matches %0d reference vector words", count);

    // From a two-state start the synchronized resets are already low, so a
    // flop behind a closed clock gate misses the first clear. A second pulse,
    // once the synchronizers hold ones, gives every clear an edge.
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse > 0) begin
        #200ns;
        rst_n    = 1'b0;
        dl_rst_n = 1'b0;
        trst_n   = 1'b0;
      end
      #300ns;
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge dl_clk);
      dl_rst_n = 1'b1;
      @(negedge tck);
      trst_n = 1'b1;
    end
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    jtag_reset();
    read_idcode();
    read_mbist(bist);
    if (bist !== 18'h0)
      fail($sformatf("MBIST_STATUS is %05h after power-on reset", bist));
  endtask

  task automatic configure_channels(input bit equal_settings);
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    logic [15:0] coefficients [MAX_COEFS];

    coefficients = '{16'd9000, 16'hf830, 16'd14000, 16'd21000, 16'he000, 16'd6000, 16'd30000, 16'hd120,
                     16'd7000, 16'd3000, 16'hf000, 16'd1500, 16'd555, 16'h8000, 16'd4321, 16'h7fff};
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_NCO_FREQ + 8'(c));
      values.push_back({8'($urandom), 24'($urandom) | 24'h1});
    end
    if (equal_settings)
      values[11] = values[3];
    for (int k = 0; k < MAX_COEFS; k++) begin
      addresses.push_back(REG_COEF + 8'(k));
      values.push_back({16'($urandom), coefficients[k]});
    end
    dl_write_burst(addresses, values);
    wait_landed();
  endtask

  task automatic enable(input bit column_order);
    dl_write(REG_CTRL, {30'b0, column_order, 1'b1});
  endtask

  task automatic disable_acquisition();
    dl_write(REG_CTRL, {30'b0, board.order, 1'b0});
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = board.frames_checked + count;
    while (board.frames_checked < target)
      @(frame_done);
  endtask

  task automatic wait_word(input int index);
    while (word_index < index)
      @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    board.reset_design();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The monitors sample rst_n on clock edges and miss a pulse between two of
  // them, so their reset state is set here.
  task automatic pulse_core_reset();
    @(negedge clk);
    #1ns;
    rst_n = 1'b0;
    board.reset_design();
    #1ns;
    rst_n        = 1'b1;
    reset_age    = 0;
    pending_word = 1'b0;
    word_index   = 0;
    word_seen    = 1'b0;
  endtask

  task automatic shift_syncs(input int amount);
    shift_all = amount;
    repeat (2) @(posedge clk);
  endtask

  // clk and dl_clk return to the same phase every 400 clk cycles (2,940 ns)
  localparam int  PHASE_CYCLES = 400;
  localparam real PHASE_NS     = 2940.0;

  // A packet that starts a whole number of phase periods after the reference
  // packet, on an idle downlink, reaches the clk domain the same number of
  // periods later. turns returns that number.
  task automatic write_in_phase(input real reference, input logic [7:0] address, input logic [31:0] data,
                                output longint turns);
    real target;

    if (2.0 * clk_half_ns * PHASE_CYCLES < PHASE_NS - 0.001 || 2.0 * clk_half_ns * PHASE_CYCLES > PHASE_NS + 0.001)
      $display("NOTE clk does not return to the phase of dl_clk after %0d cycles", PHASE_CYCLES);
    turns  = longint'($ceil(($realtime + 40.0 - reference) / PHASE_NS));
    target = reference + real'(turns) * PHASE_NS;
    while ($realtime < target - 20.5)
      @(negedge dl_clk);
    dl_write(address, data);
    if (last_packet_ns < target - 0.01 || last_packet_ns > target + 0.01)
      $display("NOTE a packet meant for %0.3f ns started at %0.3f ns", target, last_packet_ns);
  endtask

  // One channel of every partition turns a quarter turn per sample, and the
  // coefficient signs follow that turn on both rails, so its I and Q saturate.
  task automatic configure_saturation();
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    logic [15:0] coefficients [MAX_COEFS];

    coefficients = '{16'd30000, 16'd29000, -16'sd12000, -16'sd11000, 16'd31000, 16'd28000, -16'sd13000,
                     -16'sd10000, 16'd32000, 16'd27000, -16'sd9000, -16'sd14000, 16'd26000, 16'd32767,
                     -16'sd8000, -16'sd15000};
    for (int k = 0; k < MAX_COEFS; k++) begin
      addresses.push_back(REG_COEF + 8'(k));
      values.push_back({16'($urandom), coefficients[k]});
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      addresses.push_back(REG_NCO_FREQ + 8'(SLOTS * p + HELD_SLOT));
      values.push_back(32'h00400000);
    end
    dl_write_burst(addresses, values);
    wait_landed();
  endtask

  task automatic expect_status(input string label, input status_t status, input int output_lag_low,
                               input int output_lag_high, input int overruns, input bit acq_en,
                               input bit check_sync);
    if (status.unused !== '0)
      fail($sformatf("%s: STATUS bits 63:41 are %06h", label, status.unused));
    if (status.map_reject !== board.expect_map_reject)
      fail($sformatf("%s: MAP_REJECT is %0b", label, status.map_reject));
    if (status.cfg_busy !== board.expect_cfg_busy)
      fail($sformatf("%s: CFG_BUSY is %0b", label, status.cfg_busy));
    if (status.bad_addr !== board.expect_bad_addr)
      fail($sformatf("%s: BAD_ADDR is %0b", label, status.bad_addr));
    if (status.bad_packets !== 8'(board.expect_bad_packets))
      fail($sformatf("%s: BAD_PACKETS is %0d, expected %0d", label, status.bad_packets, board.expect_bad_packets));
    if (overruns >= 0 && status.overruns !== 8'(overruns))
      fail($sformatf("%s: OVERRUNS is %0d, expected %0d", label, status.overruns, overruns));
    if (output_lag_high >= 0 && (status.output_lag < output_lag_low || status.output_lag > output_lag_high))
      fail($sformatf("%s: OUTPUT_LAG is %0d, expected %0d to %0d", label, status.output_lag, output_lag_low,
                     output_lag_high));
    if (status.acq_en !== acq_en)
      fail($sformatf("%s: ACQ_EN is %0b", label, status.acq_en));
    if (check_sync && (status.sync_err !== 4'b0 || status.sync_skew !== 1'b0))
      fail($sformatf("%s: SYNC_ERR %04b SYNC_SKEW %0b", label, status.sync_err, status.sync_skew));
    $display("NOTE %s: STATUS lag %0d overruns %0d bad packets %0d flags %08b acq %0b", label, status.output_lag,
             status.overruns, status.bad_packets, status[7:0], status.acq_en);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    status_t status;
    real     reference;
    longint  turns;
    longint  first_restart;
    longint  second_restart;
    longint  low;
    longint  high;
    longint  chosen;
    longint  slot0;
    longint  candidates [$];
    int      shift;

    held_channels = 1'b1;
    start_bench();
    configure_channels(1'b0);
    configure_saturation();
    enable(1'b0);
    reference = last_packet_ns;

    // sustained acquisition
    @(frame_started);
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    for (int f = 0; f < 3; f++) begin
      wait_frames(1);
      if (f == 0 || board.last_latency > board.max_latency)
        board.max_latency = board.last_latency;
      if (f == 0 || board.last_drain > board.max_drain)
        board.max_drain = board.last_drain;
    end

    check_saturation();
    read_status(status);
    expect_status("workload", status, board.last_latency - 3, board.last_latency, 0, 1'b1, 1'b1);

    // a CLEAR with no sync error pending
    dl_write(REG_CLEAR, 32'h0);
    wait_landed();
    read_status(status);
    expect_status("CLEAR", status, board.last_latency - 3, board.last_latency, 0, 1'b1, 1'b1);

    // The power window closes here, while every channel still runs at full
    // rate and the banks swap.
    $display("FIGURE steady_end_ns %0d", longint'($realtime));

    // Every sync moves while frame 4 fills. The partitions stop producing
    // results, so frame 3 is the last one sent.
    shift_syncs(3);
    board.stop_epoch(cycle);
    wait_frames(1);
    expect_quiet = 1'b1;
    if (board.last_latency > board.max_latency)
      board.max_latency = board.last_latency;
    if (board.last_drain > board.max_drain)
      board.max_drain = board.last_drain;

    if (board.max_latency > 9)
      fail($sformatf("frame latency %0d exceeds 9 cycles", board.max_latency));
    if (board.max_drain != FRAME_WORDS)
      fail($sformatf("a frame took %0d cycles to drain with out_ready high", board.max_drain));
    if (stall_cycles != 0)
      fail("the output stalled in the workload");
    $display("FIGURE drain_cycles %0d", board.max_drain);
    $display("FIGURE frame_latency_cycles %0d", board.max_latency);
    $display("FIGURE frames %0d", board.frames_checked);

    read_status(status);
    if (status.sync_err !== 4'b1111 || status.sync_skew !== 1'b0)
      fail($sformatf("moved syncs: SYNC_ERR %04b SYNC_SKEW %0b", status.sync_err, status.sync_skew));
    dl_write(REG_CLEAR, 32'h0);
    wait_landed();
    read_status(status);
    expect_status("after CLEAR", status, 0, -1, 0, 1'b1, 1'b1);

    // Restart on the new alignment. The settings and the START are partition
    // commands too, and must leave SYNC_ERR low.
    disable_acquisition();
    dl_write(REG_NCO_FREQ + 8'd2, 32'h00345679);
    dl_write(REG_COEF + 8'd1, 32'd24000);
    wait_landed();
    expect_quiet = 1'b0;
    write_in_phase(reference, REG_CTRL, 32'h1, turns);
    repeat (1000) @(posedge clk);
    read_status(status);
    expect_status("restart", status, 0, -1, 0, 1'b1, 1'b1);
    wait_frames(1);
    if (board.last_epoch != 1 || board.last_frame != 0)
      fail($sformatf("after the restart frame %0d of epoch %0d was sent, expected frame 0 of epoch 1",
                     board.last_frame, board.last_epoch));

    // The two restarts, three slots apart in alignment, bound the first
    // sample that a START sent in phase can restart on.
    first_restart  = board.epoch_restart[0][0];
    second_restart = board.epoch_restart[1][0] - turns * PHASE_CYCLES;
    low  = (first_restart > second_restart ? first_restart : second_restart) - 7;
    high = (first_restart < second_restart ? first_restart : second_restart);

    // The START must wait at least two cycles for the chosen slot 0, so that
    // the reset below falls while it is pending and the counter then restarts
    // in step with adc_sync.
    slot0 = longint'(sync_offset[0]);
    for (longint x = high + 2; x <= low + 7; x++)
      if ((x - slot0) % 8 != 0)
        candidates.push_back(x);
    if (candidates.size() == 0) begin
      $display("NOTE no slot 0 is known to keep a START pending (first sample %0d to %0d)", low, high);
      chosen = slot0 + 4;
    end else begin
      chosen = candidates[candidates.size() / 2];
    end
    shift = int'(((chosen - slot0) % 8 + 8) % 8);
    $display("NOTE a START in phase restarts between cycles %0d and %0d, slot 0 moves to %0d", low, high, chosen);

    // Test mode: rst_n acts straight from the port, and the partitions run
    // while it is high.
    @(negedge clk);
    test_mode = 1'b1;
    core_reset(4);
    repeat (32) @(posedge clk);
    shift_syncs(shift);
    repeat (16) @(posedge clk);
    read_status(status);
    expect_status("test mode", status, 0, -1, 0, 1'b0, 1'b0);
    if (status.sync_err !== 4'b1111 || status.sync_skew !== 1'b0)
      fail($sformatf("test mode: SYNC_ERR %04b SYNC_SKEW %0b", status.sync_err, status.sync_skew));
    dl_write(REG_CLEAR, 32'h0);
    wait_landed();

    // A START still pending when rst_n pulses is lost, so nothing may reach
    // out_ afterwards. In test mode the pulse can fall between clock edges.
    write_in_phase(reference, REG_CTRL, 32'h1, turns);
    chosen += turns * PHASE_CYCLES;
    if (cycle >= chosen - 1)
      $display("NOTE the START landed after its reset slot");
    while (cycle < chosen - 1)
      @(posedge clk);
    pulse_core_reset();
    expect_quiet = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (FRAME_CYCLES + 200) @(posedge clk);
    read_status(status);
    expect_status("after a pending START", status, 0, -1, 0, 1'b0, 1'b1);
    expect_quiet = 1'b0;
  endtask

  localparam int LAST_ON_PARTITION0 [CHANNELS] = '{1, 2, 3, 4, 5, 0, 7, 14, 9, 10, 11, 12, 13, 15, 8, 20,
                                                   17, 18, 19, 21, 22, 23, 16, 26, 25, 27, 28, 29, 30, 31, 24, 6};

  // Uneven contention, chosen so that the frame end moves when the
  // round-robin order of many banks changes
  localparam int UNEVEN [3][CHANNELS] = '{
    '{3, 5, 1, 7, 11, 15, 9, 13, 2, 19, 25, 17, 0, 21, 4, 23, 6, 12, 31, 14, 10, 8, 22, 20, 29, 18, 27, 16, 26, 28, 24, 30},
    '{3, 2, 6, 7, 5, 8, 9, 11, 4, 13, 10, 0, 1, 17, 15, 12, 22, 23, 19, 14, 16, 31, 20, 28, 30, 26, 21, 29, 25, 27, 18, 24},
    '{6, 1, 4, 3, 15, 7, 0, 2, 14, 21, 9, 13, 8, 10, 12, 18, 20, 5, 23, 16, 22, 24, 28, 30, 11, 19, 26, 25, 17, 27, 31, 29}
  };

  task automatic run_maps();
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    int          latency_row;
    int          latency_column;
    int          latency_contended;
    int          late_frames;
    int          epoch;
    status_t     status;
    int          lag_row;

    start_bench();
    configure_channels(1'b0);
    enable(1'b0);
    wait_frames(1);
    wait_word(20);
    read_status(status);
    lag_row = int'(status.output_lag);
    wait_frames(1);
    latency_row = board.last_latency;

    // column order from the frame after the one filling now
    wait_word(1000);
    enable(1'b1);
    for (int f = 0; f < 3; f++) begin
      wait_frames(1);
      check_completion(latency_row);
    end
    latency_column = board.last_latency;

    // Partition 0's slot 5 and the slot 7 samples of partitions 0 to 2 share
    // bank 0, so partition 0 loses the last contest of every window.
    wait_word(1000);
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_ROW_MAP + 8'(c));
      values.push_back(32'(LAST_ON_PARTITION0[c]));
    end
    addresses.push_back(REG_CTRL);
    values.push_back(32'h1);
    addresses.push_back(REG_COMMIT);
    values.push_back(32'h0);
    dl_write_burst(addresses, values);
    late_frames = 0;
    for (int f = 0; f < 3; f++) begin
      wait_frames(1);
      check_completion(latency_row);
      if (board.last_partition == 0 && board.last_latency > latency_row)
        late_frames++;
    end
    if (late_frames == 0)
      fail("no frame end waited for partition 0's last write");

    // Slot s of every partition names bank s + 1, so all four contend and
    // the last slot lands on bank 0.
    wait_word(1000);
    addresses.delete();
    values.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_ROW_MAP + 8'(c));
      values.push_back(32'(8 * (c / SLOTS) + ((c % SLOTS) + 1 - 2 * (c / SLOTS) + 8) % 8));
    end
    addresses.push_back(REG_CTRL);
    values.push_back(32'h1);
    addresses.push_back(REG_COMMIT);
    values.push_back(32'h0);
    dl_write_burst(addresses, values);
    late_frames       = 0;
    latency_contended = 0;
    for (int f = 0; f < 4; f++) begin

      // Completion waits for the contended last write, so the lag is unchanged.
      if (f == 2) begin
        wait_word(20);
        read_status(status);
        if (int'(status.output_lag) != lag_row)
          fail($sformatf("OUTPUT_LAG is %0d with contention, %0d without", status.output_lag, lag_row));
      end

      wait_frames(1);
      check_completion(latency_row);
      if (board.last_latency > latency_row)
        late_frames++;
      if (f >= 2 && board.last_latency > latency_contended)
        latency_contended = board.last_latency;
    end
    if (late_frames == 0)
      fail("the contending map delayed no frame end");

    // Each uneven map fills frame 0 of two acquisitions, one on each set, so
    // that no lag from an earlier frame hides its end.
    for (int run = 0; run < 6; run++) begin
      disable_acquisition();
      addresses.delete();
      values.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        addresses.push_back(REG_ROW_MAP + 8'(c));
        values.push_back(32'(UNEVEN[run / 2][c]));
      end
      addresses.push_back(REG_COMMIT);
      values.push_back(32'h0);
      dl_write_burst(addresses, values);
      enable(1'b0);
      epoch = board.epoch_count - 1;

      // stop at the first word of frame 0, before frame 1 can complete
      while (cycle < board.epoch_start[epoch] + FRAME_CYCLES)
        @(posedge clk);
      @(frame_started);
      disable_acquisition();
      wait_frames(1);
      if (board.last_epoch != epoch || board.last_frame != 0)
        fail($sformatf("frame %0d of epoch %0d was sent, expected frame 0 of epoch %0d", board.last_frame,
                       board.last_epoch, epoch));
      check_completion(latency_row);
      if (board.last_latency <= latency_row)
        fail($sformatf("uneven map %0d delayed no frame end", run / 2));
    end

    if (latency_row > 9)
      fail($sformatf("latency with the row map is %0d", latency_row));
    if (latency_column > 9)
      fail($sformatf("latency with the column map is %0d", latency_column));
    $display("FIGURE row_map_latency_cycles %0d", latency_row);
    $display("FIGURE column_map_latency_cycles %0d", latency_column);
    $display("FIGURE contended_latency_cycles %0d", latency_contended);
  endtask

  // The round-robin order fixes which step 127 sample is written last, and
  // a frame completes on that write. A frame also waits for the previous
  // one to leave. Frame k is taken to use set k mod 2, which holds for the
  // first acquisition after reset. The end of a frame does not depend on its
  // set, only on the last grants that its banks start from.
  task automatic check_completion(input int base_latency);
    int delay;
    int expected;
    delay = board.completion_delay(board.last_epoch, board.last_frame, 0);
    if (delay < 0) begin
      fail($sformatf("the grant order at the end of frame %0d is not known", board.last_frame));
      return;
    end
    expected = base_latency + delay;
    if (board.previous_latency > expected)
      expected = board.previous_latency;
    if (board.last_latency != expected)
      fail($sformatf("frame %0d took its first word %0d cycles after its last sample, expected %0d", board.last_frame,
                     board.last_latency, expected));
    $display("NOTE frame %0d: last write from partition %0d, %0d cycles late, latency %0d", board.last_frame,
             board.last_partition, delay, board.last_latency);
  endtask

  task automatic run_skew();
    status_t status;

    sync_offset = '{0, 3, 7, 5};
    start_bench();
    configure_channels(1'b0);
    enable(1'b0);
    repeat (2000) @(posedge clk);
    read_status(status);
    if (status.sync_skew !== 1'b1 || status.sync_err !== 4'b0000)
      fail($sformatf("skewed syncs: SYNC_SKEW %0b SYNC_ERR %04b", status.sync_skew, status.sync_err));
    wait_frames(1);

    // one sync out of place while frame 2 fills
    wait_word(200);
    misplace_target = 2;
    repeat (40) @(posedge clk);
    read_status(status);
    if (status.sync_err !== 4'b0100)
      fail($sformatf("misplaced sync of partition 2: SYNC_ERR %04b", status.sync_err));
    disable_acquisition();
    wait_frames(1);
    dl_write(REG_CLEAR, 32'h0);
    wait_landed();
    read_status(status);
    if (status.sync_err !== 4'b0000)
      fail($sformatf("SYNC_ERR is %04b after CLEAR", status.sync_err));

    // restart on the new alignment
    enable(1'b1);
    wait_frames(2);
  endtask

  task automatic run_resets();
    status_t     status;
    logic [17:0] bist;
    logic [63:0] ignored;
    byte_queue_t stream;

    start_bench();
    configure_channels(1'b0);
    enable(1'b0);
    wait_frames(1);

    // downlink reset in the middle of a frequency write
    wait_word(500);
    stream = make_packet(REG_NCO_FREQ + 8'd4, 32'h00123456);
    stream = stream[0:3];
    dl_send(stream);
    @(negedge dl_clk);
    dl_rst_n = 1'b0;
    dl_valid = 1'b1;
    dl_data  = 8'h7e;
    repeat (6) @(negedge dl_clk);
    dl_rst_n = 1'b1;
    dl_send(make_packet(REG_CTRL, 32'h3), 1'b1);
    board.apply_write(REG_CTRL, 32'h3, last_byte_cycle + LANDING_CYCLES);
    wait_landed();
    read_status(status);
    expect_status("after dl_rst_n", status, 0, -1, 0, 1'b1, 1'b1);
    wait_frames(2);

    // JTAG reset in the middle of an MBIST request
    jtag_ir(IR_MBIST_CTRL);
    jtag_step(1'b1, 1'b0, ignored[0]);
    jtag_step(1'b0, 1'b0, ignored[0]);
    jtag_step(1'b0, 1'b0, ignored[0]);
    jtag_step(1'b0, 1'b1, ignored[0]);
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;

    // Two edges pass in the synchronizer; the third leaves Test-Logic-Reset.
    jtag_idle(3);
    read_idcode();
    read_mbist(bist);
    if (bist !== 18'h0)
      fail($sformatf("MBIST_STATUS is %05h after trst_n", bist));
    jtag_ir(IR_IDCODE);
    read_idcode();
    wait_frames(1);

    // core reset with the downlink busy
    wait_word(700);
    stream.delete();
    for (int c = 0; c < 12; c++)
      stream = {stream, make_packet(REG_ROW_MAP + 8'(c), 32'(c))};
    fork
      dl_send(stream);
      begin
        repeat (40) @(negedge clk);
        core_reset(12);
      end
    join
    wait_landed();
    read_status(status);
    expect_status("after rst_n", status, 0, -1, 0, 1'b0, 1'b0);
    if (status.sync_err !== 4'b0 || status.map_reject || status.cfg_busy)
      fail("sticky flags survived rst_n");
    read_mbist(bist);
    if (bist[0] !== 1'b0)
      fail("an MBIST run started from rst_n");
    repeat (5000) @(posedge clk);

    configure_channels(1'b0);
    enable(1'b0);
    wait_frames(2);

    // In test mode the resets bypass their synchronizers.
    wait_word(300);
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    rst_n    = 1'b0;
    dl_rst_n = 1'b0;
    trst_n   = 1'b0;
    board.reset_design();
    repeat (4) @(negedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge dl_clk);
    dl_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // One TCK edge leaves Test-Logic-Reset, where the synchronizer would
    // need three.
    jtag_idle(1);
    for (int i = 0; i < 64 && dl_ready !== 1'b1; i++)
      @(posedge dl_clk);
    if (dl_ready !== 1'b1) begin
      fail("dl_ready stays low after the resets in test mode");
    end else begin

      // an unlisted address sets BAD_ADDR
      dl_write(8'h05, 32'h0);
      wait_landed();
      read_status(status);
      expect_status("test mode", status, 0, -1, 0, 1'b0, 1'b1);
    end
    @(negedge clk);
    test_mode = 1'b0;
    repeat (100) @(posedge clk);
  endtask

  task automatic run_downlink();
    status_t     status;
    byte_queue_t stream;
    byte_queue_t packet;
    logic [31:0] escaped_value;
    logic [15:0] crc;
    logic [7:0]  addresses [$];
    logic [31:0] values [$];

    start_bench();
    clear_behind_reject();

    // noise outside packets, a packet cut by a start byte, a bad CRC
    stream = '{8'h11, 8'h7d, 8'h22};
    stream = {stream, make_packet(REG_NCO_FREQ + 8'd0, 32'h00aa5501, 16'h0, 3)};
    stream = {stream, make_packet(REG_NCO_FREQ + 8'd1, 32'h00bb6602, 16'h0100)};
    stream = {stream, make_packet(REG_NCO_FREQ + 8'd2, 32'h00cc7703, 16'h0, 6)};
    dl_send(stream);
    board.expect_bad_packets += 3;

    // data and CRC bytes that need escaping
    escaped_value = 32'h007e7d01;
    for (int v = 1; v < 4096; v++) begin
      packet.delete();
      packet = '{8'(REG_NCO_FREQ + 8'd3), 8'h00, 8'h7e, 8'h7d, 8'(v)};
      crc = crc16(packet);
      if (crc[15:8] == 8'h7e || crc[15:8] == 8'h7d || crc[7:0] == 8'h7e || crc[7:0] == 8'h7d) begin
        escaped_value = {16'h007e, 8'h7d, 8'(v)};
        break;
      end
    end

    // good settings back to back
    configure_channels(1'b0);
    addresses = '{REG_NCO_FREQ + 8'd3, 8'h05, REG_NCO_FREQ + 8'd0, REG_NCO_FREQ + 8'd1};
    values    = '{escaped_value, 32'h12345678, 32'h007e0011, 32'h007d0022};
    dl_write_burst(addresses, values);

    // a packet cut short with the line then idle
    stream = make_packet(REG_NCO_FREQ + 8'd2, 32'h00ee9905, 16'h0, 4);
    dl_send(stream);
    repeat (20) @(negedge dl_clk);
    dl_write(REG_NCO_FREQ + 8'd5, 32'h00012345);
    board.expect_bad_packets += 1;
    wait_landed();
    read_status(status);
    expect_status("downlink errors", status, 0, -1, 0, 1'b0, 1'b1);

    enable(1'b0);
    wait_frames(1);

    // settings are locked while acquiring
    dl_write(REG_NCO_FREQ + 8'd6, 32'h00333333);
    dl_write(REG_COEF + 8'd2, 32'h00004444);
    wait_landed();
    read_status(status);
    expect_status("writes while acquiring", status, 0, -1, 0, 1'b1, 1'b1);
    wait_frames(2);

    dl_write(REG_CLEAR, 32'h0);
    wait_landed();
    read_status(status);
    expect_status("after CLEAR", status, 0, -1, 0, 1'b1, 1'b1);

    // the bad packet count saturates
    stream.delete();
    for (int i = 0; i < 260; i++)
      stream = {stream, 8'h7e, 8'(REG_NCO_FREQ + 8'd7)};
    dl_send(stream);
    dl_write(REG_ROW_MAP + 8'd2, 32'd2);
    board.expect_bad_packets = 255;
    wait_landed();
    read_status(status);
    expect_status("after 260 bad packets", status, 0, -1, 0, 1'b1, 1'b1);

    // unlisted instructions select BYPASS
    check_bypass(4'b1111);
    check_bypass(4'b0110);

    // queued map writes around an ADC resync
    restart_after_resync(0);
    restart_after_resync(1);
    restart_after_resync(2);
  endtask

  // Two packets with idle dl_clk cycles between them
  task automatic dl_send_spaced(input byte_queue_t first, input byte_queue_t second, input int idle);
    if (idle == 0) begin
      dl_send({first, second});
    end else begin
      dl_send(first);
      repeat (idle - 1) @(negedge dl_clk);
      dl_send(second);
    end
  endtask

  // A CLEAR acts after the outcome of the commit check ahead of it.
  task automatic clear_behind_reject();
    status_t status;

    // a rejected commit alone
    dl_write(REG_ROW_MAP + 8'd5, 32'd6);
    dl_write(REG_COMMIT, 32'h0);
    wait_landed();
    read_status(status);
    if (status.map_reject !== 1'b1)
      fail("MAP_REJECT is not set after a commit of a duplicate entry");
    dl_write(REG_CLEAR, 32'h0);
    wait_landed();
    read_status(status);
    expect_status("CLEAR after a reject", status, 0, -1, 0, 1'b0, 1'b1);

    // CLEAR close behind the rejected commit
    for (int idle = 0; idle < 4; idle++) begin
      dl_send_spaced(make_packet(REG_COMMIT, 32'h0), make_packet(REG_CLEAR, 32'h0), idle);
      board.apply_write(REG_COMMIT, 32'h0, last_byte_cycle + LANDING_CYCLES);
      board.apply_write(REG_CLEAR, 32'h0, last_byte_cycle + LANDING_CYCLES);
      repeat (1000) @(posedge clk);
      read_status(status);
      if (status.map_reject !== 1'b0)
        fail($sformatf("MAP_REJECT is set after a CLEAR sent %0d idle dl_clk cycles behind a rejected commit", idle));
      expect_status($sformatf("CLEAR %0d idle cycles behind a reject", idle), status, 0, -1, 0, 1'b0, 1'b1);
    end

    dl_write(REG_ROW_MAP + 8'd5, 32'd5);
  endtask

  // Row shadow map MAP[c] = (step c + offset) mod 32, a permutation for an
  // odd step
  task automatic write_row_shadow(input int step, input int offset);
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_ROW_MAP + 8'(c));
      values.push_back(32'((step * c + offset) % CHANNELS));
    end
    dl_write_burst(addresses, values);
  endtask

  // Waits until lead cycles before the last sample of a frame of the
  // running acquisition is presented on a res_ port, and gives that frame.
  task automatic wait_before_frame_end(input longint lead, output int frame);
    int epoch;
    epoch = board.epoch_count - 1;
    if (!board.epoch_resolved[epoch])
      fail("the restart of the running acquisition is not known");
    frame = 0;
    while (board.last_result_cycle(epoch, frame) - lead < cycle + 2)
      frame++;
    while (cycle < board.last_result_cycle(epoch, frame) - lead)
      @(posedge clk);
  endtask

  // A commit and a map write behind it, queued around an ADC resync, must
  // not stop the downlink. Variant 0 sends them before a resync of every
  // partition, 1 after it, and 2 after a resync of partition 1 alone. The
  // host then restarts acquisition, and the frames use the committed map.
  task automatic restart_after_resync(input int variant);
    status_t     status;
    int          epoch;
    int          frame;
    longint      resync_cycle;
    logic [3:0]  moved;
    string       label;
    logic [7:0]  addresses [$];
    logic [31:0] values [$];

    label = $sformatf("resync variant %0d", variant);
    epoch = board.epoch_count - 1;
    write_row_shadow(2 * variant + 5, 7 * variant + 3);
    wait_before_frame_end(1500, frame);
    if (variant == 0) begin
      dl_write_burst('{REG_COMMIT, REG_ROW_MAP}, '{32'h0, 32'(board.row_shadow[0])});
      repeat (150 + $urandom_range(150)) @(posedge clk);
    end

    // resync in the middle of the frame
    if (variant == 2) begin
      moved           = 4'b0010;
      misplace_target = 1;
    end else begin
      moved     = 4'b1111;
      shift_all = 1 + $urandom_range(6);
    end
    repeat (2) @(posedge clk);
    resync_cycle = cycle;
    board.stop_epoch(resync_cycle);
    $display("NOTE %s: syncs %04b moved in frame %0d at cycle %0d", label, moved, frame, resync_cycle);
    if (variant != 0) begin
      repeat (150 + $urandom_range(150)) @(posedge clk);
      dl_write_burst('{REG_COMMIT, REG_ROW_MAP}, '{32'h0, 32'(board.row_shadow[0])});
    end
    read_status(status);
    if (status.sync_err !== moved)
      fail($sformatf("%s: SYNC_ERR is %04b after the resync, expected %04b", label, status.sync_err, moved));

    // Restart. Rows 0 and 1 are then swapped in the shadow map without a
    // commit, and a frequency write while acquiring is ignored.
    while (cycle < resync_cycle + 5000)
      @(posedge clk);
    dl_write_burst('{REG_CTRL, REG_CTRL}, '{32'h0, 32'h1});
    addresses = '{REG_ROW_MAP, REG_ROW_MAP + 8'd1, REG_NCO_FREQ + 8'd9, REG_CLEAR};
    values    = '{32'(board.row_shadow[1]), 32'(board.row_shadow[0]), 32'h00abcdef, 32'h0};
    dl_write_burst(addresses, values);
    wait_landed();
    read_status(status);
    expect_status(label, status, 0, -1, 0, 1'b1, variant != 2);
    if (status.sync_err !== 4'b0000)
      fail($sformatf("%s: SYNC_ERR is %04b after CLEAR", label, status.sync_err));

    wait_frames(1);
    if (board.last_epoch != epoch + 1 || board.last_frame != 0)
      fail($sformatf("%s: frame %0d of epoch %0d was sent, expected frame 0 of epoch %0d", label, board.last_frame,
                     board.last_epoch, epoch + 1));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] shifted;
    pattern = 64'h00000000_0000a5c3;
    jtag_ir(code);
    jtag_dr(17, pattern, shifted);
    if (shifted[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("instruction %04b shifted %05h, expected a one-bit bypass", code, shifted[16:0]));
  endtask

  task automatic run_mbist();
    status_t     status;
    logic [17:0] bist;

    start_bench();
    configure_channels(1'b0);
    enable(1'b0);
    wait_frames(1);

    // start in the middle of the next drain
    wait_word(1000);
    mbist_start(1'b0);
    board.stop_acquisition(cycle + LANDING_CYCLES);
    wait_frames(1);
    expect_quiet = 1'b1;

    // a frequency word and a coefficient written during the run
    #5us;
    dl_write_burst('{REG_NCO_FREQ + 8'd5, REG_COEF + 8'd4}, '{32'h00a5c3e1, 32'h00001234});
    mbist_wait(bist);
    if (bist[17:2] !== 16'h0)
      fail($sformatf("MBIST reports failing banks %04h", bist[17:2]));
    read_status(status);
    expect_status("after MBIST", status, 0, -1, 0, 1'b0, 1'b1);

    // comparator self-check, with trst_n in the middle of the run
    mbist_start(1'b1);
    #20us;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    jtag_idle(3);
    mbist_watch(bist);
    if (bist[17:2] !== 16'hffff)
      fail($sformatf("inverted MBIST reports failing banks %04h, expected all", bist[17:2]));
    repeat (2000) @(posedge clk);
    expect_quiet = 1'b0;

    enable(1'b0);
    wait_frames(2);

    // The START request still stands in the TAP and must not run again.
    wait_word(300);
    core_reset(10);
    repeat (200) @(posedge clk);
    read_mbist(bist);
    if (bist !== 18'h0)
      fail($sformatf("MBIST_STATUS is %05h after rst_n", bist));
    #20us;
    read_mbist(bist);
    if (bist !== 18'h0)
      fail($sformatf("MBIST_STATUS is %05h after rst_n", bist));
  endtask

  task automatic run_stalls();
    status_t status;
    int      lag [$];
    int      latency [$];
    int      stall_length;
    int      largest_lag;
    logic [7:0]  addresses [$];
    logic [31:0] values [$];

    start_bench();
    configure_channels(1'b0);
    enable(1'b0);

    // one cycle low in each of frames 0 to 4
    for (int f = 0; f < 6; f++) begin
      @(frame_started);
      wait_word(20);
      read_status(status);
      lag.push_back(int'(status.output_lag));
      if (f < 5) begin
        wait_word(2000);
        @(negedge clk);
        out_ready = 1'b0;
        @(negedge clk);
        out_ready = 1'b1;
      end
      wait_frames(1);
      latency.push_back(board.last_latency);
    end
    for (int f = 1; f < 6; f++) begin
      if (lag[f] != lag[f - 1] + 1)
        fail($sformatf("OUTPUT_LAG went from %0d to %0d after one stall cycle", lag[f - 1], lag[f]));
      if (lag[f] - latency[f] != lag[0] - latency[0])
        fail($sformatf("OUTPUT_LAG %0d and the measured latency %0d disagree", lag[f], latency[f]));
    end

    // a commit of a map that is not a permutation
    @(frame_started);
    wait_word(100);
    dl_write(REG_ROW_MAP + 8'd5, 32'd6);
    dl_write(REG_COMMIT, 32'h0);
    wait_landed();
    read_status(status);
    if (status.map_reject !== 1'b1)
      fail("MAP_REJECT is not set after a commit of a duplicate entry");
    wait_frames(1);

    // a map rewritten and committed during acquisition
    wait_word(1500);
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(REG_ROW_MAP + 8'(c));
      values.push_back(32'(CHANNELS - 1 - c));
    end
    addresses.push_back(REG_COMMIT);
    values.push_back(32'h0);
    dl_write_burst(addresses, values);
    wait_frames(2);

    // stalls grow until a frame is dropped
    board.allow_drop = 1'b1;
    stall_length = 4;
    largest_lag  = 0;
    for (int f = 0; f < 8 && board.frames_dropped == 0; f++) begin
      @(frame_started);
      wait_word(2000);
      @(negedge clk);
      out_ready = 1'b0;
      repeat (stall_length) @(negedge clk);
      out_ready = 1'b1;
      stall_length += 8;
      wait_frames(1);
      if (board.frames_dropped == 0 && board.last_latency > largest_lag)
        largest_lag = board.last_latency;
    end
    if (board.frames_dropped == 0)
      fail("no frame was dropped after the stall budget was exceeded");

    // The last stall can drop one more frame, which shows two frames later.
    wait_frames(2);
    wait_word(100);
    read_status(status);
    if (status.overruns !== 8'(board.frames_dropped))
      fail($sformatf("OVERRUNS is %0d, %0d frames were dropped", status.overruns, board.frames_dropped));
    $display("FIGURE largest_latency_kept %0d", largest_lag);
    $display("FIGURE output_lag_first %0d", lag[0]);
  endtask

  task automatic run_overrun();
    status_t status;
    int      stalled_frame;
    int      next_frame;

    start_bench();
    configure_channels(1'b0);
    board.allow_drop = 1'b1;
    enable(1'b0);
    wait_frames(1);

    @(frame_started);
    wait_word(1000);
    stalled_frame = board.last_frame + 1;
    @(negedge clk);
    out_ready = 1'b0;
    repeat (10000) @(negedge clk);
    out_ready = 1'b1;
    wait_frames(2);
    next_frame = board.last_frame;
    if (next_frame != stalled_frame + 1)
      fail($sformatf("frame %0d completed during the stall but frame %0d was sent after frame %0d", stalled_frame + 1,
                     next_frame, stalled_frame));
    wait_frames(3);

    @(frame_started);
    wait_word(1000);
    disable_acquisition();
    wait_frames(1);
    repeat (500) @(posedge clk);
    read_status(status);
    if (board.frames_dropped == 0)
      fail("no frame was dropped in a stall of 10,000 cycles");
    expect_status("after overrun", status, 0, -1, board.frames_dropped, 1'b0, 1'b1);
    $display("FIGURE frames_dropped %0d", board.frames_dropped);
  endtask

  task automatic run_retune();
    logic [31:0] map_low;
    logic [31:0] map_high;
    longint      stop_after;
    int          a_low;
    int          a_high;

    equal_pair = 1'b1;
    start_bench();
    configure_channels(1'b1);
    enable(1'b0);
    wait_frames(1);
    check_equal_pair();

    // stop after step 59 of frame 3
    stop_after = board.epoch_restart[0][3] + 32 * (STEPS * 3 + 59) + SLOTS + RESULT_LATENCY;
    while (cycle < stop_after)
      @(posedge clk);
    disable_acquisition();
    for (int c = 0; c < SLOTS; c++)
      dl_write(REG_NCO_FREQ + 8'(c), 32'h00100000 + 32'(c) * 32'h00012345);
    dl_write(REG_NCO_FREQ + 8'd11, 32'h00100000 + 3 * 32'h00012345);

    // a commit while stopped applies at once
    for (int c = 0; c < CHANNELS; c++) begin
      dl_write(REG_ROW_MAP + 8'(c), 32'((c + 5) % CHANNELS));
      dl_write(REG_COL_MAP + 8'(c), 32'((7 * c + 3) % CHANNELS));
    end
    dl_write(REG_COMMIT, 32'h0);
    wait_landed();
    enable(1'b1);
    wait_frames(1);
    check_equal_pair();
    wait_frames(1);
    if (board.last_epoch != 1 || board.last_frame != 0)
      fail($sformatf("after the retune frame %0d of epoch %0d was sent, expected frame 0 of epoch 1",
                     board.last_frame, board.last_epoch));
    check_equal_pair();
    wait_frames(1);
    check_equal_pair();

    stop_before_tuning();
  endtask

  // Cycles from the first commit's last byte to the STOP on cfg_, as timed
  // on the RTL: the commit is taken about 13 cycles after its last byte, a
  // write behind a check is taken 33 cycles after the commit, and a commit
  // behind a checked commit 35 cycles after it. The STOP is aimed 5 cycles
  // after slot 0 of the frame's last sample period. It must not land before
  // that slot 0, or the frame is cut, and a new h[0] taken at once reaches
  // the frame's last window for a STOP up to 13 cycles after it.
  localparam int COMMITS_AHEAD     = 4;
  localparam int STOP_AFTER_COMMIT = 13 + 35 * (COMMITS_AHEAD - 1) + 33 + 1;
  localparam int STOP_OFFSET       = 5;

  // A STOP in the last window of a frame lets the frame complete, with the
  // frequency words and coefficients of its START. Commits ahead of the STOP
  // hold the FIFO head for their checks, so that the STOP, a coefficient and
  // a frequency write queue behind them and leave within a few cycles.
  task automatic stop_before_tuning();
    status_t     status;
    byte_queue_t stream;
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    int          epoch;
    int          frame;
    longint      stop_target;
    longint      byte_lead;

    epoch = board.epoch_count - 1;
    for (int i = 0; i < COMMITS_AHEAD; i++) begin
      addresses.push_back(REG_COMMIT);
      values.push_back(32'h0);
    end
    addresses.push_back(REG_CTRL);
    values.push_back({30'b0, board.order, 1'b0});
    addresses.push_back(REG_COEF);
    values.push_back(32'(16'(board.coef[0] + 16'h2345)));
    addresses.push_back(REG_NCO_FREQ + 8'd7);
    values.push_back(32'(24'(board.freq[7] + 24'h135791)));
    foreach (addresses[i])
      stream = {stream, make_packet(addresses[i], values[i])};

    // Bytes are taken 20 ns apart, the first 10 ns after the start.
    byte_lead = longint'((10.0 + 20.0 * (make_packet(REG_COMMIT, 32'h0).size() - 1)) / (2.0 * clk_half_ns));
    wait_before_frame_end(RESULT_LATENCY + SLOTS - 1 - STOP_OFFSET + STOP_AFTER_COMMIT + byte_lead + 8, frame);
    stop_target = board.last_result_cycle(epoch, frame) - RESULT_LATENCY - (SLOTS - 1) + STOP_OFFSET;
    while (cycle + byte_lead + STOP_AFTER_COMMIT < stop_target)
      @(negedge dl_clk);
    dl_send(stream);
    foreach (addresses[i])
      board.apply_write(addresses[i], values[i], last_byte_cycle + LANDING_CYCLES);

    // the frame of the STOP is the last one of the acquisition
    board.epoch_limit[epoch] = frame + 1;
    for (int i = 0; i < 3 * FRAME_CYCLES && !(board.last_epoch == epoch && board.last_frame >= frame); i++)
      @(posedge clk);
    if (board.last_epoch != epoch || board.last_frame != frame)
      fail($sformatf("frame %0d of epoch %0d, in whose last window the STOP fell, was not sent", frame, epoch));
    read_status(status);
    expect_status("STOP and tuning", status, 0, -1, 0, 1'b0, 1'b1);

    // the next acquisition uses the new settings
    dl_write(REG_CTRL, {30'b0, board.order, 1'b1});
    wait_frames(1);
    if (board.last_epoch != epoch + 1 || board.last_frame != 0)
      fail($sformatf("after the tuning writes frame %0d of epoch %0d was sent, expected frame 0 of epoch %0d",
                     board.last_frame, board.last_epoch, epoch + 1));
  endtask

  // The held channels reach both limits on both rails in every frame.
  task automatic check_saturation();
    int          map [CHANNELS];
    logic [31:0] word;
    logic [3:0]  seen;
    int          channel;

    map_copy(map);
    for (int p = 0; p < PARTITIONS; p++) begin
      channel = SLOTS * p + HELD_SLOT;
      seen    = 4'b0000;
      for (int t = 0; t < STEPS; t++) begin
        word = board.last_received[STEPS * map[channel] + t];
        seen |= {word[31:16] == 16'h8000, word[31:16] == 16'h7fff, word[15:0] == 16'h8000, word[15:0] == 16'h7fff};
      end
      if (seen !== 4'b1111)
        fail($sformatf("channel %0d reached limits %04b (I low, I high, Q low, Q high)", channel, seen));
    end
  endtask

  // Channels 3 and 11 see equal samples and settings.
  task automatic check_equal_pair();
    int map [CHANNELS];
    map_copy(map);
    for (int t = 0; t < STEPS; t++)
      if (board.last_received[STEPS * map[3] + t] !== board.last_received[STEPS * map[11] + t])
        fail($sformatf("channels 3 and 11 differ at t=%0d", t));
  endtask

  function automatic void map_copy(output int map [CHANNELS]);
    board.map_at(board.open_cycle(board.last_epoch, board.last_frame), map);
  endfunction

  // ===========================================================================
  // Test selection
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    fork
      begin
        #1.9ms;
        $display("ERROR watchdog expired in run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "maps":     run_maps();
      "skew":     run_skew();
      "resets":   run_resets();
      "downlink": run_downlink();
      "mbist":    run_mbist();
      "stalls":   run_stalls();
      "overrun":  run_overrun();
      "retune":   run_retune();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("NOTE run %s: %0d frames checked, %0d dropped, %0d errors", test_name, board.frames_checked,
             board.frames_dropped, board.errors);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
