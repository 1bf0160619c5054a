// TAP CONTROLLER MODEL
typedef enum logic [3:0] {
  TAP_RESET,
  TAP_IDLE,
  TAP_SELECT_DR,
  TAP_CAPTURE_DR,
  TAP_SHIFT_DR,
  TAP_EXIT1_DR,
  TAP_PAUSE_DR,
  TAP_EXIT2_DR,
  TAP_UPDATE_DR,
  TAP_SELECT_IR,
  TAP_CAPTURE_IR,
  TAP_SHIFT_IR,
  TAP_EXIT1_IR,
  TAP_PAUSE_IR,
  TAP_EXIT2_IR,
  TAP_UPDATE_IR
} tap_state_t;

function automatic tap_state_t tap_next(tap_state_t state, bit tms);
  case (state)
    TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
    TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
    TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
    TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
    TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
    TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
    TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
    TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
    TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
  endcase
endfunction

tap_state_t tap_state;
bit         tap_known;                        // trst_n high since the last falling edge

// tap_tdo_en follows the state held during the low half of tck
always @(posedge tck or negedge trst_n) begin
  if (!trst_n) begin
    tap_state <= TAP_RESET;
  end else begin
    if (tap_known && tap_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
      fail($sformatf("TAP: tap_tdo_en is %b in state %s", tap_tdo_en, tap_state.name()));
    tap_state <= tap_next(tap_state, tap_tms);
  end
end

always @(negedge tck)
  tap_known <= trst_n === 1'b1;

// STEPS
longint tap_fall_cycle;                       // core cycle of the last falling edge a step waited for
real    tap_fall_ns;                          // its time, and that of the core edge before it
real    tap_fall_edge_ns;

