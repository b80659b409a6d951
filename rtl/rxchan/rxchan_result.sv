// =============================================================================
// rxchan_result.sv : round, saturate and drive the result port
// =============================================================================

module rxchan_result #(
  parameter int ACC_W = 34
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic signed [ACC_W-1:0]  in_i,
  input  logic signed [ACC_W-1:0]  in_q,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [2:0]               in_slot,

  output logic                     res_valid,
  output logic                     res_first,
  output logic                     res_tick,
  output logic [2:0]               res_slot,
  output logic [31:0]              res_data
);

  localparam int SCALED_W = ACC_W - 13;

  function automatic logic [15:0] round_saturate(input logic signed [ACC_W-1:0] value);
    logic signed [SCALED_W-1:0] scaled;
    logic signed [SCALED_W-1:0] rounded;
    scaled  = SCALED_W'(value >>> 14) + SCALED_W'(1);
    rounded = scaled >>> 1;
    if (rounded > SCALED_W'(32767)) begin
      round_saturate = 16'h7FFF;
    end else if (rounded < -SCALED_W'(32768)) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_tick  <= 1'b0;
      res_slot  <= 3'd0;
      res_data  <= '0;
    end else begin
      res_valid <= in_valid && !flush;
      res_first <= in_valid && !flush && in_first;
      res_tick  <= in_valid && !flush && (in_slot == 3'd0);
      res_slot  <= in_slot;
      res_data  <= {round_saturate(in_i), round_saturate(in_q)};
    end
  end

endmodule
