// =============================================================================
// rxfe_jtag_tap.sv : IEEE 1149.1 TAP with BIST and status registers
// =============================================================================

module rxfe_jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_request,
  output logic        invert,
  output logic        snapshot_request,
  input  logic [63:0] status_snapshot,
  input  logic [17:0] mbist_status_snapshot
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_STATUS       = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE    = 32'h10FE_0001;

  // ===========================================================================
  // State machine
  // ===========================================================================

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ===========================================================================
  // Instruction register
  // ===========================================================================

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Unlisted codes select BYPASS
  logic select_idcode;
  logic select_mbist_ctrl;
  logic select_mbist_status;
  logic select_status;

  assign select_idcode       = (instruction == IR_IDCODE);
  assign select_mbist_ctrl   = (instruction == IR_MBIST_CTRL);
  assign select_mbist_status = (instruction == IR_MBIST_STATUS);
  assign select_status       = (instruction == IR_STATUS);

  // ===========================================================================
  // Data registers
  // ===========================================================================

  logic [63:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= {32'd0, IDCODE_VALUE};
      end else if (select_mbist_ctrl) begin
        dr_shift <= {62'd0, invert, 1'b0};
      end else if (select_mbist_status) begin
        dr_shift <= {46'd0, mbist_status_snapshot};
      end else if (select_status) begin
        dr_shift <= status_snapshot;
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift[31:0] <= {tdi, dr_shift[31:1]};
      end else if (select_mbist_ctrl) begin
        dr_shift[1:0] <= {tdi, dr_shift[1]};
      end else if (select_mbist_status) begin
        dr_shift[17:0] <= {tdi, dr_shift[17:1]};
      end else if (select_status) begin
        dr_shift <= {tdi, dr_shift[63:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // MBIST_CTRL update
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      invert        <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_request <= (state == UPDATE_DR) && select_mbist_ctrl && dr_shift[0];
      if ((state == UPDATE_DR) && select_mbist_ctrl) begin
        invert <= dr_shift[1];
      end
    end
  end

  // Status snapshot request at Update-IR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= (state == UPDATE_IR) && ((ir_shift == IR_MBIST_STATUS) || (ir_shift == IR_STATUS));
    end
  end

  // ===========================================================================
  // TDO on the falling edge
  // ===========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
