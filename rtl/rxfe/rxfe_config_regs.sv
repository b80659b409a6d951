// =============================================================================
// rxfe_config_regs.sv : register map, map commit and partition commands
// =============================================================================

module rxfe_config_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_bad,
  input  logic [7:0]   write_address,
  input  logic [23:0]  write_data,
  output logic         write_ready,
  input  logic         mbist_busy,
  input  logic         mbist_stop,
  output logic [3:0]   cfg_valid,
  output logic [5:0]   cfg_addr,
  output logic [23:0]  cfg_data,
  output logic         acq_enable,
  output logic         acq_start,
  output logic         order,
  output logic         map_commit,
  output logic [159:0] row_map_shadow,
  output logic [159:0] col_map_shadow,
  input  logic         map_commit_done,
  output logic         status_clear,
  output logic         bad_packet,
  output logic         map_reject,
  output logic         cfg_busy,
  output logic         bad_addr
);

  // ===========================================================================
  // Address decode
  // ===========================================================================

  localparam logic [5:0] COMMAND_START = 6'h20;
  localparam logic [5:0] COMMAND_STOP  = 6'h21;
  localparam logic [5:0] COMMAND_CLEAR = 6'h22;
  localparam logic [5:0] COMMAND_COEF  = 6'h10;

  logic is_ctrl;
  logic is_commit;
  logic is_clear;
  logic is_row_map;
  logic is_col_map;
  logic is_nco_freq;
  logic is_coef;
  logic is_map_access;
  logic accept;
  logic write_event;

  assign is_ctrl       = (write_address == 8'h00);
  assign is_commit     = (write_address == 8'h01);
  assign is_clear      = (write_address == 8'h02);
  assign is_row_map    = (write_address >= 8'h10) && (write_address <= 8'h2F);
  assign is_col_map    = (write_address >= 8'h30) && (write_address <= 8'h4F);
  assign is_nco_freq   = (write_address[7:5] == 3'b100);
  assign is_coef       = (write_address[7:4] == 4'hA);
  assign is_map_access = is_row_map || is_col_map || is_commit;

  // Hold the FIFO head while BIST owns the banks and while a commit is being
  // checked, so that every write acts after the check's outcome. Map writes
  // and commits also wait while a checked commit is handed to the frame
  // controller, which takes it in the cycle after it is raised, so the
  // shadow maps stay stable until they are copied. A frequency or
  // coefficient write waits until the last results of a frame that
  // completes after a STOP are past the partitions' NCO and filter.
  logic checking;
  logic tuning_wait;

  assign write_ready = !mbist_busy && !checking
                       && !(!write_bad && is_map_access && map_commit)
                       && !(!write_bad && (is_nco_freq || is_coef) && tuning_wait);
  assign accept      = write_valid && write_ready;
  assign write_event = accept && !write_bad;

  // ===========================================================================
  // Control register
  // ===========================================================================

  logic ctrl_write;
  logic acq_enable_next;
  logic start_command;
  logic stop_command;

  assign ctrl_write      = write_event && is_ctrl;
  assign acq_enable_next = mbist_stop ? 1'b0 : (ctrl_write ? write_data[0] : acq_enable);
  assign start_command   = !acq_enable && acq_enable_next;
  assign stop_command    = acq_enable && !acq_enable_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_enable <= 1'b0;
      order      <= 1'b0;
    end else begin
      acq_enable <= acq_enable_next;
      if (ctrl_write) begin
        order <= write_data[1];
      end
    end
  end

  // ===========================================================================
  // Shadow maps
  // ===========================================================================

  logic       row_map_write;
  logic       col_map_write;
  logic [4:0] map_entry;

  assign row_map_write = write_event && is_row_map;
  assign col_map_write = write_event && is_col_map;
  assign map_entry     = {~write_address[4], write_address[3:0]};

  // Entries with one clock gate each. The reset values are the default maps,
  // row MAP[c] = c and column MAP[8p + s] = 4s + p.
  for (genvar channel = 0; channel < 32; channel++) begin : g_map
    localparam logic [4:0] ROW_DEFAULT = 5'(channel);
    localparam logic [4:0] COL_DEFAULT = 5'(4 * (channel % 8) + channel / 8);

    logic       row_entry_clk;
    logic       col_entry_clk;
    logic [4:0] row_entry;
    logic [4:0] col_entry;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_map_write && (map_entry == 5'(channel))),
      .scan_en   (scan_en),
      .gated_clk (row_entry_clk)
    );

    clock_gate u_col_gate (
      .clk       (clk),
      .enable    (col_map_write && (map_entry == 5'(channel))),
      .scan_en   (scan_en),
      .gated_clk (col_entry_clk)
    );

    always_ff @(posedge row_entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_entry <= ROW_DEFAULT;
      end else begin
        row_entry <= write_data[4:0];
      end
    end

    always_ff @(posedge col_entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        col_entry <= COL_DEFAULT;
      end else begin
        col_entry <= write_data[4:0];
      end
    end

    assign row_map_shadow[5*channel +: 5] = row_entry;
    assign col_map_shadow[5*channel +: 5] = col_entry;
  end

  // ===========================================================================
  // Commit with permutation check
  // ===========================================================================

  // Entries are checked one a cycle. Every value 0 to 31 must be seen, which
  // for 32 entries means each exactly once.
  logic        commit_write;
  logic [4:0]  check_index;
  logic [4:0]  row_value;
  logic [4:0]  col_value;
  logic [31:0] row_seen;
  logic [31:0] col_seen;
  logic [31:0] row_seen_next;
  logic [31:0] col_seen_next;
  logic        check_last;
  logic        maps_valid;

  assign commit_write  = write_event && is_commit;
  assign row_value     = row_map_shadow[5*check_index +: 5];
  assign col_value     = col_map_shadow[5*check_index +: 5];
  assign row_seen_next = row_seen | (32'd1 << row_value);
  assign col_seen_next = col_seen | (32'd1 << col_value);
  assign check_last    = checking && (check_index == 5'd31);
  assign maps_valid    = (&row_seen_next) && (&col_seen_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking    <= 1'b0;
      check_index <= '0;
      row_seen    <= '0;
      col_seen    <= '0;
    end else if (commit_write) begin
      checking    <= 1'b1;
      check_index <= '0;
      row_seen    <= '0;
      col_seen    <= '0;
    end else if (checking) begin
      checking    <= !check_last;
      check_index <= check_index + 1'b1;
      row_seen    <= row_seen_next;
      col_seen    <= col_seen_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_commit <= 1'b0;
    end else if (map_commit_done) begin
      map_commit <= 1'b0;
    end else if (check_last && maps_valid) begin
      map_commit <= 1'b1;
    end
  end

  // ===========================================================================
  // Partition commands
  // ===========================================================================

  logic       nco_write;
  logic       coef_write;
  logic       tuning_blocked;
  logic [1:0] nco_partition;
  logic [4:0] stop_settle;

  // A STOP takes effect at the partitions' first slot 0 sample at least one
  // cycle after it, and the result of the last sample before that leaves
  // RESULT_LATENCY cycles after the sample. A frequency or coefficient write
  // presented on cfg_ later than that reaches no result of the stopped frame.
  localparam logic [4:0] STOP_SETTLE = 5'(rxfe_pkg::RESULT_LATENCY + 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_settle <= '0;
    end else if (stop_command) begin
      stop_settle <= STOP_SETTLE;
    end else if (stop_settle != 5'd0) begin
      stop_settle <= stop_settle - 5'd1;
    end
  end

  assign tuning_wait = (stop_settle != 5'd0);

  assign tuning_blocked = acq_enable;
  assign nco_write      = write_event && is_nco_freq && !tuning_blocked;
  assign coef_write     = write_event && is_coef && !tuning_blocked;
  assign nco_partition  = write_address[4:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
      acq_start <= 1'b0;
    end else begin
      cfg_valid <= '0;
      acq_start <= start_command;
      if (start_command) begin
        cfg_valid <= 4'b1111;
        cfg_addr  <= COMMAND_START;
        cfg_data  <= '0;
      end else if (stop_command) begin
        cfg_valid <= 4'b1111;
        cfg_addr  <= COMMAND_STOP;
        cfg_data  <= '0;
      end else if (write_event && is_clear) begin
        cfg_valid <= 4'b1111;
        cfg_addr  <= COMMAND_CLEAR;
        cfg_data  <= '0;
      end else if (nco_write) begin
        cfg_valid[nco_partition] <= 1'b1;
        cfg_addr                 <= {3'b000, write_address[2:0]};
        cfg_data                 <= write_data[23:0];
      end else if (coef_write) begin
        cfg_valid <= 4'b1111;
        cfg_addr  <= COMMAND_COEF | {2'b00, write_address[3:0]};
        cfg_data  <= {8'h00, write_data[15:0]};
      end
    end
  end

  // ===========================================================================
  // Status events
  // ===========================================================================

  logic unlisted;

  assign unlisted = !(is_ctrl || is_commit || is_clear || is_row_map || is_col_map || is_nco_freq || is_coef);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
      bad_packet   <= 1'b0;
      map_reject   <= 1'b0;
      cfg_busy     <= 1'b0;
      bad_addr     <= 1'b0;
    end else begin
      status_clear <= write_event && is_clear;
      bad_packet   <= accept && write_bad;
      map_reject   <= check_last && !maps_valid;
      cfg_busy     <= write_event && (is_nco_freq || is_coef) && tuning_blocked;
      bad_addr     <= write_event && unlisted;
    end
  end

endmodule
