// =============================================================================
// rxchan_cordic.sv : pipelined rotation CORDIC, 12 iterations
// =============================================================================

module rxchan_cordic #(
  parameter int SIDE_W = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic                in_valid,
  input  logic [15:0]         in_angle,
  input  logic [SIDE_W-1:0]   in_side,

  output logic                out_valid,
  output logic [1:0]          out_quadrant,
  output logic signed [13:0]  out_cos,
  output logic signed [13:0]  out_sin,
  output logic [SIDE_W-1:0]   out_side
);

  localparam int                     ITERATIONS = 12;
  localparam logic signed [15:0]     X_START    = 16'sd4974;
  localparam logic signed [15:0]     LIMIT      = 16'sd8191;

  // Two iterations per stage. Iteration 0 always turns by +45 degrees from a
  // constant start, so it shares the first stage with iterations 1 and 2.
  localparam logic [ITERATIONS-1:0]  REGISTER_AFTER = 12'b0101_0101_0100;

  function automatic logic signed [17:0] angle_step(input int index);
    case (index)
      0:       angle_step = 18'sd8192;
      1:       angle_step = 18'sd4836;
      2:       angle_step = 18'sd2555;
      3:       angle_step = 18'sd1297;
      4:       angle_step = 18'sd651;
      5:       angle_step = 18'sd326;
      6:       angle_step = 18'sd163;
      7:       angle_step = 18'sd81;
      8:       angle_step = 18'sd41;
      9:       angle_step = 18'sd20;
      10:      angle_step = 18'sd10;
      default: angle_step = 18'sd5;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Iterations
  // -------------------------------------------------------------------------

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iter
    logic signed [15:0] x_in;
    logic signed [15:0] y_in;
    logic               turn_up;
    logic [1:0]         quadrant_in;
    logic [SIDE_W-1:0]  side_in;
    logic               valid_in;

    logic signed [15:0] x_next;
    logic signed [15:0] y_next;

    logic signed [15:0] x_out;
    logic signed [15:0] y_out;
    logic [1:0]         quadrant_out;
    logic [SIDE_W-1:0]  side_out;
    logic               valid_out;

    if (i == 0) begin : g_start
      assign x_in        = X_START;
      assign y_in        = 16'sd0;
      assign turn_up     = 1'b1;
      assign quadrant_in = in_angle[15:14];
      assign side_in     = in_side;
      assign valid_in    = in_valid;
    end else begin : g_chain
      assign x_in        = g_iter[i-1].x_out;
      assign y_in        = g_iter[i-1].y_out;
      assign turn_up     = !g_iter[i-1].g_angle.z_out[17];
      assign quadrant_in = g_iter[i-1].quadrant_out;
      assign side_in     = g_iter[i-1].side_out;
      assign valid_in    = g_iter[i-1].valid_out;
    end

    // rotation step
    always_comb begin
      if (turn_up) begin
        x_next = x_in - (y_in >>> i);
        y_next = y_in + (x_in >>> i);
      end else begin
        x_next = x_in + (y_in >>> i);
        y_next = y_in - (x_in >>> i);
      end
    end

    // residual angle, not needed after the last iteration
    if (i < ITERATIONS - 1) begin : g_angle
      logic signed [17:0] z_in;
      logic signed [17:0] z_next;
      logic signed [17:0] z_out;

      if (i == 0) begin : g_start
        assign z_in = {4'b0000, in_angle[13:0]};
      end else begin : g_chain
        assign z_in = g_iter[i-1].g_angle.z_out;
      end

      assign z_next = turn_up ? z_in - angle_step(i) : z_in + angle_step(i);

      if (REGISTER_AFTER[i]) begin : g_register
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            z_out <= '0;
          end else begin
            z_out <= z_next;
          end
        end
      end else begin : g_through
        assign z_out = z_next;
      end
    end

    if (REGISTER_AFTER[i]) begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_out        <= '0;
          y_out        <= '0;
          quadrant_out <= '0;
          side_out     <= '0;
          valid_out    <= 1'b0;
        end else begin
          x_out        <= x_next;
          y_out        <= y_next;
          quadrant_out <= quadrant_in;
          side_out     <= side_in;
          valid_out    <= valid_in && !flush;
        end
      end
    end else begin : g_through
      assign x_out        = x_next;
      assign y_out        = y_next;
      assign quadrant_out = quadrant_in;
      assign side_out     = side_in;
      assign valid_out    = valid_in;
    end
  end

  // -------------------------------------------------------------------------
  // Limit and output stage
  // -------------------------------------------------------------------------

  logic signed [15:0] cos_full;
  logic signed [15:0] sin_full;
  logic signed [13:0] cos_limited;
  logic signed [13:0] sin_limited;

  assign cos_full = g_iter[ITERATIONS-1].x_out;
  assign sin_full = g_iter[ITERATIONS-1].y_out;

  always_comb begin
    if (cos_full > LIMIT) begin
      cos_limited = 14'sd8191;
    end else if (cos_full < -LIMIT) begin
      cos_limited = -14'sd8191;
    end else begin
      cos_limited = cos_full[13:0];
    end
  end

  always_comb begin
    if (sin_full > LIMIT) begin
      sin_limited = 14'sd8191;
    end else if (sin_full < -LIMIT) begin
      sin_limited = -14'sd8191;
    end else begin
      sin_limited = sin_full[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cos      <= '0;
      out_sin      <= '0;
      out_quadrant <= '0;
      out_side     <= '0;
      out_valid    <= 1'b0;
    end else begin
      out_cos      <= cos_limited;
      out_sin      <= sin_limited;
      out_quadrant <= g_iter[ITERATIONS-1].quadrant_out;
      out_side     <= g_iter[ITERATIONS-1].side_out;
      out_valid    <= g_iter[ITERATIONS-1].valid_out && !flush;
    end
  end

endmodule
