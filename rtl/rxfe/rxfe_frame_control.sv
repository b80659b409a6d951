// =============================================================================
// rxfe_frame_control.sv : window counts, frame sets, drops and lag
// =============================================================================

module rxfe_frame_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            acq_enable,
  input  logic            acq_start,
  input  logic            datapath_restart,
  input  logic            order,
  input  logic            map_commit,
  input  logic [159:0]    row_map_shadow,
  input  logic [159:0]    col_map_shadow,
  output logic            map_commit_done,
  output logic            frame_dropped,
  output logic            sync_skew,
  output logic [15:0]     output_lag,
  input  logic [3:0]      res_valid,
  input  logic [3:0]      res_first,
  input  logic [3:0]      res_tick,
  input  logic [3:0][2:0] res_slot,
  input  logic [3:0]      sts_slot0,
  output logic [3:0]      sample_accept,
  output logic [3:0][4:0] sample_aperture,
  output logic [3:0][6:0] sample_step,
  output logic [3:0]      sample_set,
  output logic [3:0]      sample_record,
  output logic [3:0]      sample_last,
  output logic            queue_flush,
  input  logic [3:0]      last_granted,
  input  logic [3:0]      last_granted_record,
  input  logic [3:0]      last_written,
  input  logic [3:0]      last_written_record,
  output logic [1:0]      set_full,
  output logic [1:0]      prefetch_ready,
  input  logic            drain_done,
  input  logic            drain_done_set,
  input  logic            first_taken,
  input  logic            first_taken_set
);

  // ===========================================================================
  // Window counts
  // ===========================================================================

  logic [3:0]      armed;
  logic [3:0][6:0] step;
  logic [3:0]      parity;
  logic [3:0]      armed_now;
  logic [3:0][6:0] step_now;
  logic [3:0]      parity_now;
  logic [3:0]      sample_valid;

  // enabling acquisition or the end of a BIST run throws away queued and
  // arriving samples in the same cycle
  assign queue_flush = acq_start || datapath_restart;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      armed_now[p]  = armed[p];
      step_now[p]   = step[p];
      parity_now[p] = parity[p];
      if (res_valid[p] && res_tick[p] && res_first[p]) begin
        armed_now[p]  = 1'b1;
        step_now[p]   = 7'd0;
        parity_now[p] = 1'b0;
      end else if (res_valid[p] && res_tick[p] && armed[p]) begin
        step_now[p]   = step[p] + 7'd1;
        parity_now[p] = parity[p] ^ (step[p] == 7'd127);
      end
      sample_valid[p] = res_valid[p] && armed_now[p] && !queue_flush;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed  <= 4'd0;
      step   <= '0;
      parity <= 4'd0;
    end else if (queue_flush) begin
      armed  <= 4'd0;
      step   <= '0;
      parity <= 4'd0;
    end else begin
      armed  <= armed_now;
      step   <= step_now;
      parity <= parity_now;
    end
  end

  // ===========================================================================
  // Active maps
  // ===========================================================================

  function automatic logic [159:0] default_map(input logic column);
    logic [159:0] map;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        map[5*(8*p+s) +: 5] = column ? 5'(4 * s + p) : 5'(8 * p + s);
      end
    end
    return map;
  endfunction

  localparam logic [159:0] ROW_MAP_DEFAULT = default_map(1'b0);
  localparam logic [159:0] COL_MAP_DEFAULT = default_map(1'b1);

  logic [159:0] row_map;
  logic [159:0] col_map;
  logic         commit_taken;
  logic         commit_pending;
  logic         commit_apply;
  logic [159:0] next_map;
  logic [1:0]   record_opening;
  logic         maps_clk;

  // A checked commit is copied into the active maps at once: a frame takes
  // its maps into its record when it opens, so the copy reaches the next
  // frame that opens and no frame already open. map_commit stays high until
  // the answer is seen, so answer it once.
  assign commit_pending = map_commit && !commit_taken;
  assign commit_apply   = commit_pending;

  // the sample that opens a frame already uses the committed maps
  always_comb begin
    if (commit_pending) begin
      next_map = order ? col_map_shadow : row_map_shadow;
    end else begin
      next_map = order ? col_map : row_map;
    end
  end

  clock_gate u_maps_gate (
    .clk       (clk),
    .enable    (commit_apply),
    .scan_en   (scan_en),
    .gated_clk (maps_clk)
  );

  always_ff @(posedge maps_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_map <= ROW_MAP_DEFAULT;
      col_map <= COL_MAP_DEFAULT;
    end else begin
      row_map <= row_map_shadow;
      col_map <= col_map_shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_taken    <= 1'b0;
      map_commit_done <= 1'b0;
    end else begin
      commit_taken    <= map_commit && (commit_taken || commit_apply);
      map_commit_done <= commit_apply;
    end
  end

  // ===========================================================================
  // Frame records
  // ===========================================================================

  // one record per frame parity, because a skewed partition can still be
  // writing step 127 of one frame while another has opened the next
  logic [1:0]        record_open;
  logic [1:0]        record_dropped;
  logic [1:0]        record_set;
  logic [1:0][3:0]   record_done;
  logic [1:0][159:0] record_map;
  logic [1:0]        open_set;
  logic [1:0]        open_drop;
  logic [1:0]        record_close;
  logic [1:0]        record_clear;
  logic [1:0][3:0]   done_now;
  logic              fill_next;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (record_open[1-r] && !record_dropped[1-r]) begin
        open_set[r] = !record_set[1-r];
      end else begin
        open_set[r] = fill_next;
      end
      open_drop[r]    = set_full[open_set[r]];
      record_close[r] = record_open[r] && (&record_done[r]);
    end
  end

  // A write lands two cycles after its grant. A frame whose last samples
  // were all granted before the START cycle is kept, and closes when the
  // last of them lands, as a frame granted in full does.
  logic [1:0][3:0] landed_now;
  logic [1:0][3:0] granted_now;

  always_comb begin
    landed_now  = '0;
    granted_now = '0;
    for (int p = 0; p < 4; p++) begin
      if (last_written[p]) begin
        landed_now[last_written_record[p]][p] = 1'b1;
      end
      if (last_granted[p]) begin
        granted_now[last_granted_record[p]][p] = 1'b1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      record_clear[r] = record_close[r] || datapath_restart || (acq_start && !(&(record_done[r] | landed_now[r] | granted_now[r])));
    end
  end

  // ===========================================================================
  // Sample tags
  // ===========================================================================

  logic [3:0] sample_drop;

  always_comb begin
    record_opening = 2'd0;
    done_now       = '0;
    for (int p = 0; p < 4; p++) begin
      sample_record[p] = parity_now[p];
      sample_step[p]   = step_now[p];
      sample_last[p]   = (step_now[p] == 7'd127) && (res_slot[p] == 3'd7);
      if (record_open[parity_now[p]]) begin
        sample_set[p]      = record_set[parity_now[p]];
        sample_drop[p]     = record_dropped[parity_now[p]];
        sample_aperture[p] = record_map[parity_now[p]][5*(8*p+int'(res_slot[p])) +: 5];
      end else begin
        sample_set[p]      = open_set[parity_now[p]];
        sample_drop[p]     = open_drop[parity_now[p]];
        sample_aperture[p] = next_map[5*(8*p+int'(res_slot[p])) +: 5];
        if (sample_valid[p]) begin
          record_opening[parity_now[p]] = 1'b1;
        end
      end
      sample_accept[p] = sample_valid[p] && !sample_drop[p];
      if (sample_valid[p] && sample_drop[p] && sample_last[p]) begin
        done_now[parity_now[p]][p] = 1'b1;
      end
    end
    done_now = done_now | landed_now;
  end

  // ===========================================================================
  // Read-ahead permission
  // ===========================================================================

  // A record has begun its last window once every partition has presented a
  // step 127 sample of it. Each partition's step 125 was presented at least
  // 57 cycles earlier and has been written, so the drain may read ahead the
  // words of aperture 0 up to word 62.
  logic [1:0][3:0] last_window;
  logic [1:0][3:0] last_window_now;

  always_comb begin
    last_window_now = '0;
    for (int p = 0; p < 4; p++) begin
      if (sample_valid[p] && (step_now[p] == 7'd127)) begin
        last_window_now[parity_now[p]][p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_window <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (record_clear[r]) begin
          last_window[r] <= 4'd0;
        end else if (record_open[r] || record_opening[r]) begin
          last_window[r] <= last_window[r] | last_window_now[r];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_ready <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        prefetch_ready[s] <= 1'b0;
        for (int r = 0; r < 2; r++) begin
          if (record_open[r] && !record_dropped[r] && !record_clear[r] && (record_set[r] == 1'(s)) && (&last_window[r])) begin
            prefetch_ready[s] <= acq_enable && !acq_start;
          end
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_record

    logic         record_clk;
    logic [159:0] map;

    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_opening[r]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        map <= '0;
      end else begin
        map <= next_map;
      end
    end

    assign record_map[r] = map;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_open[r]    <= 1'b0;
        record_dropped[r] <= 1'b0;
        record_set[r]     <= 1'b0;
        record_done[r]    <= 4'd0;
      end else if (record_clear[r]) begin
        record_open[r]    <= 1'b0;
        record_done[r]    <= 4'd0;
      end else begin
        if (record_opening[r]) begin
          record_open[r]    <= 1'b1;
          record_dropped[r] <= open_drop[r];
          record_set[r]     <= open_set[r];
        end
        // a write granted in the START cycle lands after its record is gone
        if (record_open[r] || record_opening[r]) begin
          record_done[r] <= record_done[r] | done_now[r];
        end
      end
    end

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= |(record_opening & open_drop);
    end
  end

  // ===========================================================================
  // Fill and drain sets
  // ===========================================================================

  logic [1:0] set_completed;

  always_comb begin
    set_completed = 2'd0;
    for (int r = 0; r < 2; r++) begin
      if (record_close[r] && !record_dropped[r]) begin
        set_completed[record_set[r]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_full  <= 2'd0;
      fill_next <= 1'b0;
    end else if (datapath_restart) begin
      set_full  <= 2'd0;
      fill_next <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (set_completed[s]) begin
          set_full[s] <= 1'b1;
          fill_next   <= !1'(s);
        end else if (drain_done && (drain_done_set == 1'(s))) begin
          set_full[s] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Output lag
  // ===========================================================================

  // counted from the edge at which the last write lands, which is one cycle
  // before its set is marked full
  logic [1:0]       lag_running;
  logic [1:0][15:0] lag_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_running <= 2'd0;
      lag_count   <= '0;
      output_lag  <= 16'd0;
    end else if (datapath_restart) begin
      lag_running <= 2'd0;
      lag_count   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (set_completed[s]) begin
          lag_running[s] <= 1'b1;
          lag_count[s]   <= 16'd1;
        end else if (first_taken && (first_taken_set == 1'(s))) begin
          lag_running[s] <= 1'b0;
        end else if (lag_running[s] && (lag_count[s] != 16'hFFFF)) begin
          lag_count[s] <= lag_count[s] + 16'd1;
        end
      end
      if (first_taken) begin
        output_lag <= (lag_count[first_taken_set] == 16'hFFFF) ? 16'hFFFF : lag_count[first_taken_set] + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Sync skew
  // ===========================================================================

  logic [3:0] slot0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0     <= 4'd0;
      sync_skew <= 1'b0;
    end else begin
      slot0     <= sts_slot0;
      sync_skew <= (slot0 != 4'd0) && (slot0 != 4'hF);
    end
  end

endmodule
