// =============================================================================
// rxfe_bank_arbiter.sv : round-robin write grant of one bank
// =============================================================================

module rxfe_bank_arbiter #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_valid,
  input  logic [3:0][3:0] lane_bank,
  output logic [3:0]      grant
);

  logic [3:0] request;
  logic [1:0] last_granted;
  logic [1:0] granted_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request[lane] = lane_valid[lane] && (lane_bank[lane] == BANK);
    end
  end

  // search starts after the lane granted last
  always_comb begin
    grant        = 4'd0;
    granted_lane = last_granted;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_granted + 2'(offset))]) begin
        grant        = 4'd1 << 2'(last_granted + 2'(offset));
        granted_lane = 2'(last_granted + 2'(offset));
      end
    end
  end

  // lane 0 wins the first contest after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_granted <= 2'd3;
    end else if (|request) begin
      last_granted <= granted_lane;
    end
  end

endmodule
