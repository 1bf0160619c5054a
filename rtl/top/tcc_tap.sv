// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST instructions.
module tcc_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // MBIST
  output logic         bist_mode,
  output logic         bist_toggle,
  input  logic         bist_done,       // clk_core
  input  logic [401:0] bist_results     // clk_core, still while bist_done is high
);

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // INSTRUCTIONS
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h17CC_0001;

  // CONTROLLER
  // Kept binary: Yosys would otherwise recode it one-hot into 16 flops, all
  // with the asynchronous reset and so all off the chains.
  (* fsm_encoding = "none" *)
  logic [3:0] state_q;
  logic [3:0] state;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state = tms ? UPDATE_IR : SHIFT_IR;
      default:          state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0101;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Updated on the falling edge in Update-IR and Test-Logic-Reset, as the
  // standard has it, so the new instruction holds from the middle of the state
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. TDI enters at the top bit
  // of the selected register, so each instruction sees its own length.
  logic         select_idcode;
  logic         select_ctrl;
  logic         select_status;
  logic         done_sync;
  logic [402:0] capture;
  logic [402:0] shifted;
  logic [402:0] dr_q;
  logic         mode_q;
  logic         toggle_q;

  assign select_idcode = instruction_q == IDCODE;
  assign select_ctrl   = instruction_q == MBIST_CTRL;
  assign select_status = instruction_q == MBIST_STATUS;

  tcc_sync u_sync_done (
    .clk      (tck),
    .rst_n    (1'b1),
    .async_in (bist_done),
    .sync_out (done_sync)
  );

  always_comb begin
    capture = '0;
    if (select_status) begin
      capture = {bist_results, done_sync};
    end else if (select_idcode) begin
      capture[31:0] = IDCODE_VALUE;
    end else if (select_ctrl) begin
      capture[0] = mode_q;
    end
  end

  always_comb begin
    shifted = {tdi, dr_q[402:1]};
    if (select_idcode) begin
      shifted[31] = tdi;
    end
    if (select_ctrl) begin
      shifted[1] = tdi;
    end
    if (!select_idcode && !select_ctrl && !select_status) begin
      shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_q <= capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= shifted;
    end
  end

  // MBIST CONTROL
  // Both update on the falling edge in Update-DR of MBIST_CTRL. MODE is reset
  // by trst_n without tck, so the block comes up with MBIST off. The start
  // toggle has a synchronous reset only, in Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_ctrl) begin
      mode_q <= dr_q[0];
    end
  end

  always_ff @(negedge tck) begin
    if (state_q == TEST_LOGIC_RESET) begin
      toggle_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_ctrl && dr_q[0] && dr_q[1]) begin
      toggle_q <= !toggle_q;
    end
  end

  assign bist_mode   = mode_q;
  assign bist_toggle = toggle_q;

  // TDO
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck) begin
    tdo_q <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
  end

  // trst_n turns the driver off without tck
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en_q <= 1'b0;
    end else begin
      tdo_en_q <= (state_q == SHIFT_IR) | (state_q == SHIFT_DR);
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
