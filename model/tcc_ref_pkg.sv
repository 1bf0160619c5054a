// Reference model of the conformance check, update and context stream of one port.
package tcc_ref_pkg;

  // SIZES
  localparam int CONNECTIONS = 512;
  localparam int LATENCY = 5;           // presented in cycle t, out in t+5
  localparam int TS_DELAY = 3;          // context timestamp is ts_value in cycle t+3
  localparam int CTX_CREDITS = 12;
  localparam int QUEUE_DEPTH = 4;       // VIOLATION_QUEUE_DEPTH as built
  localparam int BIST_ROWS = 128;
  localparam int BIST_MACROS = 12;

  // FLAGS
  localparam logic [8:0] FLAG_FIN = 9'h001;
  localparam logic [8:0] FLAG_SYN = 9'h002;
  localparam logic [8:0] FLAG_RST = 9'h004;
  localparam logic [8:0] FLAG_PSH = 9'h008;
  localparam logic [8:0] FLAG_ACK = 9'h010;
  localparam logic [8:0] FLAG_URG = 9'h020;
  localparam logic [8:0] FLAG_ECE = 9'h040;
  localparam logic [8:0] FLAG_CWR = 9'h080;
  localparam logic [8:0] FLAG_NS  = 9'h100;

  // OBSERVER STATES
  localparam logic [3:0] ST_CLOSED      = 4'd0;
  localparam logic [3:0] ST_SYN_SENT    = 4'd1;
  localparam logic [3:0] ST_SYN_RCVD    = 4'd2;
  localparam logic [3:0] ST_ESTABLISHED = 4'd3;
  localparam logic [3:0] ST_FIN_0       = 4'd4;
  localparam logic [3:0] ST_FIN_1       = 4'd5;
  localparam logic [3:0] ST_CLOSING     = 4'd6;

  // RULES
  localparam int RULE_SEQ_OUT_OF_WINDOW  = 0;
  localparam int RULE_ZERO_WINDOW_DATA   = 1;
  localparam int RULE_WINDOW_SHRINK      = 2;
  localparam int RULE_ACK_UNSENT         = 3;
  localparam int RULE_ACK_TOO_OLD        = 4;
  localparam int RULE_ACK_FLAG_MISSING   = 5;
  localparam int RULE_DUP_ACK_3          = 6;
  localparam int RULE_RETRANSMIT         = 7;
  localparam int RULE_RETX_LIMIT         = 8;
  localparam int RULE_DATA_AFTER_FIN     = 9;
  localparam int RULE_SYN_ON_OPEN        = 10;
  localparam int RULE_ILLEGAL_FLAGS      = 11;
  localparam int RULE_NO_HANDSHAKE       = 12;
  localparam int RULE_RST_OUT_OF_WINDOW  = 13;
  localparam int RULE_WSCALE_ON_NON_SYN  = 14;
  localparam int RULE_ILLEGAL_TRANSITION = 15;

  // a failure of any of these makes the segment unacceptable
  localparam logic [15:0] DROP_RULES = 16'hBE3B;

  // FORMATS
  typedef struct packed {
    logic [7:0]  reserved;
    logic        wsp;
    logic [3:0]  wsv;
    logic [15:0] len;
    logic [8:0]  flags;
    logic [15:0] win;
    logic [31:0] ack;
    logic [31:0] seq;
    logic        dir;
    logic [8:0]  conn;
  } tcc_desc_t;

  typedef struct packed {
    logic [3:0]  rtx;
    logic [2:0]  dup;
    logic [3:0]  wsc;
    logic [15:0] wnd;
    logic [31:0] hack;
    logic [31:0] nxt;
  } tcc_side_t;

  typedef struct packed {
    logic [3:0]  spare;
    logic        wsyn;                  // side 1's window came in its SYN-ACK, unscaled
    logic        wsok;
    logic [3:0]  st;
    tcc_side_t   side1;
    tcc_side_t   side0;
  } tcc_state_t;

  typedef struct packed {
    logic [127:0] desc;
    logic [191:0] prior;                // state the descriptor was checked against
    logic [191:0] next;                 // state written back
    logic [127:0] previous;             // previous descriptor of the port
    logic [15:0]  rules;                // every failing rule, before masking
    logic         accept;
  } tcc_step_t;

  // DESCRIPTOR BUILDER
  function automatic logic [127:0] tcc_make_desc(
    int unsigned conn,
    bit          dir,
    logic [31:0] seq,
    logic [31:0] ack,
    logic [15:0] win,
    logic [8:0]  flags,
    logic [15:0] len,
    logic [3:0]  wsv = '0,
    bit          wsp = 1'b0,
    logic [7:0]  reserved = '0
  );
    tcc_desc_t desc;
    desc.conn = conn[8:0];
    desc.dir = dir;
    desc.seq = seq;
    desc.ack = ack;
    desc.win = win;
    desc.flags = flags;
    desc.len = len;
    desc.wsv = wsv;
    desc.wsp = wsp;
    desc.reserved = reserved;
    return desc;
  endfunction

  function automatic int unsigned tcc_conn(logic [127:0] desc);
    return int'(desc[8:0]);
  endfunction

  // FIELD ACCESS
  function automatic tcc_side_t tcc_side(tcc_state_t state, bit x);
    return x ? state.side1 : state.side0;
  endfunction

  // true when bit 31 of a - b is set
  function automatic bit tcc_lt(logic [31:0] a, logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

  function automatic bit tcc_sent_syn(logic [3:0] st, bit x);
    return (x == 1'b0) ? (st >= ST_SYN_SENT) : (st >= ST_SYN_RCVD);
  endfunction

  function automatic bit tcc_ack_seen(logic [3:0] st, bit x);
    return (x == 1'b1) ? (st >= ST_SYN_RCVD) : (st >= ST_ESTABLISHED);
  endfunction

  function automatic bit tcc_fin_seen(logic [3:0] st, bit x);
    if (x == 1'b0)
      return st == ST_FIN_0 || st == ST_CLOSING;
    return st == ST_FIN_1 || st == ST_CLOSING;
  endfunction

  function automatic logic [3:0] tcc_scale(tcc_state_t state, bit x);
    logic [3:0] offered;
    offered = tcc_side(state, x).wsc;
    if (!state.wsok || (x == 1'b1 && state.wsyn))
      return 4'd0;
    return (offered > 4'd14) ? 4'd14 : offered;
  endfunction

  // a pure SYN from side 0 reopens a connection in CLOSING, checked as if CLOSED
  function automatic logic [191:0] tcc_checked_state(logic [127:0] desc_word, logic [191:0] state_word);
    tcc_desc_t  desc;
    tcc_state_t state;
    desc = desc_word;
    state = state_word;
    if (state.st == ST_CLOSING && desc.dir == 1'b0 && desc.flags[1] && !desc.flags[4] && !desc.flags[2]
        && !desc.flags[0])
      return '0;
    return state_word;
  endfunction

  // RULE CHECKS
  function automatic logic [15:0] tcc_rules(logic [127:0] desc_word, logic [191:0] state_word);
    tcc_desc_t   desc;
    tcc_state_t  state;
    tcc_side_t   own;
    tcc_side_t   peer;
    logic [3:0]  st;
    bit          d;
    bit          o;
    bit          syn;
    bit          fin;
    bit          rst;
    bit          ackf;
    bit          data;
    logic [16:0] seglen;
    bit          synack;
    bit          est;
    logic [29:0] rwnd;
    logic [31:0] offset;
    logic [31:0] last_offset;
    logic [31:0] seq_end;
    bit          in_win;
    bit          chk_win;
    logic [31:0] ack_diff;
    bit          retx;
    bit          dup_cand;
    bit          syn_retx;
    bit          rst_ok;
    logic [15:0] rules;

    desc = desc_word;
    state = tcc_checked_state(desc_word, state_word);
    st = state.st;
    d = desc.dir;
    o = !d;
    own = tcc_side(state, d);
    peer = tcc_side(state, o);
    fin = desc.flags[0];
    syn = desc.flags[1];
    rst = desc.flags[2];
    ackf = desc.flags[4];
    data = desc.len != 0;
    seglen = {1'b0, desc.len} + 17'(syn) + 17'(fin);
    seq_end = desc.seq + 32'(seglen);
    synack = syn && ackf && !rst && !fin;
    est = st >= ST_ESTABLISHED;

    // first or last sequence number in the window
    rwnd = 30'(peer.wnd) << tcc_scale(state, o);
    offset = desc.seq - peer.hack;
    last_offset = seq_end - 32'd1 - peer.hack;
    in_win = offset < {2'b00, rwnd} || last_offset < {2'b00, rwnd};
    chk_win = !syn && !rst && (est || (st == ST_SYN_RCVD && d == 1'b0));
    ack_diff = own.hack - desc.ack;
    retx = seglen != 0 && !rst && tcc_sent_syn(st, d) && tcc_lt(desc.seq, own.nxt);
    dup_cand = est && ackf && !syn && !fin && !rst && !data && desc.ack == own.hack
               && desc.win == own.wnd && tcc_lt(own.hack, peer.nxt);
    syn_retx = syn && st <= ST_SYN_RCVD && (desc.seq + 32'd1 == own.nxt);
    rst_ok = (desc.seq == own.nxt)
             || (st == ST_SYN_SENT && d == 1'b1 && ackf && desc.ack == state.side0.nxt);

    rules = '0;

    // window
    rules[RULE_SEQ_OUT_OF_WINDOW] = chk_win && seglen != 0 && rwnd != 0 && !in_win;
    rules[RULE_ZERO_WINDOW_DATA] = chk_win && seglen != 0 && rwnd == 0;
    rules[RULE_WINDOW_SHRINK] = est && ackf && !rst && !(d == 1'b1 && state.wsyn)
                                && !tcc_lt(own.hack, desc.ack) && desc.win < own.wnd;

    // acknowledgement
    rules[RULE_ACK_UNSENT] = ackf && tcc_sent_syn(st, o) && tcc_lt(peer.nxt, desc.ack);
    rules[RULE_ACK_TOO_OLD] = ackf && tcc_ack_seen(st, d) && !ack_diff[31] && ack_diff[30:16] != 0;
    rules[RULE_ACK_FLAG_MISSING] = !ackf && !rst && !syn && (est || (st == ST_SYN_RCVD && d == 1'b0));
    rules[RULE_DUP_ACK_3] = dup_cand && own.dup == 3'd2;

    // retransmission
    rules[RULE_RETRANSMIT] = retx;
    rules[RULE_RETX_LIMIT] = retx && own.rtx >= 4'd8;
    rules[RULE_DATA_AFTER_FIN] = tcc_fin_seen(st, d) && seglen != 0 && tcc_lt(own.nxt, seq_end);

    // state transition
    rules[RULE_SYN_ON_OPEN] = syn && tcc_sent_syn(st, d) && !syn_retx;
    rules[RULE_ILLEGAL_FLAGS] = (syn && fin) || (syn && rst) || (rst && fin) || !(ackf || rst || syn || fin);
    rules[RULE_NO_HANDSHAKE] = st == ST_CLOSED && !syn;
    rules[RULE_RST_OUT_OF_WINDOW] = rst && st != ST_CLOSED && !rst_ok;
    rules[RULE_WSCALE_ON_NON_SYN] = desc.wsp && !syn;
    rules[RULE_ILLEGAL_TRANSITION] =
        (st == ST_CLOSED && syn && (d == 1'b1 || ackf))
        || (st == ST_SYN_SENT && d == 1'b0 && !syn && !rst)
        || (st == ST_SYN_SENT && d == 1'b1 && !rst && !synack)
        || (st == ST_SYN_SENT && d == 1'b1 && synack && desc.ack != state.side0.nxt
            && !tcc_lt(state.side0.nxt, desc.ack))
        || (st == ST_SYN_RCVD && d == 1'b1 && !syn && !rst);
    return rules;
  endfunction

  function automatic bit tcc_accept(logic [15:0] rules);
    return (rules & DROP_RULES) == 16'h0000;
  endfunction

  // UPDATE
  function automatic logic [191:0] tcc_next_state(logic [127:0] desc_word, logic [191:0] state_word);
    tcc_desc_t   desc;
    tcc_state_t  state;
    tcc_state_t  next;
    tcc_side_t   own;
    tcc_side_t   peer;
    logic [3:0]  st;
    bit          d;
    bit          syn;
    bit          fin;
    bit          rst;
    bit          ackf;
    bit          data;
    logic [16:0] seglen;
    logic [31:0] seq_end;
    bit          pure_syn;
    bit          synack;
    bit          est;
    bit          retx;
    bit          dup_cand;
    bit          ack_moves;

    desc = desc_word;
    state = tcc_checked_state(desc_word, state_word);
    if (!tcc_accept(tcc_rules(desc_word, state_word)))
      return state_word;

    st = state.st;
    d = desc.dir;
    own = tcc_side(state, d);
    peer = tcc_side(state, !d);
    fin = desc.flags[0];
    syn = desc.flags[1];
    rst = desc.flags[2];
    ackf = desc.flags[4];
    data = desc.len != 0;
    seglen = {1'b0, desc.len} + 17'(syn) + 17'(fin);
    seq_end = desc.seq + 32'(seglen);
    pure_syn = syn && !ackf && !rst && !fin;
    synack = syn && ackf && !rst && !fin;
    est = st >= ST_ESTABLISHED;

    // reset of the connection
    if (rst)
      return '0;

    // opening SYN
    if (st == ST_CLOSED && pure_syn && d == 1'b0) begin
      next = '0;
      next.side0.nxt = seq_end;
      next.side0.wnd = desc.win;
      next.side0.wsc = desc.wsp ? desc.wsv : 4'd0;
      next.wsok = desc.wsp;
      next.st = ST_SYN_SENT;
      return next;
    end

    // SYN-ACK
    if (st == ST_SYN_SENT && synack && d == 1'b1) begin
      next = state;
      next.side1.nxt = seq_end;
      next.side1.hack = desc.ack;
      next.side1.wnd = desc.win;
      next.side1.wsc = desc.wsp ? desc.wsv : 4'd0;
      next.wsok = state.wsok && desc.wsp;
      next.wsyn = state.wsok && desc.wsp;
      next.st = ST_SYN_RCVD;
      return next;
    end

    // any other accepted segment updates the sender's side
    retx = seglen != 0 && !rst && tcc_sent_syn(st, d) && tcc_lt(desc.seq, own.nxt);
    dup_cand = est && ackf && !syn && !fin && !rst && !data && desc.ack == own.hack
               && desc.win == own.wnd && tcc_lt(own.hack, peer.nxt);
    ack_moves = ackf && (!tcc_ack_seen(st, d) || tcc_lt(own.hack, desc.ack));

    next = state;
    begin
      tcc_side_t side;
      side = own;
      if (tcc_lt(own.nxt, seq_end))
        side.nxt = seq_end;
      if (ack_moves)
        side.hack = desc.ack;
      if (ack_moves && desc.ack != own.hack)
        side.dup = 3'd0;
      else if (dup_cand)
        side.dup = (own.dup == 3'd7) ? 3'd7 : own.dup + 3'd1;
      side.wnd = desc.win;
      if (d && !syn)
        next.wsyn = 1'b0;
      if (retx)
        side.rtx = (own.rtx == 4'd15) ? 4'd15 : own.rtx + 4'd1;
      else if (data && desc.seq == own.nxt)
        side.rtx = 4'd0;
      if (d)
        next.side1 = side;
      else
        next.side0 = side;
    end

    // observer state
    if (!fin || tcc_lt(own.nxt, seq_end)) begin
      case (st)
        ST_SYN_RCVD:
          if (d == 1'b0 && ackf && desc.ack == state.side1.nxt)
            next.st = fin ? ST_FIN_0 : ST_ESTABLISHED;
        ST_ESTABLISHED:
          if (fin)
            next.st = d ? ST_FIN_1 : ST_FIN_0;
        ST_FIN_0:
          if (fin && d == 1'b1)
            next.st = ST_CLOSING;
        ST_FIN_1:
          if (fin && d == 1'b0)
            next.st = ST_CLOSING;
        default: ;
      endcase
    end
    return next;
  endfunction

  // VERDICT AND CONTEXT
  function automatic logic [15:0] tcc_verdict(logic [15:0] rules, logic [15:0] mask, bit enable);
    return enable ? (rules & ~mask) : 16'h0000;
  endfunction

  function automatic logic [511:0] tcc_context(
    logic [127:0] desc,
    logic [191:0] prior,
    logic [127:0] previous,
    logic [45:0]  timestamp,
    logic [1:0]   port,
    logic [15:0]  verdict
  );
    return {verdict, port, timestamp, previous, prior, desc};
  endfunction

  // PORT MODEL
  // Connection table with its valid vector and the previous-descriptor register.
  // step() is called once for every accepted descriptor, in order.
  class tcc_port_model;
    logic [191:0]            word [CONNECTIONS];
    bit [CONNECTIONS-1:0]    valid;
    logic [127:0]            previous;

    function new();
      clear();
    endfunction

    // reset, and every cycle in which the registered bist_mode is 1
    function void clear();
      valid = '0;
      previous = '0;
    endfunction

    function logic [191:0] state(int unsigned conn);
      return valid[conn] ? word[conn] : 192'd0;
    endfunction

    function tcc_step_t step(logic [127:0] desc);
      tcc_step_t    result;
      int unsigned  conn;
      conn = tcc_conn(desc);
      result.desc = desc;
      result.prior = state(conn);
      result.rules = tcc_rules(desc, result.prior);
      result.accept = tcc_accept(result.rules);
      result.next = tcc_next_state(desc, result.prior);
      result.previous = previous;
      word[conn] = result.next;
      valid[conn] = 1'b1;
      previous = desc;
      return result;
    endfunction
  endclass

  // CONTEXT QUEUE
  // Violation queue and credit counter of one port. The order within a cycle
  // is beat() for a beat seen on ctx_*, then credit() for a ctx_credit cycle,
  // then push() for a violation in S3, so a push can use an entry freed by a
  // beat 3 in the same cycle.
  class tcc_context_queue;
    int                depth;
    logic [511:0]      entry[$];
    int                next_beat;
    longint            beats_sent;
    longint            credits_returned;
    longint            pushed;
    longint            lost;

    function new(int queue_depth = QUEUE_DEPTH);
      depth = queue_depth;
      clear();
    endfunction

    function void clear();
      entry.delete();
      next_beat = 0;
      beats_sent = 0;
      credits_returned = 0;
      pushed = 0;
      lost = 0;
    endfunction

    // credits held by the port before this cycle's beat
    function longint credits();
      return longint'(CTX_CREDITS) - beats_sent + credits_returned;
    endfunction

    // checks a beat; returns "" when it matches, else what was wrong
    function string beat(int unsigned number, logic [127:0] data);
      logic [511:0] head;
      if (entry.size() == 0)
        return "beat with an empty queue";
      if (credits() <= 0)
        return $sformatf("beat %0d sent with no credit (%0d beats, %0d credits returned)",
                         number, beats_sent + 1, credits_returned);
      head = entry[0];
      if (number != next_beat)
        return $sformatf("beat %0d where beat %0d was due", number, next_beat);
      if (data != head[128*next_beat +: 128])
        return $sformatf("beat %0d data %h, expected %h", number, data, head[128*next_beat +: 128]);
      beats_sent++;
      if (next_beat == 3) begin
        void'(entry.pop_front());
        next_beat = 0;
      end else begin
        next_beat++;
      end
      return "";
    endfunction

    function void credit();
      credits_returned++;
    endfunction

    // returns 1 when the context is dropped (ctx_lost in the next cycle)
    function bit push(logic [511:0] context_word);
      if (entry.size() >= depth) begin
        lost++;
        return 1'b1;
      end
      entry.push_back(context_word);
      pushed++;
      return 1'b0;
    endfunction

    function bit empty();
      return entry.size() == 0;
    endfunction
  endclass

  // MBIST
  // March C- on one register-file macro, one operation a cycle in the engine's
  // order: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  // The faults behave as in models/fakeregfile_128x64.sv.
  class tcc_march_macro;
    logic [63:0] word [BIST_ROWS];
    bit          stuck_on;
    int unsigned stuck_row;
    int unsigned stuck_bit;
    bit          stuck_value;
    bit          alias_on;
    bit          disturb_on;
    int unsigned aggressor;
    int unsigned victim;
    int unsigned disturb_bit;

    // first failing read of the last run
    bit          fail;
    int unsigned fail_row;
    int unsigned fail_operation;    // operations since the first, counted from 0
    bit          unknown;           // a read met a word that no write had set

    function new();
      foreach (word[row])
        word[row] = 'x;
    endfunction

    function void write(int unsigned row, logic [63:0] data);
      logic [63:0] victim_word;
      word[row] = data;
      if (stuck_on && row == stuck_row)
        word[row][stuck_bit] = stuck_value;
      if ((alias_on || disturb_on) && row == aggressor) begin
        victim_word = alias_on ? data : word[victim];
        if (disturb_on)
          victim_word[disturb_bit] = ~victim_word[disturb_bit];
        if (stuck_on && victim == stuck_row)
          victim_word[stuck_bit] = stuck_value;
        word[victim] = victim_word;
      end
    endfunction

    function void check(int unsigned row, bit value, int unsigned operation);
      if ($isunknown(word[row]))
        unknown = 1'b1;
      if (!fail && word[row] !== {64{value}}) begin
        fail = 1'b1;
        fail_row = row;
        fail_operation = operation;
      end
    endfunction

    function void run();
      int unsigned operation;
      int unsigned row;
      fail = 1'b0;
      fail_row = 0;
      fail_operation = 0;
      unknown = 1'b0;
      operation = 0;
      for (int i = 0; i < BIST_ROWS; i++)
        write(i, '0);
      operation += BIST_ROWS;
      for (int element = 1; element <= 4; element++)
        for (int i = 0; i < BIST_ROWS; i++) begin
          row = (element >= 3) ? BIST_ROWS - 1 - i : i;
          check(row, element % 2 == 0, operation);
          write(row, {64{element % 2 == 1}});
          operation += 2;
        end
      for (int i = 0; i < BIST_ROWS; i++) begin
        check(i, 1'b0, operation);
        operation++;
      end
    endfunction
  endclass

endpackage
