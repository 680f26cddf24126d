// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST control and status registers
//
// All data registers share one 32-bit shift register. The MBIST status comes
// from clk registers: its Gray-coded state passes through synchronizers and is
// decoded into done, running and cleared here, and the fail bits and length are
// captured only while the synchronized state is done, because the sequencer
// holds them stable for as long as it is. The request falls when done arrives
// and is cleared by either domain's reset.
module sdd_tap
  import sdd_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_request,
  input  logic [2:0]  status_state,
  input  logic [11:0] status_fail,
  input  logic [16:0] status_length
);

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
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // status from clk
  //
  // The copies are cleared by the clk domain's reset as well, because the
  // status must read zero in the first Capture-DR after rst_n rises, before a
  // synchronizer could pass the cleared status. Their inputs are already zero
  // when that reset is released, so the release does not disturb them.
  logic       status_clear_n;
  logic [2:0] state_sync;
  logic       done_sync;
  logic       running_sync;
  logic       cleared_sync;
  logic       done_seen;
  logic       done_rise;

  assign status_clear_n = rst_n && status_rst_n;

  for (genvar i = 0; i < 3; i++) begin : g_state_sync
    sdd_sync u_sync (
      .clk(tck),
      .rst_n(status_clear_n),
      .d(status_state[i]),
      .q(state_sync[i])
    );
  end

  always_comb begin
    case (state_sync)
      MBIST_STATUS_RUNNING: {done_sync, running_sync, cleared_sync} = 3'b010;
      MBIST_STATUS_RERUN: {done_sync, running_sync, cleared_sync} = 3'b011;
      MBIST_STATUS_DONE: {done_sync, running_sync, cleared_sync} = 3'b101;
      MBIST_STATUS_ABORTED: {done_sync, running_sync, cleared_sync} = 3'b001;
      default: {done_sync, running_sync, cleared_sync} = 3'b000;
    endcase
  end

  always_ff @(posedge tck or negedge status_clear_n) begin
    if (!status_clear_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign done_rise = done_sync && !done_seen;

  // instruction register
  logic [3:0] ir;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // version field in metal
  logic [3:0] revision;

  sdd_revision u_revision (
    .revision(revision)
  );

  // data registers
  logic        select_long;
  logic [31:0] dr_shift;
  logic [31:0] status_word;

  assign select_long = (ir == IR_IDCODE) || (ir == IR_MBIST_STATUS);
  assign status_word = {done_sync, running_sync, cleared_sync,
                        status_fail & {12{done_sync}}, status_length & {17{done_sync}}};

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (ir)
            IR_IDCODE: dr_shift <= {revision, IDCODE_PART};
            IR_MBIST_STATUS: dr_shift <= status_word;
            IR_MBIST_CTRL: dr_shift <= {31'd0, mbist_request};
            default: dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          if (select_long) begin
            dr_shift <= {tdi, dr_shift[31:1]};
          end else begin
            dr_shift[0] <= tdi;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MBIST request
  //
  // The request falls at the first sight of done, so that the next write of 1
  // is a new rise. A done that is already set when 1 is written belongs to the
  // last run and must not cancel the new request, hence the edge. The clk
  // domain's reset clears it too, so that after a reset that cut a run the
  // request is 0 on both sides and the next write of 1 is a rise.
  always_ff @(posedge tck or negedge status_clear_n) begin
    if (!status_clear_n) begin
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_request <= 1'b0;
    end else if (mbist_request && done_rise) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_request <= dr_shift[0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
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
