// =============================================================================
// rxfe_tb_pkg.sv : channel model, frame scoreboard and packet helpers
// =============================================================================

package rxfe_tb_pkg;

  import rxfe_pkg::*;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int CHANNELS    = 32;
  localparam int SLOTS       = 8;
  localparam int PARTITIONS  = 4;
  localparam int STEPS       = 128;
  localparam int FRAME_WORDS = CHANNELS * STEPS;
  localparam int FRAME_CYCLES = FRAME_WORDS;
  localparam int MAX_COEFS   = 16;
  localparam int HISTORY     = 1 << 18;
  localparam int MAX_EPOCHS  = 32;
  localparam int MAX_CONFIGS = 64;

  // Commands reach the clk domain some cycles after their last byte.
  // Tests change settings far from frame boundaries, so the estimate only
  // has to fall on the correct side of the next frame opening.
  localparam int LANDING_CYCLES = 16;

  // ===========================================================================
  // Channel arithmetic
  // ===========================================================================

  function automatic int cordic_angle(input int step);
    case (step)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      default: return 5;
    endcase
  endfunction

  function automatic logic signed [15:0] limit_unit(input logic signed [15:0] value);
    if (value > 16'sd8191)
      return 16'sd8191;
    if (value < -16'sd8191)
      return -16'sd8191;
    return value;
  endfunction

  // {cos, sin} of a 24-bit phase
  function automatic logic [31:0] nco_lookup(input logic [23:0] phase);
    logic        [15:0] turn;
    logic        [1:0]  quadrant;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] x_next;
    logic signed [15:0] y_next;
    logic signed [17:0] z;
    logic signed [15:0] c;
    logic signed [15:0] s;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    turn     = phase[23:8];
    quadrant = turn[15:14];
    x        = 16'sd4974;
    y        = 16'sd0;
    z        = signed'({4'b0000, turn[13:0]});

    for (int i = 0; i < 12; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - 18'(cordic_angle(i));
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + 18'(cordic_angle(i));
      end
      x = x_next;
      y = y_next;
    end

    c = limit_unit(x);
    s = limit_unit(y);
    case (quadrant)
      2'd0: begin cosine = c;  sine = s;  end
      2'd1: begin cosine = -s; sine = c;  end
      2'd2: begin cosine = -c; sine = -s; end
      default: begin cosine = s; sine = -c; end
    endcase
    return {cosine, sine};
  endfunction

  // {I, Q} of one sample at one phase
  function automatic logic [31:0] mix(input logic [11:0] sample, input logic [23:0] phase);
    logic [31:0]        unit;
    longint             x;
    longint             cosine;
    longint             sine;
    longint             in_phase;
    longint             quadrature;

    unit       = nco_lookup(phase);
    x          = longint'(signed'(sample));
    cosine     = longint'(signed'(unit[31:16]));
    sine       = longint'(signed'(unit[15:0]));
    in_phase   = (x * cosine + 512) >>> 10;
    quadrature = (-(x * sine) + 512) >>> 10;
    return {in_phase[15:0], quadrature[15:0]};
  endfunction

  function automatic logic [15:0] round_saturate(input longint acc);
    longint value;
    value = (acc + 64'sd16384) >>> 15;
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [23:0] phase_of(input longint n, input logic [23:0] freq);
    longint product;
    product = n * longint'({40'b0, freq});
    return product[23:0];
  endfunction

  // ===========================================================================
  // Downlink packets
  // ===========================================================================

  typedef logic [7:0] byte_queue_t [$];

  function automatic logic [15:0] crc16(input byte_queue_t bytes);
    logic [15:0] crc;
    crc = 16'hffff;
    foreach (bytes[i]) begin
      crc = crc ^ {bytes[i], 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic void push_escaped(ref byte_queue_t stream, input logic [7:0] value);
    if (value == 8'h7e || value == 8'h7d) begin
      stream.push_back(8'h7d);
      stream.push_back(value ^ 8'h20);
    end else begin
      stream.push_back(value);
    end
  endfunction

  // crc_flip corrupts the check word, truncate keeps that many payload bytes
  function automatic byte_queue_t make_packet(input logic [7:0] address, input logic [31:0] data,
                                              input logic [15:0] crc_flip = 16'h0,
                                              input int truncate = 7);
    byte_queue_t payload;
    byte_queue_t stream;
    logic [15:0] crc;

    payload = '{address, data[31:24], data[23:16], data[15:8], data[7:0]};
    crc     = crc16(payload) ^ crc_flip;
    payload.push_back(crc[15:8]);
    payload.push_back(crc[7:0]);

    stream.push_back(8'h7e);
    for (int i = 0; i < truncate; i++)
      push_escaped(stream, payload[i]);
    return stream;
  endfunction

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] REG_CTRL     = 8'h00;
  localparam logic [7:0] REG_COMMIT   = 8'h01;
  localparam logic [7:0] REG_CLEAR    = 8'h02;
  localparam logic [7:0] REG_ROW_MAP  = 8'h10;
  localparam logic [7:0] REG_COL_MAP  = 8'h30;
  localparam logic [7:0] REG_NCO_FREQ = 8'h80;
  localparam logic [7:0] REG_COEF     = 8'ha0;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_STATUS       = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10fe0001;

  typedef struct packed {
    logic [22:0] unused;
    logic        acq_en;
    logic [15:0] output_lag;
    logic [7:0]  overruns;
    logic [7:0]  bad_packets;
    logic        bad_addr;
    logic        cfg_busy;
    logic        map_reject;
    logic        sync_skew;
    logic [3:0]  sync_err;
  } status_t;

  // ===========================================================================
  // Model check against the reference vectors
  // ===========================================================================

  function automatic int check_model_vectors(input logic [31:0] words [$]);
    int          errors;
    int          index;
    int          cases;
    logic [31:0] got;
    longint      acc_i;
    longint      acc_q;
    logic [23:0] freq;
    logic [15:0] coef [MAX_COEFS];
    logic [11:0] samples [64];
    logic [31:0] mixed [64];

    errors = 0;
    if (words.size() < 4) begin
      $display("MODEL vector file is missing or empty");
      return 1;
    end
    if (words[0] != FILTER_TAPS) begin
      $display("MODEL vectors were made for %0d taps, the design has %0d", words[0], FILTER_TAPS);
      return 1;
    end

    cases = words[1];
    index = 2;
    for (int k = 0; k < cases; k++) begin
      got = nco_lookup(words[index][23:0]);
      if (got !== words[index + 1]) begin
        errors++;
        if (errors < 8)
          $display("MODEL nco phase %06h expected %08h model %08h", words[index][23:0], words[index + 1], got);
      end
      index += 2;
    end

    cases = words[index];
    index++;
    for (int k = 0; k < cases; k++) begin
      freq = words[index][23:0];
      index++;
      for (int j = 0; j < MAX_COEFS; j++)
        coef[j] = words[index + j][15:0];
      index += MAX_COEFS;
      for (int n = 0; n < 64; n++) begin
        samples[n] = words[index + n][11:0];
        mixed[n]   = mix(samples[n], phase_of(n, freq));
      end
      index += 64;
      for (int m = 0; m < 16; m++) begin
        acc_i = 0;
        acc_q = 0;
        for (int j = 0; j < FILTER_TAPS; j++) begin
          if (4 * m - j >= 0) begin
            acc_i += longint'(signed'(coef[j])) * longint'(signed'(mixed[4 * m - j][31:16]));
            acc_q += longint'(signed'(coef[j])) * longint'(signed'(mixed[4 * m - j][15:0]));
          end
        end
        got = {round_saturate(acc_i), round_saturate(acc_q)};
        if (got !== words[index + m]) begin
          errors++;
          if (errors < 8)
            $display("MODEL filter case %0d window %0d expected %08h model %08h", k, m, words[index + m], got);
        end
      end
      index += 16;
    end

    if (index > words.size()) begin
      $display("MODEL vector file is shorter than its counts");
      errors++;
    end
    return errors;
  endfunction

  // ===========================================================================
  // Frame scoreboard
  // ===========================================================================

  // one sample waiting in a result queue
  typedef struct {
    int frame;
    int bank;
    bit last;
  } queued_sample_t;

  class frame_scoreboard;

    // ADC samples as sampled by the design, and the slot the bench drove
    logic [11:0] adc_history  [PARTITIONS][HISTORY];
    logic [2:0]  slot_history [PARTITIONS][HISTORY];
    longint      history_end;

    // settings as the bench has written them
    logic [23:0] freq       [CHANNELS];
    logic [15:0] coef       [MAX_COEFS];
    int          row_shadow [CHANNELS];
    int          col_shadow [CHANNELS];
    int          row_active [CHANNELS];
    int          col_active [CHANNELS];
    bit          order;
    bit          acq_en;

    // active maps and order over time
    longint      config_cycle [MAX_CONFIGS];
    int          config_map   [MAX_CONFIGS][CHANNELS];
    int          config_count;

    // one epoch per START
    longint      epoch_start    [MAX_EPOCHS];
    longint      epoch_stop     [MAX_EPOCHS];
    int          epoch_limit    [MAX_EPOCHS];
    logic [23:0] epoch_freq     [MAX_EPOCHS][CHANNELS];
    logic [15:0] epoch_coef     [MAX_EPOCHS][MAX_COEFS];
    longint      epoch_restart  [MAX_EPOCHS][PARTITIONS];
    bit          epoch_resolved [MAX_EPOCHS];
    bit          epoch_broken   [MAX_EPOCHS];
    int          epoch_count;

    // expected status
    bit          expect_map_reject;
    bit          expect_cfg_busy;
    bit          expect_bad_addr;
    int          expect_bad_packets;

    // frame under check
    logic [31:0] received [FRAME_WORDS];
    logic [31:0] expected [FRAME_WORDS];
    int          cursor_epoch;
    int          cursor_frame;
    bit          allow_drop;
    longint      last_take [int];

    // results
    int          errors;
    int          frames_checked;
    int          frames_dropped;
    int          last_epoch;
    int          last_frame;
    int          last_latency;
    int          previous_latency;
    int          last_partition;
    int          last_drain;
    int          max_latency;
    int          max_drain;
    logic [31:0] last_received [FRAME_WORDS];

    function new();
      history_end    = 0;
      errors         = 0;
      epoch_count    = 0;
      frames_checked = 0;
      frames_dropped = 0;
      allow_drop     = 1'b0;
      last_epoch     = -1;
      last_frame     = -1;
      last_latency   = 0;
      previous_latency = -1;
      last_partition = -1;
      last_drain     = 0;
      max_latency    = 0;
      max_drain      = 0;
      reset_design();
    endfunction

    function void error(input string message);
      errors++;
      $display("ERROR %s", message);
    endfunction

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    function void default_maps();
      for (int c = 0; c < CHANNELS; c++) begin
        row_shadow[c] = c;
        col_shadow[c] = 4 * (c % SLOTS) + c / SLOTS;
        row_active[c] = row_shadow[c];
        col_active[c] = col_shadow[c];
      end
    endfunction

    function void push_config(input longint cycle);
      if (config_count >= MAX_CONFIGS) begin
        error("too many configuration changes in one run");
        return;
      end
      config_cycle[config_count] = cycle;
      for (int c = 0; c < CHANNELS; c++)
        config_map[config_count][c] = order ? col_active[c] : row_active[c];
      config_count++;
    endfunction

    // Everything in the clk domain returns to its reset value.
    function void reset_design();
      for (int c = 0; c < CHANNELS; c++)
        freq[c] = '0;
      for (int k = 0; k < MAX_COEFS; k++)
        coef[k] = '0;
      default_maps();
      order              = 1'b0;
      acq_en             = 1'b0;
      config_count       = 0;
      expect_map_reject  = 1'b0;
      expect_cfg_busy    = 1'b0;
      expect_bad_addr    = 1'b0;
      expect_bad_packets = 0;
      push_config(0);
      cursor_epoch       = epoch_count;
      cursor_frame       = 0;
      for (int e = 0; e < epoch_count; e++)
        if (epoch_limit[e] < 0)
          epoch_limit[e] = 0;
    endfunction

    function void start_epoch(input longint cycle);
      int e;
      if (epoch_count >= MAX_EPOCHS) begin
        error("too many acquisition starts in one run");
        return;
      end
      e = epoch_count;
      epoch_start[e]    = cycle;
      epoch_stop[e]     = -1;
      epoch_limit[e]    = -1;
      epoch_resolved[e] = 1'b0;
      epoch_broken[e]   = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        epoch_freq[e][c] = freq[c];
      for (int k = 0; k < MAX_COEFS; k++)
        epoch_coef[e][k] = coef[k];
      for (int p = 0; p < PARTITIONS; p++)
        epoch_restart[e][p] = -1;
      epoch_count++;
    endfunction

    function void stop_epoch(input longint cycle);
      if (epoch_count > 0 && epoch_stop[epoch_count - 1] < 0)
        epoch_stop[epoch_count - 1] = cycle;
    endfunction

    function bit is_permutation(input int map [CHANNELS]);
      bit seen [CHANNELS];
      for (int c = 0; c < CHANNELS; c++)
        seen[c] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (map[c] < 0 || map[c] >= CHANNELS || seen[map[c]])
          return 1'b0;
        seen[map[c]] = 1'b1;
      end
      return 1'b1;
    endfunction

    // A good packet as the design must apply it. landing is the clk cycle
    // at which the write is taken to act.
    function void apply_write(input logic [7:0] address, input logic [31:0] data, input longint landing);
      if (address == REG_CTRL) begin
        order = data[1];
        if (data[0] && !acq_en)
          start_epoch(landing - LANDING_CYCLES);
        if (!data[0] && acq_en)
          stop_epoch(landing);
        acq_en = data[0];
        push_config(landing);
      end else if (address == REG_COMMIT) begin
        if (is_permutation(row_shadow) && is_permutation(col_shadow)) begin
          row_active = row_shadow;
          col_active = col_shadow;
          push_config(landing);
        end else begin
          expect_map_reject = 1'b1;
        end
      end else if (address == REG_CLEAR) begin
        expect_map_reject  = 1'b0;
        expect_cfg_busy    = 1'b0;
        expect_bad_addr    = 1'b0;
        expect_bad_packets = 0;
      end else if (address >= REG_ROW_MAP && address < REG_ROW_MAP + CHANNELS) begin
        row_shadow[address - REG_ROW_MAP] = int'(data[4:0]);
      end else if (address >= REG_COL_MAP && address < REG_COL_MAP + CHANNELS) begin
        col_shadow[address - REG_COL_MAP] = int'(data[4:0]);
      end else if (address >= REG_NCO_FREQ && address < REG_NCO_FREQ + CHANNELS) begin
        if (acq_en)
          expect_cfg_busy = 1'b1;
        else
          freq[address - REG_NCO_FREQ] = data[23:0];
      end else if (address >= REG_COEF && address < REG_COEF + MAX_COEFS) begin
        if (acq_en)
          expect_cfg_busy = 1'b1;
        else
          coef[address - REG_COEF] = data[15:0];
      end else begin
        expect_bad_addr = 1'b1;
      end
    endfunction

    // MBIST start acts as a write of ACQ_EN = 0
    function void stop_acquisition(input longint landing);
      if (acq_en)
        stop_epoch(landing);
      acq_en = 1'b0;
      push_config(landing);
    endfunction

    // -------------------------------------------------------------------------
    // Expected results
    // -------------------------------------------------------------------------

    function void record_sample(input int partition, input longint cycle, input logic [11:0] sample,
                                input logic [2:0] slot);
      if (cycle >= HISTORY)
        return;
      adc_history[partition][cycle]  = sample;
      slot_history[partition][cycle] = slot;
      if (cycle + 1 > history_end)
        history_end = cycle + 1;
    endfunction

    function logic [11:0] sample_at(input int partition, input longint restart, input int slot, input longint n);
      longint cycle;
      cycle = restart + 8 * n + slot;
      if (cycle < 0 || cycle >= history_end) begin
        error($sformatf("sample %0d of partition %0d slot %0d lies outside the recorded stimulus", n, partition, slot));
        return '0;
      end
      return adc_history[partition][cycle];
    endfunction

    // {I, Q} of window m of one channel, for a given restart cycle
    function logic [31:0] window_result(input int e, input int partition, input int slot, input longint m,
                                        input longint restart);
      longint      acc_i;
      longint      acc_q;
      longint      n;
      logic [31:0] mixed;
      logic [23:0] channel_freq;

      channel_freq = epoch_freq[e][SLOTS * partition + slot];
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < FILTER_TAPS; k++) begin
        n = 4 * m - k;
        if (n >= 0) begin
          mixed = mix(sample_at(partition, restart, slot, n), phase_of(n, channel_freq));
          acc_i += longint'(signed'(epoch_coef[e][k])) * longint'(signed'(mixed[31:16]));
          acc_q += longint'(signed'(epoch_coef[e][k])) * longint'(signed'(mixed[15:0]));
        end
      end
      return {round_saturate(acc_i), round_saturate(acc_q)};
    endfunction

    function void map_at(input longint cycle, output int map [CHANNELS]);
      int chosen;
      chosen = 0;
      for (int i = 0; i < config_count; i++)
        if (config_cycle[i] <= cycle)
          chosen = i;
      for (int c = 0; c < CHANNELS; c++)
        map[c] = config_map[chosen][c];
    endfunction

    // A frame opens when its first step 0 sample enters a result queue.
    function longint open_cycle(input int e, input int f);
      longint first;
      first = epoch_restart[e][0];
      for (int p = 1; p < PARTITIONS; p++)
        if (epoch_restart[e][p] < first)
          first = epoch_restart[e][p];
      return first + longint'(FRAME_CYCLES) * f + RESULT_LATENCY + 1;
    endfunction

    // Cycle in which the frame's last sample is presented on a res_ port
    function longint last_result_cycle(input int e, input int f);
      longint last;
      last = epoch_restart[e][0];
      for (int p = 1; p < PARTITIONS; p++)
        if (epoch_restart[e][p] > last)
          last = epoch_restart[e][p];
      return last + 32 * (longint'(STEPS) * f + STEPS - 1) + SLOTS - 1 + RESULT_LATENCY;
    endfunction

    function void compute_frame(input int e, input int f);
      int          map [CHANNELS];
      longint      first_sample;
      longint      n;
      longint      m;
      longint      acc_i;
      longint      acc_q;
      logic [31:0] mixed [STEPS * 4 + MAX_COEFS];
      int          c;

      map_at(open_cycle(e, f), map);
      first_sample = 4 * longint'(STEPS) * f - (FILTER_TAPS - 1);
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          c = SLOTS * p + s;
          for (int i = 0; i < STEPS * 4 + FILTER_TAPS - 1; i++) begin
            n = first_sample + i;
            if (n < 0)
              mixed[i] = '0;
            else
              mixed[i] = mix(sample_at(p, epoch_restart[e][p], s, n), phase_of(n, epoch_freq[e][c]));
          end
          for (int t = 0; t < STEPS; t++) begin
            m     = longint'(STEPS) * f + t;
            acc_i = 0;
            acc_q = 0;
            for (int k = 0; k < FILTER_TAPS; k++) begin
              n = 4 * m - k - first_sample;
              acc_i += longint'(signed'(epoch_coef[e][k])) * longint'(signed'(mixed[n][31:16]));
              acc_q += longint'(signed'(epoch_coef[e][k])) * longint'(signed'(mixed[n][15:0]));
            end
            expected[STEPS * map[c] + t] = {round_saturate(acc_i), round_saturate(acc_q)};
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Restart search
    // -------------------------------------------------------------------------

    // The restart is not visible at the ports. Each partition's slot 0
    // cycle is found by matching the first windows of frame 0 against
    // every candidate after the START was sent.
    function void resolve_restart(input int e);
      int     map [CHANNELS];
      longint candidates [$];
      longint kept [$];
      longint last;
      bit     match;

      map_at(epoch_start[e] + 2 * LANDING_CYCLES + 64, map);
      last = epoch_start[e] + 512;
      if (last > history_end - 8)
        last = history_end - 8;

      for (int p = 0; p < PARTITIONS; p++) begin
        candidates.delete();
        for (longint r = epoch_start[e]; r <= last; r++)
          if (slot_history[p][r] == 3'd0)
            candidates.push_back(r);

        for (int t = 0; t < 4 && candidates.size() > 1; t++) begin
          kept.delete();
          foreach (candidates[i]) begin
            match = 1'b1;
            for (int s = 0; s < SLOTS && match; s++)
              if (window_result(e, p, s, t, candidates[i]) !== received[STEPS * map[SLOTS * p + s] + t])
                match = 1'b0;
            if (match)
              kept.push_back(candidates[i]);
          end
          candidates = kept;
        end

        if (candidates.size() == 0) begin
          for (int s = 0; s < SLOTS; s++)
            $display("NOTE partition %0d slot %0d shows %08h %08h at t=0 and 1", p, s,
                     received[STEPS * map[SLOTS * p + s]], received[STEPS * map[SLOTS * p + s] + 1]);
          error($sformatf("no restart of partition %0d matches the first windows of frame 0", p));
          epoch_broken[e] = 1'b1;
          epoch_restart[e][p] = epoch_start[e];
        end else begin
          if (candidates.size() > 1)
            error($sformatf("restart of partition %0d is ambiguous (%0d candidates)", p, candidates.size()));
          epoch_restart[e][p] = candidates[0];
        end
      end
      epoch_resolved[e] = 1'b1;
      $display("NOTE epoch %0d restarts at cycles %0d %0d %0d %0d", e, epoch_restart[e][0], epoch_restart[e][1],
               epoch_restart[e][2], epoch_restart[e][3]);
    endfunction

    // Frames of epoch e that were complete before acquisition stopped
    function int frame_limit(input int e);
      int count;
      if (epoch_limit[e] >= 0 || epoch_stop[e] < 0)
        return epoch_limit[e];
      if (!epoch_resolved[e])
        return (epoch_stop[e] - epoch_start[e] < FRAME_CYCLES) ? 0 : -1;
      count = 0;
      while (last_result_cycle(e, count) + 4 < epoch_stop[e])
        count++;
      epoch_limit[e] = count;
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Bank arbitration
    // -------------------------------------------------------------------------

    // How many cycles later than at an uncontended frame end the last step
    // 127 sample of frame f is granted, or -1 when that is not known. Frame k
    // of epoch e is taken to use set (first_set + k) mod 2.
    function int completion_delay(input int e, input int f, input int first_set);
      int delay;
      int result;

      result = replay_grants(e, f, first_set, -1);
      if (result >= 0)
        return result;

      // The arbiters keep their last grants across a pause, which the model
      // does not follow. The end is accepted only if every start state tried
      // gives the same one.
      for (int trial = 0; trial < 4; trial++) begin
        delay = replay_grants(e, f, first_set, trial);
        if (delay < 0 || (trial > 0 && delay != result))
          return -1;
        result = delay;
      end
      return result;
    endfunction

    // Queues and round-robin grants of epoch e, replayed sample by sample up
    // to the end of frame f. A negative start_state leaves every last grant
    // unknown and gives -1 when a contest meets one.
    function int replay_grants(input int e, input int f, input int first_set, input int start_state);
      int             frame_map [][CHANNELS];
      queued_sample_t waiting [PARTITIONS][$];
      queued_sample_t sample;
      int             last_grant [16];
      logic [3:0]     requests [16];
      longint         first_cycle;
      longint         end_cycle;
      longint         last_grant_cycle;
      longint         offset;
      int             window;
      int             slot;
      int             a;
      int             chosen;
      bit             granted [PARTITIONS];

      frame_map = new[f + 1];
      for (int k = 0; k <= f; k++)
        map_at(open_cycle(e, k), frame_map[k]);
      for (int b = 0; b < 16; b++)
        last_grant[b] = (start_state < 0) ? -1 : (b + start_state * (b % 3 + 1)) % PARTITIONS;

      first_cycle = epoch_restart[e][0];
      for (int p = 1; p < PARTITIONS; p++)
        if (epoch_restart[e][p] < first_cycle)
          first_cycle = epoch_restart[e][p];
      first_cycle += RESULT_LATENCY;
      end_cycle        = last_result_cycle(e, f) + 64;
      last_grant_cycle = -1;
      last_partition   = -1;

      for (longint x = first_cycle; x <= end_cycle; x++) begin

        // grants among the queue heads
        for (int b = 0; b < 16; b++)
          requests[b] = 4'b0000;
        for (int p = 0; p < PARTITIONS; p++) begin
          granted[p] = 1'b0;
          if (waiting[p].size() > 0)
            requests[waiting[p][0].bank][p] = 1'b1;
        end
        for (int b = 0; b < 16; b++) begin
          if (requests[b] == 4'b0000)
            continue;
          if (!$onehot(requests[b]) && last_grant[b] < 0)
            return -1;
          for (int step = 1; step <= PARTITIONS; step++) begin
            chosen = (last_grant[b] + step + PARTITIONS) % PARTITIONS;
            if (requests[b][chosen])
              break;
          end
          last_grant[b]   = chosen;
          granted[chosen] = 1'b1;
        end
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!granted[p])
            continue;
          sample = waiting[p].pop_front();
          if (sample.frame == f && sample.last && x >= last_grant_cycle) begin
            last_grant_cycle = x;
            last_partition   = p;
          end
        end

        // results presented in this cycle reach the heads in the next
        for (int p = 0; p < PARTITIONS; p++) begin
          offset = x - epoch_restart[e][p] - RESULT_LATENCY;
          if (offset < 0 || offset % 32 >= SLOTS)
            continue;
          window = int'(offset / 32);
          slot   = int'(offset % 32);
          if (window / STEPS > f)
            continue;
          a = frame_map[window / STEPS][SLOTS * p + slot];
          sample.frame = window / STEPS;
          sample.bank  = (a + 2 * (a / SLOTS)) % SLOTS + SLOTS * ((first_set + sample.frame) % 2);
          sample.last  = (window % STEPS == STEPS - 1);
          waiting[p].push_back(sample);
          if (waiting[p].size() > 8)
            error($sformatf("the arbitration model holds %0d samples in queue %0d", waiting[p].size(), p));
        end
      end

      if (last_grant_cycle < 0) begin
        error($sformatf("the arbitration model did not finish frame %0d", f));
        return -1;
      end
      return int'(last_grant_cycle - last_result_cycle(e, f) - 1);
    endfunction

    // -------------------------------------------------------------------------
    // Frame check
    // -------------------------------------------------------------------------

    function bit quick_match(input int e, input int f);
      int map [CHANNELS];
      int channel_of [CHANNELS];
      map_at(open_cycle(e, f), map);
      for (int c = 0; c < CHANNELS; c++)
        channel_of[map[c]] = c;
      for (int a = 0; a < CHANNELS; a += 31)
        for (int t = 0; t < 2; t++)
          if (window_result(e, channel_of[a] / SLOTS, channel_of[a] % SLOTS, longint'(STEPS) * f + t,
                            epoch_restart[e][channel_of[a] / SLOTS]) !== received[STEPS * a + t])
            return 1'b0;
      return 1'b1;
    endfunction

    // A set is free once its last word has been read, which is no later
    // than the cycle in which that word is taken.
    function void check_drop(input int e, input int f);
      int dropped;
      dropped = cursor_frame;
      if (dropped == f || dropped < 2 || !last_take.exists(dropped - 2))
        return;
      if (last_take[dropped - 2] < open_cycle(e, dropped) - 1)
        error($sformatf("frame %0d was dropped at cycle %0d, but frame %0d had left by cycle %0d", dropped,
                        open_cycle(e, dropped), dropped - 2, last_take[dropped - 2]));
    endfunction

    // Called with the 4,096 words of one frame in received[]
    function void check_frame(input longint first_cycle, input longint last_cycle);
      int e;
      int f;
      int limit;
      int mismatches;

      forever begin
        if (cursor_epoch >= epoch_count) begin
          error("a frame was sent that no acquisition produced");
          return;
        end
        limit = frame_limit(cursor_epoch);
        if (limit >= 0 && cursor_frame >= limit) begin
          cursor_epoch++;
          cursor_frame = 0;
        end else begin
          break;
        end
      end

      e = cursor_epoch;
      if (e != last_epoch)
        last_take.delete();
      if (!epoch_resolved[e]) begin
        if (cursor_frame != 0)
          error("frame 0 of an acquisition was not sent first");
        resolve_restart(e);
      end

      f = cursor_frame;
      if (allow_drop) begin
        for (int candidate = cursor_frame; candidate < cursor_frame + 8; candidate++) begin
          limit = frame_limit(e);
          if (limit >= 0 && candidate >= limit)
            break;
          if (quick_match(e, candidate)) begin
            f = candidate;
            break;
          end
        end
        frames_dropped += f - cursor_frame;
        check_drop(e, f);
      end

      compute_frame(e, f);
      mismatches = 0;
      for (int a = 0; a < CHANNELS; a++) begin
        for (int t = 0; t < STEPS; t++) begin
          if (received[STEPS * a + t] !== expected[STEPS * a + t]) begin
            mismatches++;
            if (mismatches <= 8)
              $display("MISMATCH epoch %0d frame %0d a=%0d t=%0d expected I=%0d Q=%0d seen I=%0d Q=%0d", e, f, a, t,
                       signed'(expected[STEPS * a + t][31:16]), signed'(expected[STEPS * a + t][15:0]),
                       signed'(received[STEPS * a + t][31:16]), signed'(received[STEPS * a + t][15:0]));
          end
        end
      end
      if (mismatches > 0)
        error($sformatf("epoch %0d frame %0d has %0d mismatching words", e, f, mismatches));
      if (epoch_broken[e])
        error($sformatf("epoch %0d frame %0d was checked without a known restart", e, f));

      previous_latency = (e == last_epoch && f == last_frame + 1) ? last_latency : -1;
      last_epoch   = e;
      last_frame   = f;
      last_latency = int'(first_cycle - last_result_cycle(e, f));
      last_drain   = int'(last_cycle - first_cycle + 1);
      last_received = received;
      last_take[f]  = last_cycle;
      frames_checked++;
      cursor_frame = f + 1;
      $display("NOTE frame %0d of epoch %0d checked, latency %0d, drain %0d, %0d mismatches", f, e, last_latency,
               last_drain, mismatches);
    endfunction

  endclass

endpackage
