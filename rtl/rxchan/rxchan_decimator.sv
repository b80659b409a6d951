// =============================================================================
// rxchan_decimator.sv : polyphase decimate-by-four filter, per-slot sums
// =============================================================================

module rxchan_decimator #(
  parameter int TAPS  = rxfe_pkg::FILTER_TAPS,
  parameter int ACC_W = 30 + $clog2(TAPS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic [TAPS-1:0][15:0]    coefficient,

  input  logic signed [14:0]       in_i,
  input  logic signed [14:0]       in_q,
  input  logic                     in_valid,
  input  logic                     in_clear,
  input  logic                     in_first,
  input  logic [1:0]               in_phase,
  input  logic [2:0]               in_slot,

  output logic signed [ACC_W-1:0]  out_i,
  output logic signed [ACC_W-1:0]  out_q,
  output logic                     out_valid,
  output logic                     out_first,
  output logic [2:0]               out_slot
);

  localparam int GROUPS = (TAPS + 3) / 4;

  logic [4*GROUPS-1:0][15:0]            padded;

  logic [GROUPS-1:0][23:0]              low_i;
  logic [GROUPS-1:0][22:0]              high_i;
  logic [GROUPS-1:0][23:0]              low_q;
  logic [GROUPS-1:0][22:0]              high_q;

  logic                                 product_valid;
  logic                                 product_clear;
  logic                                 product_first;
  logic [1:0]                           product_phase;
  logic [2:0]                           product_slot;

  logic [7:0][GROUPS-1:0][ACC_W-1:0]    ring_i;
  logic [7:0][GROUPS-1:0][ACC_W-1:0]    ring_q;
  logic [GROUPS:0][ACC_W-1:0]           sum_i;
  logic [GROUPS:0][ACC_W-1:0]           sum_q;
  logic [GROUPS-1:0][ACC_W-1:0]         next_i;
  logic [GROUPS-1:0][ACC_W-1:0]         next_q;

  // -------------------------------------------------------------------------
  // Coefficients padded to whole groups of four
  // -------------------------------------------------------------------------

  for (genvar tap = 0; tap < 4 * GROUPS; tap++) begin : g_pad
    if (tap < TAPS) begin : g_used
      assign padded[tap] = coefficient[tap];
    end else begin : g_zero
      assign padded[tap] = 16'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Partial products
  // -------------------------------------------------------------------------

  // A sample at phase r feeds taps 4j + (4 - r) mod 4, one per group j.
  for (genvar group = 0; group < GROUPS; group++) begin : g_product
    logic signed [15:0] tap_value;

    always_comb begin
      case (in_phase)
        2'd0:    tap_value = padded[4*group];
        2'd1:    tap_value = padded[4*group+3];
        2'd2:    tap_value = padded[4*group+2];
        default: tap_value = padded[4*group+1];
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_i[group]  <= '0;
        high_i[group] <= '0;
        low_q[group]  <= '0;
        high_q[group] <= '0;
      end else begin
        low_i[group]  <= 24'(in_i * signed'({1'b0, tap_value[7:0]}));
        high_i[group] <= 23'(in_i * signed'(tap_value[15:8]));
        low_q[group]  <= 24'(in_q * signed'({1'b0, tap_value[7:0]}));
        high_q[group] <= 23'(in_q * signed'(tap_value[15:8]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_clear <= 1'b0;
      product_first <= 1'b0;
      product_phase <= 2'd0;
      product_slot  <= 3'd0;
    end else begin
      product_valid <= in_valid && !flush;
      product_clear <= in_clear;
      product_first <= in_first;
      product_phase <= in_phase;
      product_slot  <= in_slot;
    end
  end

  // -------------------------------------------------------------------------
  // Partial sums
  // -------------------------------------------------------------------------

  // Group j at the ring head holds the sum of window a+1+j, where a is the
  // window that the slot's last phase 0 sample closed. Phase 0 closes group 0
  // and moves the others down by one.
  for (genvar group = 0; group < GROUPS; group++) begin : g_sum
    logic signed [ACC_W-1:0] base_i;
    logic signed [ACC_W-1:0] base_q;

    assign base_i = product_clear ? '0 : ring_i[7][group];
    assign base_q = product_clear ? '0 : ring_q[7][group];

    assign sum_i[group] = base_i + (ACC_W'(signed'(high_i[group])) <<< 8) + ACC_W'(signed'(low_i[group]));
    assign sum_q[group] = base_q + (ACC_W'(signed'(high_q[group])) <<< 8) + ACC_W'(signed'(low_q[group]));

    assign next_i[group] = (product_phase == 2'd0) ? sum_i[group+1] : sum_i[group];
    assign next_q[group] = (product_phase == 2'd0) ? sum_q[group+1] : sum_q[group];
  end

  assign sum_i[GROUPS] = '0;
  assign sum_q[GROUPS] = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_i <= '0;
      ring_q <= '0;
    end else begin
      ring_i <= {ring_i[6:0], next_i};
      ring_q <= {ring_q[6:0], next_q};
    end
  end

  // -------------------------------------------------------------------------
  // Window output
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i     <= '0;
      out_q     <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_slot  <= 3'd0;
    end else begin
      out_i     <= sum_i[0];
      out_q     <= sum_q[0];
      out_valid <= product_valid && (product_phase == 2'd0) && !flush;
      out_first <= product_first;
      out_slot  <= product_slot;
    end
  end

endmodule
