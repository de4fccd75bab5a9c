// IEEE 1149.1 test access port with mode, BIST start and BIST status registers.
module hse_tap #(
  parameter int LANES = 8
) (
  input  logic                                     tck,
  input  logic                                     trst_n,
  input  logic                                     tms,
  input  logic                                     tdi,
  output logic                                     tdo,
  output logic [1:0]                               mode,
  output logic                                     bist_start,
  input  logic [LANES*hse_pkg::BIST_LANE_BITS-1:0] bist_status
);

  localparam int STATUS_BITS = LANES * hse_pkg::BIST_LANE_BITS;
  localparam int DR_BITS = (STATUS_BITS > 32) ? STATUS_BITS : 32;
  localparam logic [31:0] IDCODE_VALUE = 32'h14B5_3001;

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MODE = 4'b0100;
  localparam logic [3:0] IR_BIST_START = 4'b0101;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_shifted;

  // CONTROLLER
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

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The update stages change on the falling edge of tck, in Test-Logic-Reset and in the Update states.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. Shorter registers take tdi at their own top bit,
  // and the bits above it are left unused.
  always_comb begin
    dr_shifted = dr_shift >> 1;
    case (ir)
      IR_IDCODE:      dr_shifted[31] = tdi;
      IR_MODE:        dr_shifted[1] = tdi;
      IR_BIST_STATUS: dr_shifted[STATUS_BITS-1] = tdi;
      default:        dr_shifted[0] = tdi;
    endcase
  end

  // BIST_STATUS is captured from clk-domain registers without synchronizing. It must be read after done is set.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift[31:0] <= IDCODE_VALUE;
        IR_MODE:        dr_shift[1:0] <= mode;
        IR_BIST_START:  dr_shift[0] <= bist_start;
        IR_BIST_STATUS: dr_shift[STATUS_BITS-1:0] <= bist_status;
        default:        dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MODE AND BIST START
  // A write of the reserved mode code 11 leaves the mode unchanged.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mode <= hse_pkg::MODE_FUNC;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mode <= hse_pkg::MODE_FUNC;
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_MODE && dr_shift[1:0] != 2'b11) begin
        mode <= dr_shift[1:0];
      end
      if (ir == IR_BIST_START) begin
        bist_start <= dr_shift[0];
      end
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
