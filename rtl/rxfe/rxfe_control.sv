// =============================================================================
// rxfe_control.sv : downlink, configuration, status, JTAG and memory BIST
// =============================================================================

module rxfe_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_clk,
  input  logic         dl_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   dl_data,
  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic [3:0]   cfg_valid,
  output logic [5:0]   cfg_addr,
  output logic [23:0]  cfg_data,
  input  logic [3:0]   sts_sync_err,
  output logic         acq_enable,
  output logic         acq_start,
  output logic         order,
  output logic         map_commit,
  output logic [159:0] row_map_shadow,
  output logic [159:0] col_map_shadow,
  input  logic         map_commit_done,
  input  logic         frame_dropped,
  input  logic         sync_skew,
  input  logic [15:0]  output_lag,
  input  logic         drain_idle,
  output logic         bist_active,
  output logic [2:0]   bist_pair,
  output logic         bist_write,
  output logic         bist_read,
  output logic [7:0]   bist_address,
  output logic         bist_pattern,
  output logic         bist_invert,
  output logic         bist_clear,
  input  logic [15:0]  bist_fail,
  output logic         datapath_restart
);

  // ===========================================================================
  // Downlink receiver (dl_clk)
  // ===========================================================================

  logic        fifo_write_active;
  logic        push_valid;
  logic        push_bad;
  logic [7:0]  push_address;
  logic [23:0] push_data;

  rxfe_downlink_rx u_downlink (
    .dl_clk         (dl_clk),
    .dl_rst_n       (dl_rst_n),
    .dl_data        (dl_data),
    .dl_valid       (dl_valid),
    .dl_ready       (dl_ready),
    .channel_active (fifo_write_active),
    .push_valid     (push_valid),
    .push_bad       (push_bad),
    .push_address   (push_address),
    .push_data      (push_data)
  );

  // ===========================================================================
  // Register write crossing (dl_clk to clk)
  // ===========================================================================

  logic        write_valid;
  logic        write_bad;
  logic [7:0]  write_address;
  logic [23:0] write_data;
  logic        write_ready;

  rxfe_cdc_fifo u_fifo (
    .write_clk     (dl_clk),
    .write_rst_n   (dl_rst_n),
    .push_valid    (push_valid),
    .push_bad      (push_bad),
    .push_address  (push_address),
    .push_data     (push_data),
    .push_ready    (dl_ready),
    .write_active  (fifo_write_active),
    .read_clk      (clk),
    .read_rst_n    (rst_n),
    .pop_valid     (write_valid),
    .pop_bad       (write_bad),
    .pop_address   (write_address),
    .pop_data      (write_data),
    .pop_ready     (write_ready),
    .scan_en       (scan_en)
  );

  // ===========================================================================
  // Configuration registers (clk)
  // ===========================================================================

  logic mbist_busy;
  logic mbist_stop;
  logic status_clear;
  logic bad_packet;
  logic map_reject;
  logic cfg_busy;
  logic bad_addr;

  rxfe_config_regs u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_bad       (write_bad),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .mbist_busy      (mbist_busy),
    .mbist_stop      (mbist_stop),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .acq_enable      (acq_enable),
    .acq_start       (acq_start),
    .order           (order),
    .map_commit      (map_commit),
    .row_map_shadow  (row_map_shadow),
    .col_map_shadow  (col_map_shadow),
    .map_commit_done (map_commit_done),
    .status_clear    (status_clear),
    .bad_packet      (bad_packet),
    .map_reject      (map_reject),
    .cfg_busy        (cfg_busy),
    .bad_addr        (bad_addr)
  );

  // ===========================================================================
  // Status register (clk)
  // ===========================================================================

  logic [63:0] status;

  rxfe_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (status_clear),
    .bad_packet    (bad_packet),
    .map_reject    (map_reject),
    .cfg_busy      (cfg_busy),
    .bad_addr      (bad_addr),
    .sts_sync_err  (sts_sync_err),
    .sync_skew     (sync_skew),
    .frame_dropped (frame_dropped),
    .output_lag    (output_lag),
    .acq_enable    (acq_enable),
    .status        (status)
  );

  // ===========================================================================
  // Memory BIST controller (clk)
  // ===========================================================================

  logic        mbist_start;
  logic        mbist_start_invert;
  logic [17:0] mbist_status;

  rxfe_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (mbist_start),
    .start_invert     (mbist_start_invert),
    .drain_idle       (drain_idle),
    .busy             (mbist_busy),
    .acq_stop         (mbist_stop),
    .run_status       (mbist_status),
    .bist_active      (bist_active),
    .bist_pair        (bist_pair),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_invert      (bist_invert),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .datapath_restart (datapath_restart)
  );

  // ===========================================================================
  // JTAG TAP (tck)
  // ===========================================================================

  logic        tap_start_request;
  logic        tap_invert;
  logic        tap_snapshot_request;
  logic [63:0] status_snapshot;
  logic [17:0] mbist_status_snapshot;

  rxfe_jtag_tap u_tap (
    .tck                   (tck),
    .trst_n                (trst_n),
    .tms                   (tms),
    .tdi                   (tdi),
    .tdo                   (tdo),
    .start_request         (tap_start_request),
    .invert                (tap_invert),
    .snapshot_request      (tap_snapshot_request),
    .status_snapshot       (status_snapshot),
    .mbist_status_snapshot (mbist_status_snapshot)
  );

  // ===========================================================================
  // MBIST request and status snapshot crossing (tck and clk)
  // ===========================================================================

  rxfe_crossing_jtag u_crossing (
    .tck                   (tck),
    .trst_n                (trst_n),
    .start_request         (tap_start_request),
    .invert                (tap_invert),
    .snapshot_request      (tap_snapshot_request),
    .status_snapshot       (status_snapshot),
    .mbist_status_snapshot (mbist_status_snapshot),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .mbist_start           (mbist_start),
    .mbist_invert          (mbist_start_invert),
    .status                (status),
    .mbist_status          (mbist_status)
  );

endmodule
