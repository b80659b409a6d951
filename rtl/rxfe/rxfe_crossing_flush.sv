// =============================================================================
// rxfe_crossing_flush.sv : one side of a crossing's flush handshake
// =============================================================================

module rxfe_crossing_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_request,
  input  logic partner_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic active
);

  logic partner_request_sync;
  logic partner_acknowledge_sync;
  logic open;

  cdc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_request),
    .q     (partner_request_sync)
  );

  cdc_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_acknowledge),
    .q     (partner_acknowledge_sync)
  );

  // Own request, raised by reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (partner_acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Answer to the partner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= partner_request_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= !request && !acknowledge && !partner_request_sync && !partner_acknowledge_sync;
    end
  end

  // A partner request closes this side in the same cycle it is seen, not a
  // cycle later through the open register.
  assign active = open && !partner_request_sync;

endmodule
