// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST control and status data
// registers. The controller, the instruction register and the BIST request
// are reset asynchronously by trst_n, so that they reset with tck stopped. The
// BIST request is a four-phase handshake with the core, whose acknowledge is
// synchronized here. Done is synchronized too, and the fail map is taken into
// a tck copy only once synchronized done is high, so the status register never
// sees the core's status while it changes. tap_tdo is launched on the rising
// edge of tck.
module iwb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // BIST, core clock domain
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_fail_map
);

  localparam logic [3:0]  INSTR_IDCODE      = 4'b0001;
  localparam logic [3:0]  INSTR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  INSTR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE      = 32'h0B0E_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  typedef enum logic [1:0] {
    SELECT_IDCODE,
    SELECT_BIST_CTRL,
    SELECT_BIST_STATUS,
    SELECT_BYPASS
  } tap_select_t;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  tap_select_t dr_select;
  logic        bist_req_q;
  logic        ack_tck;
  logic        bist_update;
  logic        done_tck;
  logic        status_done_q;
  logic [14:0] status_q;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: begin
        if (tap_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tap_tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR_SCAN: begin
        if (tap_tms) begin
          state_next = SELECT_IR_SCAN;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tap_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tap_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tap_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tap_tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tap_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tap_tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR_SCAN: begin
        if (tap_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tap_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tap_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tap_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tap_tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tap_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      default: begin
        if (tap_tms) begin
          state_next = SELECT_DR_SCAN;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= INSTR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // data registers, one shift register for all
  always_comb begin
    case (instruction_q)
      INSTR_IDCODE: begin
        dr_select = SELECT_IDCODE;
      end
      INSTR_BIST_CTRL: begin
        dr_select = SELECT_BIST_CTRL;
      end
      INSTR_BIST_STATUS: begin
        dr_select = SELECT_BIST_STATUS;
      end
      default: begin
        dr_select = SELECT_BYPASS;
      end
    endcase
  end

  // BIST status
  iwb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_tck)
  );

  // The core sets the last fail bit on the edge that sets done, so the fail
  // map is taken only on the first tck cycle of synchronized done, when it has
  // been still for at least a tck cycle. The copy then holds while done stays
  // high here, even if a new run clears the core's map in the meantime.
  always_ff @(posedge tck) begin
    if (!done_tck) begin
      status_done_q <= 1'b0;
      status_q      <= '0;
    end else if (!status_done_q) begin
      status_done_q <= 1'b1;
      status_q      <= {bist_fail_map, bist_fail};
    end
  end

  always_comb begin
    case (dr_select)
      SELECT_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tap_tdi, dr_shift_q[31:1]};
      end
      SELECT_BIST_CTRL: begin
        dr_capture = {31'd0, bist_req_q};
        dr_shifted = {dr_shift_q[31:1], tap_tdi};
      end
      SELECT_BIST_STATUS: begin
        dr_capture = {16'd0, status_q, status_done_q};
        dr_shifted = {dr_shift_q[31:16], tap_tdi, dr_shift_q[15:1]};
      end
      default: begin
        dr_capture = '0;
        dr_shifted = {dr_shift_q[31:1], tap_tdi};
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  assign tap_tdo = ((state_q == SHIFT_DR) && dr_shift_q[0]) || ((state_q == SHIFT_IR) && ir_shift_q[0]);

  // BIST request
  iwb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_ack),
    .q     (ack_tck)
  );

  assign bist_update = (state_q == UPDATE_DR) && (dr_select == SELECT_BIST_CTRL) && dr_shift_q[0];

  // A request is pending from its rise until the acknowledge has fallen again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req_q <= 1'b0;
    end else if (ack_tck) begin
      bist_req_q <= 1'b0;
    end else if (bist_update) begin
      bist_req_q <= 1'b1;
    end
  end

  assign bist_req = bist_req_q;

endmodule
