// =============================================================================
// rxfe_txp_pipe.sv : two-stage pass-through of the transmit pattern bus
// =============================================================================

module rxfe_txp_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] txp_in,
  output logic [127:0] txp_out
);

  logic [127:0] north_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_stage <= 128'd0;
      txp_out     <= 128'd0;
    end else begin
      north_stage <= txp_in;
      txp_out     <= north_stage;
    end
  end

endmodule
