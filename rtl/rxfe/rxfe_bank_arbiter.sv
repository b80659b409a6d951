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
  output logic [3:0]      grant,
  output logic            write_valid,
  output logic [1:0]      write_lane
);

  logic [3:0] request;
  logic [3:1] after_last;
  logic [3:0] ahead;
  logic [3:0] pick;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request[lane] = lane_valid[lane] && (lane_bank[lane] == BANK);
    end
  end

  // lanes after the one granted last go first, then the rest from lane 0
  assign ahead = {request[3:1] & after_last, 1'b0};
  assign pick  = (ahead != 4'd0) ? ahead : request;

  assign grant[0] = pick[0];
  assign grant[1] = pick[1] && !pick[0];
  assign grant[2] = pick[2] && !pick[1] && !pick[0];
  assign grant[3] = pick[3] && !pick[2] && !pick[1] && !pick[0];

  // lane 0 wins the first contest after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= 3'd0;
    end else if (|request) begin
      after_last[1] <= grant[0];
      after_last[2] <= grant[0] || grant[1];
      after_last[3] <= grant[0] || grant[1] || grant[2];
    end
  end

  // ===========================================================================
  // Registered grant
  // ===========================================================================

  // The collar writes in the next cycle from the registered lanes, so the
  // grant crosses the bank array from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lane  <= 2'd0;
    end else begin
      write_valid   <= |request;
      write_lane[0] <= grant[1] || grant[3];
      write_lane[1] <= grant[2] || grant[3];
    end
  end

endmodule
