// =============================================================================
// rxchan_mixer.sv : I/Q mixer, two pipelined 13x14 multipliers
// =============================================================================

module rxchan_mixer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic [11:0]         in_data,
  input  logic                in_valid,
  input  logic                in_clear,
  input  logic                in_first,
  input  logic [1:0]          in_phase,
  input  logic [2:0]          in_slot,
  input  logic [1:0]          in_quadrant,
  input  logic signed [13:0]  in_cos,
  input  logic signed [13:0]  in_sin,

  output logic signed [14:0]  out_i,
  output logic signed [14:0]  out_q,
  output logic                out_valid,
  output logic                out_clear,
  output logic                out_first,
  output logic [1:0]          out_phase,
  output logic [2:0]          out_slot
);

  localparam int TAG_W = 7;

  logic signed [12:0]  sample;
  logic signed [12:0]  sample_negated;

  logic signed [12:0]  operand_a_i;
  logic signed [12:0]  operand_a_q;
  logic signed [13:0]  operand_b_i;
  logic signed [13:0]  operand_b_q;

  logic signed [20:0]  low_i;
  logic signed [19:0]  high_i;
  logic signed [20:0]  low_q;
  logic signed [19:0]  high_q;

  logic signed [26:0]  sum_i;
  logic signed [26:0]  sum_q;

  logic [TAG_W-1:0]    tag_in;
  logic [2:0][TAG_W-1:0] tag_stage;
  logic [2:0]          valid_stage;

  // -------------------------------------------------------------------------
  // Operands by quadrant
  // -------------------------------------------------------------------------

  // I = x cos and Q = -x sin. Every quadrant's cos and -sin is plus or minus
  // the CORDIC's c or s, so the sign goes onto the 13-bit sample instead.
  assign sample         = 13'(signed'(in_data));
  assign sample_negated = -sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_i <= '0;
      operand_a_q <= '0;
      operand_b_i <= '0;
      operand_b_q <= '0;
    end else begin
      operand_a_i <= (in_quadrant[1] == in_quadrant[0]) ? sample : sample_negated;
      operand_a_q <= in_quadrant[1] ? sample : sample_negated;
      operand_b_i <= in_quadrant[0] ? in_sin : in_cos;
      operand_b_q <= in_quadrant[0] ? in_cos : in_sin;
    end
  end

  // -------------------------------------------------------------------------
  // Partial products
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i  <= '0;
      high_i <= '0;
      low_q  <= '0;
      high_q <= '0;
    end else begin
      low_i  <= operand_a_i * signed'({1'b0, operand_b_i[6:0]});
      high_i <= operand_a_i * signed'(operand_b_i[13:7]);
      low_q  <= operand_a_q * signed'({1'b0, operand_b_q[6:0]});
      high_q <= operand_a_q * signed'(operand_b_q[13:7]);
    end
  end

  // -------------------------------------------------------------------------
  // Sum and round
  // -------------------------------------------------------------------------

  // |x cos| is at most 2048 * 8191, so the rounded result fits 15 bits.
  assign sum_i = (27'(high_i) <<< 7) + 27'(low_i) + 27'sd512;
  assign sum_q = (27'(high_q) <<< 7) + 27'(low_q) + 27'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= 15'(sum_i >>> 10);
      out_q <= 15'(sum_q >>> 10);
    end
  end

  // -------------------------------------------------------------------------
  // Sample tags
  // -------------------------------------------------------------------------

  assign tag_in = {in_clear, in_first, in_phase, in_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_stage   <= '0;
      valid_stage <= '0;
    end else begin
      tag_stage   <= {tag_stage[1:0], tag_in};
      valid_stage <= {valid_stage[1:0], in_valid} & ~{3{flush}};
    end
  end

  assign out_clear = tag_stage[2][6];
  assign out_first = tag_stage[2][5];
  assign out_phase = tag_stage[2][4:3];
  assign out_slot  = tag_stage[2][2:0];
  assign out_valid = valid_stage[2];

endmodule
