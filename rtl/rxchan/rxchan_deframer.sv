// =============================================================================
// rxchan_deframer.sv : slot counter, sync check, start and stop
// =============================================================================

module rxchan_deframer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] adc_data,
  input  logic        adc_sync,

  input  logic        start_strobe,
  input  logic        stop_strobe,
  input  logic        clear_strobe,

  output logic [11:0] sample_data,
  output logic        sample_valid,
  output logic        sample_clear,
  output logic        sample_first,
  output logic [1:0]  sample_phase,
  output logic [2:0]  sample_slot,
  output logic        flush,

  output logic        sts_sync_err,
  output logic        sts_slot0
);

  logic [11:0] data_in;
  logic        sync_in;

  logic [2:0]  expected_slot;
  logic        locked;
  logic        running;
  logic        restart_period;
  logic [1:0]  period_phase;
  logic        pending_start;
  logic        pending_stop;

  logic [2:0]  slot_label;
  logic        period_start;
  logic        realign;
  logic        start_now;
  logic        stop_now;
  logic        restart;
  logic        running_next;
  logic [1:0]  phase_next;

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= '0;
      sync_in <= 1'b0;
    end else begin
      data_in <= adc_data;
      sync_in <= adc_sync;
    end
  end

  // -------------------------------------------------------------------------
  // Slot label and realignment
  // -------------------------------------------------------------------------

  assign realign      = sync_in && (expected_slot != 3'd0);
  assign slot_label   = sync_in ? 3'd0 : expected_slot;
  assign period_start = (slot_label == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_slot <= 3'd0;
      locked        <= 1'b0;
    end else begin
      expected_slot <= slot_label + 3'd1;
      if (sync_in) begin
        locked <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Start and stop
  // -------------------------------------------------------------------------

  // The newest command wins when START and STOP land in one period.
  assign start_now = start_strobe || (pending_start && !stop_strobe);
  assign stop_now  = stop_strobe || (pending_stop && !start_strobe);
  assign restart   = period_start && start_now;

  // A realignment moves the slots against the per-slot state rings, so the
  // partition stops producing results until the next START clears them.
  always_comb begin
    running_next = running;
    if (restart) begin
      running_next = 1'b1;
    end else if (period_start && (stop_now || realign)) begin
      running_next = 1'b0;
    end
  end

  always_comb begin
    phase_next = period_phase;
    if (restart) begin
      phase_next = 2'd0;
    end else if (period_start) begin
      phase_next = period_phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_start  <= 1'b0;
      pending_stop   <= 1'b0;
      running        <= 1'b0;
      restart_period <= 1'b0;
      period_phase   <= 2'd0;
    end else begin
      pending_start <= start_now && !period_start;
      pending_stop  <= stop_now && !period_start;
      running       <= running_next;
      period_phase  <= phase_next;
      if (period_start) begin
        restart_period <= restart;
      end
    end
  end

  assign flush = restart;

  // -------------------------------------------------------------------------
  // Tagged sample
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data  <= '0;
      sample_valid <= 1'b0;
      sample_clear <= 1'b0;
      sample_first <= 1'b0;
      sample_phase <= 2'd0;
      sample_slot  <= 3'd0;
    end else begin
      sample_data  <= data_in;
      sample_valid <= running_next;
      sample_clear <= period_start ? restart : restart_period;
      sample_first <= restart;
      sample_phase <= phase_next;
      sample_slot  <= slot_label;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_slot0    <= 1'b0;
      sts_sync_err <= 1'b0;
    end else begin
      sts_slot0 <= period_start;
      if (locked && realign) begin
        sts_sync_err <= 1'b1;
      end else if (clear_strobe) begin
        sts_sync_err <= 1'b0;
      end
    end
  end

endmodule
