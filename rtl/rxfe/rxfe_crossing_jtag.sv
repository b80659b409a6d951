// =============================================================================
// rxfe_crossing_jtag.sv : BIST request and status snapshot, tck and clk
// =============================================================================

module rxfe_crossing_jtag (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        start_request,
  input  logic        invert,
  input  logic        snapshot_request,
  output logic [63:0] status_snapshot,
  output logic [17:0] mbist_status_snapshot,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        mbist_start,
  output logic        mbist_invert,
  input  logic [63:0] status,
  input  logic [17:0] mbist_status
);

  // ===========================================================================
  // Flush handshake
  // ===========================================================================

  logic tck_request;
  logic tck_acknowledge;
  logic tck_active;
  logic clk_request;
  logic clk_acknowledge;
  logic clk_active;

  rxfe_crossing_flush u_tck_flush (
    .clk                 (tck),
    .rst_n               (trst_n),
    .partner_request     (clk_request),
    .partner_acknowledge (clk_acknowledge),
    .request             (tck_request),
    .acknowledge         (tck_acknowledge),
    .active              (tck_active)
  );

  rxfe_crossing_flush u_clk_flush (
    .clk                 (clk),
    .rst_n               (rst_n),
    .partner_request     (tck_request),
    .partner_acknowledge (tck_acknowledge),
    .request             (clk_request),
    .acknowledge         (clk_acknowledge),
    .active              (clk_active)
  );

  // ===========================================================================
  // Request side (tck)
  // ===========================================================================

  logic start_level;
  logic start_invert;
  logic start_acknowledge;
  logic start_acknowledge_sync;
  logic snapshot_toggle;

  cdc_sync u_start_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (start_acknowledge),
    .q     (start_acknowledge_sync)
  );

  // A START while the previous request is still in its handshake, or while
  // the crossing is flushed, is dropped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_level  <= 1'b0;
      start_invert <= 1'b0;
    end else if (!tck_active || start_acknowledge_sync) begin
      start_level <= 1'b0;
    end else if (start_request && !start_level) begin
      start_level  <= 1'b1;
      start_invert <= invert;
    end
  end

  // Snapshots carry no state, so a spurious one at a reset is harmless
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_request) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  // ===========================================================================
  // Service side (clk)
  // ===========================================================================

  logic start_sync;
  logic snapshot_toggle_sync;
  logic snapshot_toggle_seen;
  logic snapshot_take;
  logic snapshot_clk;

  cdc_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (start_sync)
  );

  cdc_sync u_snapshot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_toggle),
    .q     (snapshot_toggle_sync)
  );

  // A request standing when this side closed is acknowledged in the flush
  // and never started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
    end else if (!clk_active) begin
      start_acknowledge <= 1'b0;
    end else begin
      start_acknowledge <= start_sync;
    end
  end

  assign mbist_start  = clk_active && start_sync && !start_acknowledge;
  assign mbist_invert = start_invert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_toggle_seen <= 1'b0;
    end else begin
      snapshot_toggle_seen <= snapshot_toggle_sync;
    end
  end

  assign snapshot_take = (snapshot_toggle_sync != snapshot_toggle_seen);

  // Status snapshot, read by the TAP at Capture-DR
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot       <= '0;
      mbist_status_snapshot <= '0;
    end else begin
      status_snapshot       <= status;
      mbist_status_snapshot <= mbist_status;
    end
  end

endmodule
