// =============================================================================
// rxfe_mbist.sv : March C- controller, two banks at a time
// =============================================================================

module rxfe_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_invert,
  input  logic        drain_idle,
  output logic        busy,
  output logic        acq_stop,
  output logic [17:0] run_status,
  output logic        bist_active,
  output logic [2:0]  bist_pair,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic        bist_pattern,
  output logic        bist_invert,
  output logic        bist_clear,
  input  logic [15:0] bist_fail,
  output logic        datapath_restart
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    CLEAR,
    MARCH,
    TAIL
  } state_t;

  // Results already inside a partition when STOP lands still reach the
  // queues, so the drain is only trusted after this many cycles.
  localparam logic [7:0] SETTLE_CYCLES = 8'd128;

  // A read issued in cycle c passes the collar's own control register and is
  // compared in cycle c + 4, so the banks stay on their BIST port until then.
  localparam logic [7:0] TAIL_CYCLES = 8'd5;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [7:0] wait_count;
  logic [2:0] element;
  logic       phase;
  logic [7:0] step;
  logic [2:0] pair;
  logic       done;

  // ===========================================================================
  // March C- element decode
  // ===========================================================================

  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  logic two_ops;
  logic descending;
  logic op_read;
  logic op_write;
  logic op_pattern;
  logic element_end;
  logic march_end;

  assign two_ops     = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending  = (element >= 3'd3);
  assign op_read     = (element != 3'd0) && !phase;
  assign op_write    = (element == 3'd0) || phase;
  assign op_pattern  = two_ops && (phase ^ !element[0]);
  assign element_end = (step == 8'hFF) && (!two_ops || phase);
  assign march_end   = element_end && (element == LAST_ELEMENT) && (pair == 3'd7);

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      phase      <= 1'b0;
      step       <= '0;
      pair       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == SETTLE_CYCLES - 1'b1) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_idle) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state     <= MARCH;
          element   <= '0;
          phase     <= 1'b0;
          step      <= '0;
          pair      <= '0;
        end

        MARCH: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            step  <= step + 1'b1;
          end
          if (element_end) begin
            element <= (element == LAST_ELEMENT) ? 3'd0 : element + 1'b1;
          end
          if (element_end && (element == LAST_ELEMENT)) begin
            pair <= pair + 1'b1;
          end
          if (march_end) begin
            state      <= TAIL;
            wait_count <= '0;
          end
        end

        TAIL: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == TAIL_CYCLES - 1'b1) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Bank port outputs
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active      <= 1'b0;
      bist_pair        <= '0;
      bist_write       <= 1'b0;
      bist_read        <= 1'b0;
      bist_address     <= '0;
      bist_pattern     <= 1'b0;
      bist_clear       <= 1'b0;
      datapath_restart <= 1'b0;
    end else begin
      bist_active      <= (state == CLEAR) || (state == MARCH) || ((state == TAIL) && (wait_count != TAIL_CYCLES - 1'b1));
      bist_pair        <= pair;
      bist_write       <= (state == MARCH) && op_write;
      bist_read        <= (state == MARCH) && op_read;
      bist_address     <= descending ? ~step : step;
      bist_pattern     <= op_pattern;
      bist_clear       <= (state == CLEAR);
      datapath_restart <= (state == TAIL) && (wait_count == TAIL_CYCLES - 1'b1);
    end
  end

  // ===========================================================================
  // Run status
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      acq_stop    <= 1'b0;
      bist_invert <= 1'b0;
    end else begin
      acq_stop <= (state == IDLE) && start;
      if ((state == IDLE) && start) begin
        busy        <= 1'b1;
        done        <= 1'b0;
        bist_invert <= start_invert;
      end else if ((state == TAIL) && (wait_count == TAIL_CYCLES - 1'b1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign run_status = {bist_fail, done, busy};

endmodule
