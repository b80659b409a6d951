// =============================================================================
// rxfe_status.sv : sticky flags and counters of STATUS
// =============================================================================

module rxfe_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        bad_packet,
  input  logic        map_reject,
  input  logic        cfg_busy,
  input  logic        bad_addr,
  input  logic [3:0]  sts_sync_err,
  input  logic        sync_skew,
  input  logic        frame_dropped,
  input  logic [15:0] output_lag,
  input  logic        acq_enable,
  output logic [63:0] status
);

  logic       sync_skew_flag;
  logic       map_reject_flag;
  logic       cfg_busy_flag;
  logic       bad_addr_flag;
  logic [7:0] bad_packets;
  logic [7:0] overruns;

  // Sticky flags. An event in the cycle of a clear is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_skew_flag  <= 1'b0;
      map_reject_flag <= 1'b0;
      cfg_busy_flag   <= 1'b0;
      bad_addr_flag   <= 1'b0;
    end else begin
      sync_skew_flag  <= sync_skew || (sync_skew_flag && !clear);
      map_reject_flag <= map_reject || (map_reject_flag && !clear);
      cfg_busy_flag   <= cfg_busy || (cfg_busy_flag && !clear);
      bad_addr_flag   <= bad_addr || (bad_addr_flag && !clear);
    end
  end

  // Saturating counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_packets <= '0;
      overruns    <= '0;
    end else begin
      bad_packets <= saturating_count(clear ? 8'd0 : bad_packets, bad_packet);
      overruns    <= saturating_count(clear ? 8'd0 : overruns, frame_dropped);
    end
  end

  // SYNC_ERR is the partitions' own sticky flag, cleared by their command
  assign status = {23'd0, acq_enable, output_lag, overruns, bad_packets, bad_addr_flag, cfg_busy_flag, map_reject_flag, sync_skew_flag, sts_sync_err};

  function automatic logic [7:0] saturating_count(input logic [7:0] count, input logic increment);
    return (increment && (count != 8'hFF)) ? count + 8'd1 : count;
  endfunction

endmodule
