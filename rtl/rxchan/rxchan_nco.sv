// =============================================================================
// rxchan_nco.sv : per-slot phase accumulators and sine-cosine source
// =============================================================================

module rxchan_nco (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic [7:0][23:0]    freq_word,

  input  logic [11:0]         in_data,
  input  logic                in_valid,
  input  logic                in_clear,
  input  logic                in_first,
  input  logic [1:0]          in_phase,
  input  logic [2:0]          in_slot,

  output logic [11:0]         out_data,
  output logic                out_valid,
  output logic                out_clear,
  output logic                out_first,
  output logic [1:0]          out_phase,
  output logic [2:0]          out_slot,
  output logic [1:0]          out_quadrant,
  output logic signed [13:0]  out_cos,
  output logic signed [13:0]  out_sin
);

  localparam int SIDE_W = 19;

  logic [7:0][23:0]   phase_ring;
  logic [23:0]        phase_now;
  logic [15:0]        angle;
  logic [SIDE_W-1:0]  side;
  logic               angle_valid;
  logic [SIDE_W-1:0]  side_out;

  // -------------------------------------------------------------------------
  // Phase ring
  // -------------------------------------------------------------------------

  // Each slot's accumulator comes round to the head once every eight cycles,
  // in step with that slot's next sample.
  assign phase_now = in_clear ? 24'd0 : phase_ring[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ring <= '0;
    end else begin
      phase_ring <= {phase_ring[6:0], phase_now + freq_word[in_slot]};
    end
  end

  // -------------------------------------------------------------------------
  // Angle register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle       <= '0;
      side        <= '0;
      angle_valid <= 1'b0;
    end else begin
      angle       <= phase_now[23:8];
      side        <= {in_data, in_clear, in_first, in_phase, in_slot};
      angle_valid <= in_valid && !flush;
    end
  end

  // -------------------------------------------------------------------------
  // CORDIC
  // -------------------------------------------------------------------------

  rxchan_cordic #(
    .SIDE_W (SIDE_W)
  ) u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .in_valid     (angle_valid),
    .in_angle     (angle),
    .in_side      (side),
    .out_valid    (out_valid),
    .out_quadrant (out_quadrant),
    .out_cos      (out_cos),
    .out_sin      (out_sin),
    .out_side     (side_out)
  );

  assign out_data  = side_out[18:7];
  assign out_clear = side_out[6];
  assign out_first = side_out[5];
  assign out_phase = side_out[4:3];
  assign out_slot  = side_out[2:0];

endmodule
