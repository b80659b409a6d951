// =============================================================================
// rxfe_crossbar.sv : bank arbiters and registered write lanes
// =============================================================================

module rxfe_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][3:0]  head_bank,
  input  logic [3:0][31:0] head_data,
  input  logic [3:0][7:0]  head_word,
  input  logic [3:0]       head_half,
  input  logic [3:0]       head_record,
  input  logic [3:0]       head_last,
  output logic [3:0]       lane_granted,
  output logic [3:0][31:0] lane_data,
  output logic [3:0][7:0]  lane_word,
  output logic [3:0]       lane_half,
  output logic [15:0]      bank_write,
  output logic [15:0][1:0] bank_lane,
  output logic [3:0]       last_granted,
  output logic [3:0]       last_granted_record,
  output logic [3:0]       last_written,
  output logic [3:0]       last_written_record
);

  // ===========================================================================
  // Bank arbiters
  // ===========================================================================

  logic [15:0][3:0] bank_grant;

  for (genvar b = 0; b < 16; b++) begin : gen_arbiter
    rxfe_bank_arbiter #(
      .BANK (4'(b))
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .lane_valid  (head_valid),
      .lane_bank   (head_bank),
      .grant       (bank_grant[b]),
      .write_valid (bank_write[b]),
      .write_lane  (bank_lane[b])
    );
  end

  // a lane names one bank, so at most one arbiter grants it
  always_comb begin
    lane_granted = 4'd0;
    for (int b = 0; b < 16; b++) begin
      lane_granted = lane_granted | bank_grant[b];
    end
  end

  // ===========================================================================
  // Write lanes
  // ===========================================================================

  // A granted head is popped in the grant cycle and held here. The collar
  // of the granted bank registers it in the next cycle and writes it in the
  // cycle after. The last-sample flag follows the same two steps, so a frame
  // completes on the write that lands.
  for (genvar p = 0; p < 4; p++) begin : gen_lane

    logic lane_clk;

    clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_granted[p]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_data[p]           <= 32'd0;
        lane_word[p]           <= 8'd0;
        lane_half[p]           <= 1'b0;
        last_granted_record[p] <= 1'b0;
      end else begin
        lane_data[p]           <= head_data[p];
        lane_word[p]           <= head_word[p];
        lane_half[p]           <= head_half[p];
        last_granted_record[p] <= head_record[p];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_granted[p]        <= 1'b0;
        last_written[p]        <= 1'b0;
        last_written_record[p] <= 1'b0;
      end else begin
        last_granted[p]        <= lane_granted[p] && head_last[p];
        last_written[p]        <= last_granted[p];
        last_written_record[p] <= last_granted_record[p];
      end
    end

  end

endmodule
