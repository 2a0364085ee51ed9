module hpce_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        scan_mode,
  output logic        bist_request,
  input  logic        bist_taken,
  input  logic        bist_busy,
  input  logic        bist_pass,
  input  logic        bist_fail,
  input  logic [35:0] bist_held_result
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1001;
  // IDCODE: version, part number 0x4850, manufacturer field 0 (set at chip integration), 1. The
  // version comes from revision cells, so that a metal-only change can set it.
  localparam logic [3:0] VERSION = 4'd3;
  localparam logic [15:0] PART_NUMBER = 16'h4850;
  localparam logic [10:0] MANUFACTURER = 11'd0;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  logic [3:0]  version;
  logic [31:0] idcode;

  hpce_revision #(
    .VERSION (VERSION)
  ) u_revision (
    .version (version)
  );

  assign idcode = {version, PART_NUMBER, MANUFACTURER, 1'b1};

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [39:0] dr_shift;
  logic        select_idcode;
  logic        select_bist;
  logic        select_scan_mode;
  logic        busy_seen;
  logic        pass_seen;
  logic        fail_seen;
  logic        taken_seen;
  logic        request_pending;
  logic        done_view;
  logic        pass_view;
  logic        fail_view;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // codes other than these three select the bypass register
  assign select_idcode = ir == IR_IDCODE;
  assign select_bist = ir == IR_BIST;
  assign select_scan_mode = ir == IR_SCAN_MODE;

  // Busy, pass and fail cross through synchronizers. Pass and fail never change together, so a
  // capture sees the outcome before or after a change, and the fail bits hold still while fail is
  // seen.
  hpce_sync u_sync_bist_busy (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_seen)
  );

  hpce_sync u_sync_bist_pass (
    .clk (tck),
    .d   (bist_pass),
    .q   (pass_seen)
  );

  hpce_sync u_sync_bist_fail (
    .clk (tck),
    .d   (bist_fail),
    .q   (fail_seen)
  );

  hpce_sync u_sync_bist_taken (
    .clk (tck),
    .d   (bist_taken),
    .q   (taken_seen)
  );

  // A request hides the last outcome until the core has taken it. The controller clears the outcome
  // at the edge that takes the request, and the pending flag falls one tck edge after the taken flag
  // is seen, so pass and fail have crossed by then, however long tck was stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_pending <= 1'b0;
    end else if (state == UPDATE_DR && select_bist && dr_shift[0] && !bist_request) begin
      request_pending <= 1'b1;
    end else if (taken_seen) begin
      request_pending <= 1'b0;
    end
  end

  assign pass_view = pass_seen & ~request_pending;
  assign fail_view = fail_seen & ~request_pending;
  assign done_view = pass_view | fail_view;

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= {8'd0, idcode};
      end else if (select_bist) begin
        dr_shift <= {bist_held_result & {36{fail_view}}, 1'b0, pass_view, done_view, busy_seen};
      end else if (select_scan_mode) begin
        dr_shift <= {39'd0, scan_mode};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {8'd0, tdi, dr_shift[31:1]};
      end else if (select_bist) begin
        dr_shift <= {tdi, dr_shift[39:1]};
      end else begin
        dr_shift <= {39'd0, tdi};
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_bist) begin
        bist_request <= dr_shift[0];
      end
      if (select_scan_mode) begin
        scan_mode <= dr_shift[0];
      end
    end
  end

  // tdo changes on the falling edge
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
