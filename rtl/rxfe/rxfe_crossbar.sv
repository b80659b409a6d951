// =============================================================================
// rxfe_crossbar.sv : bank arbiters and lane grants of the queues
// =============================================================================

module rxfe_crossbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_valid,
  input  logic [3:0][3:0] lane_bank,
  output logic [3:0]      lane_granted
);

  logic [15:0][3:0] bank_grant;

  for (genvar b = 0; b < 16; b++) begin : gen_arbiter
    rxfe_bank_arbiter #(
      .BANK (4'(b))
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .lane_valid (lane_valid),
      .lane_bank  (lane_bank),
      .grant      (bank_grant[b])
    );
  end

  // a lane names one bank, so at most one arbiter grants it
  always_comb begin
    lane_granted = 4'd0;
    for (int b = 0; b < 16; b++) begin
      lane_granted = lane_granted | bank_grant[b];
    end
  end

endmodule
