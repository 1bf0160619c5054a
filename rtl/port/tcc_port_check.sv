// Rule checks and update decision of one descriptor against one candidate state word.
module tcc_port_check
  import tcc_pkg::*;
  import tcc_port_pkg::*;
(
  input  conn_state_t state,
  input  descriptor_t desc,
  input  desc_terms_t terms,
  input  logic [2:0]  direction,   // copies of desc.direction: mine, other, flags
  output logic [15:0] rules,
  output update_t     update
);

  side_state_t mine;
  side_state_t other;

  logic        syn;
  logic        fin;
  logic        rst;
  logic        ackf;
  logic        from_opener;

  logic        st_closed;
  logic        st_syn_sent;
  logic        st_syn_rcvd;
  logic        est;
  logic        sent_syn_mine;
  logic        sent_syn_other;
  logic        ack_seen_mine;
  logic        fin_seen_mine;
  logic        session_open;

  logic [3:0]  scale;
  logic [29:0] receive_window;
  logic [31:0] window_offset;
  logic [31:0] last_offset;
  logic        in_window;
  logic        check_window;

  logic [31:0] ack_diff;
  logic        ack_advances;
  logic [31:0] seq_minus_nxt;
  logic        seq_behind;
  logic [31:0] nxt_minus_end;
  logic        end_ahead;
  logic [31:0] other_nxt_minus_ack;
  logic        ack_beyond_sent;
  logic        ack_is_other_nxt;
  logic [31:0] hack_minus_other_nxt;
  logic        hack_behind_other;
  logic        seq_is_nxt;

  logic        retx;
  logic        dup_candidate;
  logic        syn_retx;
  logic        rst_ok;
  logic        accept;
  logic        connect;
  logic        answer;
  logic        normal;
  logic        hack_moves;
  logic [3:0]  st_normal;

  always_comb begin
    // SIDES AND FLAGS
    mine = direction[0] ? state.side1 : state.side0;
    other = direction[1] ? state.side0 : state.side1;
    syn = desc.flags.syn;
    fin = desc.flags.fin;
    rst = desc.flags.rst;
    ackf = desc.flags.ack;
    from_opener = !direction[2];

    // OBSERVER STATE
    st_closed = state.st == CLOSED;
    st_syn_sent = state.st == SYN_SENT;
    st_syn_rcvd = state.st == SYN_RCVD;
    est = state.st >= ESTABLISHED;
    sent_syn_mine = direction[2] ? state.st >= SYN_RCVD : state.st >= SYN_SENT;
    sent_syn_other = direction[2] ? state.st >= SYN_SENT : state.st >= SYN_RCVD;
    ack_seen_mine = direction[2] ? state.st >= SYN_RCVD : state.st >= ESTABLISHED;
    fin_seen_mine = (state.st == CLOSING) || (state.st == (direction[2] ? FIN_1 : FIN_0));
    session_open = est || (st_syn_rcvd && from_opener);

    // RECEIVE WINDOW
    // Side 1's window from its SYN-ACK is never scaled, so side 0's data is
    // held to it unscaled until side 1 sends without SYN.
    scale = (!state.wsok || (from_opener && state.wsyn)) ? 4'd0
          : (other.wsc == 4'd15) ? 4'd14
          : other.wsc;
    receive_window = {14'd0, other.wnd} << scale;
    // A segment is in the window when its first or its last sequence number
    // is. seq_end + ~hack is seq_end - 1 - hack in one adder.
    window_offset = desc.seq - other.hack;
    last_offset = terms.seq_end + ~other.hack;
    in_window = (window_offset < {2'b00, receive_window}) || (last_offset < {2'b00, receive_window});
    check_window = !syn && !rst && session_open;

    // SEQUENCE AND ACK COMPARES
    ack_diff = mine.hack - desc.ack;
    ack_advances = ack_diff[31];
    seq_minus_nxt = desc.seq - mine.nxt;
    seq_behind = seq_minus_nxt[31];
    nxt_minus_end = mine.nxt - terms.seq_end;
    end_ahead = nxt_minus_end[31];
    other_nxt_minus_ack = other.nxt - desc.ack;
    ack_beyond_sent = other_nxt_minus_ack[31];
    ack_is_other_nxt = desc.ack == other.nxt;
    seq_is_nxt = desc.seq == mine.nxt;
    hack_minus_other_nxt = mine.hack - other.nxt;
    hack_behind_other = hack_minus_other_nxt[31];

    // TERMS
    retx = terms.has_length && !rst && sent_syn_mine && seq_behind;
    dup_candidate = est && ackf && !syn && !fin && !rst && !terms.data
                    && (desc.ack == mine.hack) && (desc.window == mine.wnd) && hack_behind_other;
    syn_retx = syn && (state.st <= SYN_RCVD) && (terms.seq_next == mine.nxt);
    rst_ok = seq_is_nxt || (st_syn_sent && direction[2] && ackf && ack_is_other_nxt);

    // RULES
    rules[SEQ_OUT_OF_WINDOW] = check_window && terms.has_length && (other.wnd != 16'd0) && !in_window;
    rules[ZERO_WINDOW_DATA] = check_window && terms.has_length && (other.wnd == 16'd0);
    rules[WINDOW_SHRINK] = est && ackf && !rst && !(direction[2] && state.wsyn)
                           && !ack_advances && (desc.window < mine.wnd);
    rules[ACK_UNSENT] = ackf && sent_syn_other && ack_beyond_sent;
    rules[ACK_TOO_OLD] = ackf && ack_seen_mine && !ack_diff[31] && (ack_diff[30:16] != 15'd0);
    rules[ACK_FLAG_MISSING] = !ackf && !rst && !syn && session_open;
    rules[DUP_ACK_3] = dup_candidate && (mine.dup == 3'd2);
    rules[RETRANSMIT] = retx;
    rules[RETX_LIMIT] = retx && mine.rtx[3];
    rules[DATA_AFTER_FIN] = fin_seen_mine && terms.has_length && end_ahead;
    rules[SYN_ON_OPEN] = syn && sent_syn_mine && !syn_retx;
    rules[ILLEGAL_FLAGS] = terms.illegal_flags;
    rules[NO_HANDSHAKE] = st_closed && !syn;
    rules[RST_OUT_OF_WINDOW] = rst && !st_closed && !rst_ok;
    rules[WSCALE_ON_NON_SYN] = terms.wscale_misuse;
    rules[ILLEGAL_TRANSITION] = (st_closed && syn && (direction[2] || ackf))
                                || (st_syn_sent && from_opener && !syn && !rst)
                                || (st_syn_sent && direction[2] && !rst && !terms.synack)
                                || (st_syn_sent && direction[2] && terms.synack
                                    && !ack_is_other_nxt && !ack_beyond_sent)
                                || (st_syn_rcvd && direction[2] && !syn && !rst);

    // UPDATE CASES
    // Only a pure SYN from side 0 passes the rules in CLOSED.
    accept = (rules & DROP_RULES) == 16'd0;
    connect = accept && st_closed;
    answer = accept && st_syn_sent && direction[2] && terms.synack;
    normal = accept && !rst && !connect && !answer;
    hack_moves = ackf && (!ack_seen_mine || ack_advances);

    // OBSERVER STATE AFTER AN ORDINARY SEGMENT
    st_normal = state.st;
    // A FIN below nxt was seen before and moves no state
    if (!fin || end_ahead) begin
      case (state.st)
        SYN_RCVD: begin
          if (from_opener && ackf && ack_is_other_nxt)
            st_normal = fin ? FIN_0 : ESTABLISHED;
        end
        ESTABLISHED: begin
          if (fin)
            st_normal = direction[2] ? FIN_1 : FIN_0;
        end
        FIN_0: begin
          if (fin && direction[2])
            st_normal = CLOSING;
        end
        FIN_1: begin
          if (fin && from_opener)
            st_normal = CLOSING;
        end
        default: begin
          st_normal = state.st;
        end
      endcase
    end

    // UPDATE DECISION
    update.wipe = accept && (rst || connect);
    update.nxt_load = connect || answer || (normal && end_ahead);
    update.hack_load = answer || (normal && hack_moves);
    update.wnd_load = accept && !rst;
    update.wsc_load = connect || answer;
    update.dup_clear = update.wipe || (normal && hack_moves);
    update.dup_step = normal && dup_candidate;
    update.rtx_clear = update.wipe || (normal && !retx && terms.data && seq_is_nxt);
    update.rtx_step = normal && retx;
    update.wsok = !accept ? state.wsok
                : rst     ? 1'b0
                : connect ? desc.wscale_present
                : answer  ? state.wsok && desc.wscale_present
                : state.wsok;
    // A retransmitted SYN-ACK stores another unscaled window, so it keeps wsyn
    update.wsyn = !accept              ? state.wsyn
                : rst || connect       ? 1'b0
                : answer               ? state.wsok && desc.wscale_present
                : direction[2] && !syn ? 1'b0
                : state.wsyn;
    update.st = !accept ? state.st
              : rst     ? CLOSED
              : connect ? SYN_SENT
              : answer  ? SYN_RCVD
              : st_normal;
  end

endmodule
