import tcc_ref_pkg::*;

interface tcc_port_if (input logic clk_core);
  logic         rst_core_n;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         verd_valid;
  logic [127:0] verd_desc;
  logic [15:0]  verd_code;
  logic         cfg_enable;
  logic [15:0]  cfg_rule_mask;
  logic         evt_valid;
  logic [15:0]  evt_code;
  logic [8:0]   evt_conn;
  logic         ctx_valid;
  logic [1:0]   ctx_beat;
  logic [127:0] ctx_data;
  logic         ctx_lost;
  logic         ctx_credit;
  logic [45:0]  ts_value;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic [83:0]  bist_addr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
endinterface

// Outputs are judged and inputs changed at the falling edge of every cycle.
class tcc_port_bench;

  // BENCH STATE
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int SLOTS = 8;
  localparam int STALL_LIMIT = 8;
  localparam int MPPS_WINDOW = 100;
  localparam logic [45:0] TS_BASE = 46'h2A55_A5A0_0000;
  localparam logic [15:0] WINDOW = 16'hFFFF;

  virtual tcc_port_if port;
  real              period_ns;
  bit               trace;              // +trace prints every cycle
  longint           cycle;
  int               errors;
  string            test_name;
  logic [15:0]      case_verdicts [$];  // verdicts of the case file, in order of presentation

  tcc_port_model    model;
  tcc_context_queue queue;

  // inputs for the next cycle, set by the tests
  bit               drive_valid;
  logic [127:0]     drive_desc;
  bit               drive_rst_n;
  bit               drive_enable;
  logic [15:0]      drive_mask;
  bit               drive_bist_mode;
  bit               drive_bist_start;

  // pipeline of the model, indexed by presentation cycle
  bit               slot_live [SLOTS];
  longint           slot_cycle [SLOTS];
  tcc_step_t        slot_step [SLOTS];
  logic [2:0]       mode_registered;    // bist_mode of the three cycles before, newest in bit 0
  logic [45:0]      ts_previous;        // ts_value of the cycle before
  bit               enable_previous;    // configuration of the cycle before, which S3 uses
  logic [15:0]      mask_previous;
  tcc_step_t        last_step;
  bit               last_accepted;
  longint           last_accept_cycle;
  longint           accepted_count;

  // outputs expected in the current cycle
  bit               expect_known;
  bit               expect_zero;
  bit               expect_valid;
  logic [127:0]     expect_desc;
  logic [15:0]      expect_code;
  bit               expect_lost;
  longint           expect_cycle;       // presentation cycle of the expected verdict

  // credit return, as the top's buffer does it
  bit               credit_manual;      // return only granted credits
  int               credit_grant;
  longint           credits_owed;
  bit               beat_seen;
  int               stall_cycles;

  // figures
  longint           verdict_count;
  longint           context_count;
  longint           lost_count;
  logic [15:0]      rules_seen;
  bit               measuring;
  bit               measure_started;
  int               window_cycles;
  int               window_verdicts;
  real              mpps_lowest;
  int               latency_lowest;
  int               latency_highest;

  // input activity, so that a test can show that it did what it meant to
  longint           reset_cycles;
  longint           mode_cycles;
  longint           disabled_cycles;
  longint           masked_cycles;
  longint           start_pulses;
  longint           withheld_cycles;

  // MBIST expectation
  typedef enum int {BIST_IDLE, BIST_RUNNING, BIST_HELD, BIST_STOPPED} bist_phase_e;
  bist_phase_e      bist_phase;
  longint           bist_taken;         // cycle in which the start is due to be taken
  longint           bist_stop_cycle;
  longint           bist_done_cycle;
  longint           bist_latency;       // from the start taken to bist_done, the same in every run
  logic [11:0]      bist_expect_fail;
  logic [83:0]      bist_expect_addr;

  function new(virtual tcc_port_if port_handle);
    port = port_handle;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    model = new();
    queue = new();
  endfunction

  // REPORTING
  function void fail(string message);
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL test=%s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // xorshift, so that a seed gives the same traffic on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // OUTPUT CHECKS
  task check_zero_outputs();
    if (port.verd_valid !== 1'b0 || port.verd_desc !== '0 || port.verd_code !== '0)
      fail("verd_* not low during reset");
    if (port.evt_valid !== 1'b0 || port.evt_code !== '0 || port.evt_conn !== '0)
      fail("evt_* not low during reset");
    if (port.ctx_valid !== 1'b0 || port.ctx_beat !== '0 || port.ctx_data !== '0 || port.ctx_lost !== 1'b0)
      fail("ctx_* not low during reset");
    if (port.bist_done !== 1'b0 || port.bist_fail !== '0 || port.bist_addr !== '0)
      fail("bist_* not low during reset");
  endtask

  task check_verdict();
    if (port.verd_valid !== expect_valid) begin
      fail($sformatf("verd_valid %b, expected %b (descriptor %h)", port.verd_valid, expect_valid, expect_desc));
      return;
    end
    if (port.evt_valid !== (expect_valid && expect_code != 0))
      fail($sformatf("evt_valid %b with verdict %h expected", port.evt_valid, expect_code));
    if (port.ctx_lost !== expect_lost)
      fail($sformatf("ctx_lost %b, expected %b", port.ctx_lost, expect_lost));
    if (!expect_valid)
      return;
    if (port.verd_desc !== expect_desc)
      fail($sformatf("verd_desc %h, expected %h", port.verd_desc, expect_desc));
    if (port.verd_code !== expect_code)
      fail($sformatf("verd_code %h, expected %h for descriptor %h", port.verd_code, expect_code, expect_desc));
    if (port.evt_valid && port.evt_code !== expect_code)
      fail($sformatf("evt_code %h, expected %h", port.evt_code, expect_code));
    if (port.evt_valid && port.evt_conn !== expect_desc[8:0])
      fail($sformatf("evt_conn %0d, expected %0d", port.evt_conn, expect_desc[8:0]));
    if (int'(cycle - expect_cycle) < latency_lowest)
      latency_lowest = int'(cycle - expect_cycle);
    if (int'(cycle - expect_cycle) > latency_highest)
      latency_highest = int'(cycle - expect_cycle);
    if (case_verdicts.size() != 0) begin
      if (port.verd_code !== case_verdicts[0])
        fail($sformatf("verd_code %h, the case file gives %h for descriptor %h",
                       port.verd_code, case_verdicts[0], expect_desc));
      void'(case_verdicts.pop_front());
    end
    verdict_count++;
    rules_seen |= port.verd_code;
    if (expect_lost)
      lost_count++;
  endtask

  task check_context_beat();
    string problem;
    beat_seen = 1'b0;
    if (port.ctx_valid !== 1'b1) begin
      if (!queue.empty() && queue.credits() >= 3) begin
        stall_cycles++;
        if (queue.next_beat != 0)
          fail($sformatf("context split at beat %0d with %0d credits held", queue.next_beat, queue.credits()));
        else if (stall_cycles > STALL_LIMIT)
          fail($sformatf("queued context not sent for %0d cycles with %0d credits held",
                         stall_cycles, queue.credits()));
      end else begin
        stall_cycles = 0;
      end
      return;
    end
    stall_cycles = 0;
    beat_seen = 1'b1;
    problem = queue.beat(int'(port.ctx_beat), port.ctx_data);
    if (problem != "")
      fail({"context stream: ", problem});
    else if (port.ctx_beat == 2'd3)
      context_count++;
  endtask

  task check_bist();
    case (bist_phase)
      BIST_IDLE:
        if (port.bist_done !== 1'b0 || port.bist_fail !== '0 || port.bist_addr !== '0)
          fail($sformatf("bist outputs %b %h %h before any run", port.bist_done, port.bist_fail, port.bist_addr));
      BIST_RUNNING: begin
        if (port.bist_done === 1'b1 && cycle > bist_taken + 1) begin
          if (cycle < bist_taken + 1280 || cycle > bist_taken + 1290)
            fail($sformatf("bist_done rose %0d cycles after the start was taken, expected 1280 to 1290",
                           cycle - bist_taken));
          else if (bist_latency != 0 && cycle - bist_taken != bist_latency)
            fail($sformatf("bist_done rose %0d cycles after the start was taken, %0d in an earlier run",
                           cycle - bist_taken, bist_latency));
          bist_latency = cycle - bist_taken;
          if (port.bist_fail !== bist_expect_fail || port.bist_addr !== bist_expect_addr) begin
            fail($sformatf("bist_fail %h bist_addr %h, expected %h %h",
                           port.bist_fail, port.bist_addr, bist_expect_fail, bist_expect_addr));
            bist_expect_fail = port.bist_fail;
            bist_expect_addr = port.bist_addr;
          end
          bist_done_cycle = cycle;
          bist_phase = BIST_HELD;
        end else if (cycle > bist_taken + 1290) begin
          fail("bist_done did not rise");
          bist_phase = BIST_STOPPED;
          bist_stop_cycle = cycle;
        end
      end
      BIST_HELD:
        if (port.bist_done !== 1'b1 || port.bist_fail !== bist_expect_fail || port.bist_addr !== bist_expect_addr)
          fail($sformatf("MBIST result not held: %b %h %h", port.bist_done, port.bist_fail, port.bist_addr));
      BIST_STOPPED:
        if (port.bist_done !== 1'b0) begin
          fail($sformatf("bist_done rose %0d cycles after the start was taken, in a run stopped after %0d",
                         cycle - bist_taken, bist_stop_cycle + 1 - bist_taken));
          bist_expect_fail = port.bist_fail;
          bist_expect_addr = port.bist_addr;
          bist_phase = BIST_HELD;
        end else if (cycle > bist_stop_cycle + 2
                 && (port.bist_fail !== bist_expect_fail || port.bist_addr !== bist_expect_addr)) begin
          fail($sformatf("stopped run shows bist_fail %h bist_addr %h, expected %h %h",
                         port.bist_fail, port.bist_addr, bist_expect_fail, bist_expect_addr));
          bist_expect_fail = port.bist_fail;
          bist_expect_addr = port.bist_addr;
        end
      default: ;
    endcase
  endtask

  task check_outputs();
    if (!expect_known)
      return;
    if (expect_zero) begin
      check_zero_outputs();
      beat_seen = 1'b0;
      return;
    end
    check_verdict();
    check_context_beat();
    check_bist();
    if (port.scan_out !== 8'h00)
      fail("scan_out not low outside shift");
    if (measuring && port.verd_valid === 1'b1)
      measure_started = 1'b1;
    if (measuring && measure_started) begin
      window_cycles++;
      window_verdicts += int'(port.verd_valid);
      if (window_cycles == MPPS_WINDOW) begin
        real rate;
        rate = window_verdicts * 1000.0 / (MPPS_WINDOW * period_ns);
        if (rate < mpps_lowest)
          mpps_lowest = rate;
        window_cycles = 0;
        window_verdicts = 0;
      end
    end
  endtask

  // INPUTS
  task apply_inputs();
    port.desc_valid = drive_valid;
    port.desc_data = drive_valid ? drive_desc : 128'd0;
    port.rst_core_n = drive_rst_n;
    port.cfg_enable = drive_enable;
    port.cfg_rule_mask = drive_mask;
    port.bist_mode = drive_bist_mode;
    port.bist_start = drive_bist_start;
    port.ts_value = TS_BASE + 46'(cycle);
    reset_cycles += longint'(!drive_rst_n);
    mode_cycles += longint'(drive_bist_mode);
    disabled_cycles += longint'(!drive_enable);
    masked_cycles += longint'(drive_mask != 16'h0000);
    start_pulses += longint'(drive_bist_start);
    withheld_cycles += longint'(credit_manual && credits_owed > 0 && credit_grant == 0);
    port.ctx_credit = 1'b0;
    if (drive_rst_n && credits_owed > 0 && (!credit_manual || credit_grant > 0)) begin
      port.ctx_credit = 1'b1;
      credits_owed--;
      if (credit_manual)
        credit_grant--;
      queue.credit();
    end
    if (beat_seen)
      credits_owed++;
  endtask

  // MODEL OF ONE CYCLE
  task model_cycle();
    int         s3;
    int         slot;
    logic [15:0] verdict;

    expect_known = 1'b1;
    if (drive_valid)
      last_accepted = 1'b0;

    // reset
    if (!drive_rst_n) begin
      model.clear();
      queue.clear();
      for (int i = 0; i < SLOTS; i++)
        slot_live[i] = 1'b0;
      credits_owed = 0;
      stall_cycles = 0;
      expect_zero = 1'b1;
      expect_valid = 1'b0;
      expect_lost = 1'b0;
      bist_phase = BIST_IDLE;
      mode_registered = {mode_registered[1:0], drive_bist_mode};
      ts_previous = port.ts_value;
      enable_previous = drive_enable;
      mask_previous = drive_mask;
      return;
    end
    expect_zero = 1'b0;

    // S3 of the descriptor presented four cycles ago
    s3 = int'((cycle - 4) % SLOTS);
    expect_valid = 1'b0;
    expect_lost = 1'b0;
    if (slot_live[s3] && slot_cycle[s3] == cycle - 4) begin
      verdict = tcc_verdict(slot_step[s3].rules, mask_previous, enable_previous);
      expect_valid = 1'b1;
      expect_desc = slot_step[s3].desc;
      expect_code = verdict;
      expect_cycle = slot_cycle[s3];
      if (verdict != 16'h0000)
        expect_lost = queue.push(tcc_context(slot_step[s3].desc, slot_step[s3].prior,
                                             slot_step[s3].previous, ts_previous, 2'd0, verdict));
      slot_live[s3] = 1'b0;
    end

    // state cleared while any registered copy of bist_mode is 1
    if (mode_registered != 3'b000)
      model.clear();

    // acceptance
    slot = int'(cycle % SLOTS);
    slot_live[slot] = 1'b0;
    if (drive_valid && !drive_bist_mode && mode_registered == 3'b000) begin
      last_step = model.step(drive_desc);
      last_accepted = 1'b1;
      last_accept_cycle = cycle;
      accepted_count++;
      slot_live[slot] = 1'b1;
      slot_cycle[slot] = cycle;
      slot_step[slot] = last_step;
    end

    mode_registered = {mode_registered[1:0], drive_bist_mode};
    ts_previous = port.ts_value;
    enable_previous = drive_enable;
    mask_previous = drive_mask;
  endtask

  // ONE CYCLE
  task step();
    @(negedge port.clk_core);
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      $finish;
    end
    if (trace)
      $display("cycle %0d: verd %b %h %h ctx %b %0d %h lost %b credit %b | bist %b %b done %b",
               cycle, port.verd_valid, port.verd_desc, port.verd_code, port.ctx_valid, port.ctx_beat,
               port.ctx_data, port.ctx_lost, port.ctx_credit, port.bist_mode, port.bist_start, port.bist_done);
    check_outputs();
    apply_inputs();
    model_cycle();
    if (trace && drive_valid)
      $display("cycle %0d: present %h accepted %b rules %h cfg %b %h", cycle, drive_desc, last_accepted,
               last_step.rules, drive_enable, drive_mask);
    drive_bist_start = 1'b0;
  endtask

  // Input changes go through these tasks, because Verilator 5.046 dropped a plain
  // assignment to a class member that a later loop of timed calls reads.
  task set_reset(bit asserted);
    drive_rst_n = !asserted;
  endtask

  // A fall of bist_mode stops a run one cycle later. A run whose last compare
  // comes before that cycle still completes, with bist_done rising by then.
  task set_bist_mode(bit mode);
    drive_bist_mode = mode;
    if (!mode && bist_phase == BIST_RUNNING) begin
      bist_stop_cycle = cycle + 1;
      if (bist_latency == 0 && bist_stop_cycle + 1 >= bist_taken + 1280)
        fail("traffic: bist_mode falls near the end of a run before any run has given the latency");
      if (bist_latency == 0 || bist_taken + bist_latency > bist_stop_cycle + 1)
        bist_phase = BIST_STOPPED;
    end
  endtask

  task configure(bit enable, logic [15:0] mask);
    drive_enable = enable;
    drive_mask = mask;
  endtask

  task set_credit_manual(bit manual);
    credit_manual = manual;
  endtask

  task idle(int cycles);
    drive_valid = 1'b0;
    repeat (cycles) step();
  endtask

  task send(logic [127:0] desc);
    drive_valid = 1'b1;
    drive_desc = desc;
    step();
    drive_valid = 1'b0;
  endtask

  task send_gap(logic [127:0] desc, int gap);
    send(desc);
    idle(gap);
  endtask

  task reset_dut(int cycles);
    set_reset(1'b1);
    drive_valid = 1'b0;
    repeat (cycles) step();
    set_reset(1'b0);
  endtask

  // let the pipeline and the queue empty, with credits returned
  task drain();
    bit manual;
    manual = credit_manual;
    set_credit_manual(1'b0);
    idle(8);
    for (int i = 0; i < 400 && !queue.empty(); i++)
      step();
    if (!queue.empty())
      fail($sformatf("%0d contexts still queued after draining", queue.entry.size()));
    idle(4);
    set_credit_manual(manual);
  endtask

  // TRAFFIC FROM THE MODEL STATE
  function tcc_state_t state_of(int unsigned conn);
    return tcc_state_t'(model.state(conn));
  endfunction

  function tcc_side_t side_of(int unsigned conn, bit x);
    return tcc_side(state_of(conn), x);
  endfunction

  // bytes that side d may still send inside the receiver's window
  function longint room(int unsigned conn, bit d);
    tcc_state_t  state;
    tcc_side_t   own;
    tcc_side_t   peer;
    longint      rwnd;
    logic [31:0] used;
    state = state_of(conn);
    own = tcc_side(state, d);
    peer = tcc_side(state, !d);
    rwnd = longint'(peer.wnd) << tcc_scale(state, !d);
    used = own.nxt - peer.hack;
    if (longint'(used) >= rwnd)
      return 0;
    return rwnd - longint'(used);
  endfunction

  function logic [127:0] syn_desc(int unsigned conn, logic [31:0] isn, logic [15:0] win,
                                            bit wsp, logic [3:0] wsv);
    return tcc_make_desc(conn, 1'b0, isn, 32'd0, win, FLAG_SYN, 16'd0, wsv, wsp);
  endfunction

  function logic [127:0] synack_desc(int unsigned conn, logic [31:0] isn, logic [15:0] win,
                                               bit wsp, logic [3:0] wsv);
    return tcc_make_desc(conn, 1'b1, isn, side_of(conn, 1'b0).nxt, win, FLAG_SYN | FLAG_ACK, 16'd0, wsv, wsp);
  endfunction

  // in-order segment of side d acknowledging everything the peer sent
  function logic [127:0] data_desc(int unsigned conn, bit d, int len,
                                             logic [8:0] flags = FLAG_ACK | FLAG_PSH, bit wsp = 1'b0);
    tcc_side_t own;
    tcc_side_t peer;
    own = side_of(conn, d);
    peer = side_of(conn, !d);
    return tcc_make_desc(conn, d, own.nxt, peer.nxt, own.wnd, flags, 16'(len), 4'd0, wsp);
  endfunction

  function logic [127:0] dup_ack_desc(int unsigned conn, bit d);
    tcc_side_t own;
    own = side_of(conn, d);
    return tcc_make_desc(conn, d, own.nxt, own.hack, own.wnd, FLAG_ACK, 16'd0);
  endfunction

  // the oldest data of side d not yet acknowledged
  function logic [127:0] retransmit_desc(int unsigned conn, bit d, int len,
                                         logic [8:0] flags = FLAG_ACK | FLAG_PSH);
    tcc_side_t   own;
    tcc_side_t   peer;
    logic [31:0] start;
    logic [31:0] outstanding;
    own = side_of(conn, d);
    peer = side_of(conn, !d);
    start = peer.hack;
    outstanding = own.nxt - peer.hack;
    if (outstanding == 0 || outstanding[31]) begin
      start = own.nxt - 32'(len);
    end else if (longint'(outstanding) < len) begin
      len = int'(outstanding);
    end
    return tcc_make_desc(conn, d, start, peer.nxt, own.wnd, flags, 16'(len));
  endfunction

  function logic [127:0] rst_desc(int unsigned conn, bit d);
    return tcc_make_desc(conn, d, side_of(conn, d).nxt, 32'd0, 16'd0, FLAG_RST, 16'd0);
  endfunction

  // next conformant segment of a connection, opening it when needed
  function logic [127:0] legal_desc(int unsigned conn);
    tcc_state_t state;
    bit         d;
    int         len;
    state = state_of(conn);
    case (state.st)
      ST_CLOSED:
        return syn_desc(conn, random32(), WINDOW, random_below(2) == 0, 4'(random_below(16)));
      ST_SYN_SENT:
        return synack_desc(conn, random32(), WINDOW, random_below(2) == 0, 4'(random_below(16)));
      ST_SYN_RCVD:
        return data_desc(conn, 1'b0, 0, FLAG_ACK);
      ST_ESTABLISHED: begin
        d = random_below(2) == 1;
        len = 1 + int'(random_below(1460));
        if (room(conn, d) < len)
          return data_desc(conn, !d, 0, FLAG_ACK);
        return data_desc(conn, d, len);
      end
      ST_FIN_0:
        return data_desc(conn, 1'b1, 0, FLAG_ACK | FLAG_FIN);
      ST_FIN_1:
        return data_desc(conn, 1'b0, 0, FLAG_ACK | FLAG_FIN);
      default:
        if (random_below(2) == 0)
          return rst_desc(conn, 1'b0);
        else
          return syn_desc(conn, random32(), WINDOW, random_below(2) == 0, 4'(random_below(16)));
    endcase
  endfunction

  // a segment that fails the given rule on an established connection
  function logic [127:0] violation_desc(int unsigned conn, int rule);
    tcc_state_t  state;
    tcc_side_t   own;
    tcc_side_t   peer;
    bit          d;
    longint      rwnd;
    d = random_below(2) == 1;
    state = state_of(conn);
    own = tcc_side(state, d);
    peer = tcc_side(state, !d);
    rwnd = longint'(peer.wnd) << tcc_scale(state, !d);
    case (rule)
      RULE_SEQ_OUT_OF_WINDOW:
        return tcc_make_desc(conn, d, peer.hack + 32'(rwnd) + 32'd100, peer.nxt, own.wnd,
                             FLAG_ACK | FLAG_PSH, 16'd100);
      RULE_WINDOW_SHRINK:
        return tcc_make_desc(conn, d, own.nxt, own.hack, own.wnd - 16'd1, FLAG_ACK, 16'd0);
      RULE_ACK_UNSENT:
        return tcc_make_desc(conn, d, own.nxt, peer.nxt + 32'd1000, own.wnd, FLAG_ACK, 16'd0);
      RULE_ACK_TOO_OLD:
        return tcc_make_desc(conn, d, own.nxt, own.hack - 32'd70000, own.wnd, FLAG_ACK, 16'd0);
      RULE_ACK_FLAG_MISSING:
        return tcc_make_desc(conn, d, own.nxt, peer.nxt, own.wnd, FLAG_PSH, 16'd10);
      RULE_RETRANSMIT:
        return retransmit_desc(conn, d, 200);
      RULE_SYN_ON_OPEN:
        return tcc_make_desc(conn, 1'b0, state.side0.nxt, 32'd0, state.side0.wnd, FLAG_SYN, 16'd0);
      RULE_ILLEGAL_FLAGS:
        return tcc_make_desc(conn, d, own.nxt, peer.nxt, own.wnd,
                             random_below(2) == 0 ? 9'h000 : (FLAG_SYN | FLAG_FIN), 16'd0);
      RULE_NO_HANDSHAKE:
        return tcc_make_desc(conn, d, 32'd5000, 32'd7000, WINDOW, FLAG_ACK | FLAG_PSH, 16'd64);
      RULE_RST_OUT_OF_WINDOW:
        return tcc_make_desc(conn, d, own.nxt + 32'd7, 32'd0, 16'd0, FLAG_RST, 16'd0);
      RULE_WSCALE_ON_NON_SYN:
        return data_desc(conn, d, room(conn, d) > 64 ? 64 : 0, FLAG_ACK | FLAG_PSH, 1'b1);
      RULE_ILLEGAL_TRANSITION:
        return tcc_make_desc(conn, 1'b1, 32'd12345, 32'd777, WINDOW, FLAG_SYN | FLAG_ACK, 16'd0);
      default:
        return data_desc(conn, d, 0, FLAG_ACK, 1'b1);
    endcase
  endfunction

  // bench traffic that does not do what it was built for is a bench fault
  task expect_rules(bit conformant, int rule = -1);
    if (!last_accepted) begin
      fail("traffic: descriptor not accepted by the model");
      return;
    end
    if (conformant && last_step.rules != 16'h0000)
      fail($sformatf("traffic: conformant descriptor %h fails rules %h", last_step.desc, last_step.rules));
    if (!conformant && rule < 0 && last_step.rules == 16'h0000)
      fail($sformatf("traffic: violation %h fails no rule", last_step.desc));
    if (!conformant && rule >= 0 && !last_step.rules[rule])
      fail($sformatf("traffic: descriptor %h does not fail rule %0d (rules %h)",
                     last_step.desc, rule, last_step.rules));
  endtask

  task open_connection(int unsigned conn, int gap, logic [15:0] peer_window = WINDOW,
                                 bit wsp = 1'b0);
    send_gap(syn_desc(conn, random32(), WINDOW, wsp, 4'd7), gap);
    expect_rules(1'b1);
    send_gap(synack_desc(conn, random32(), peer_window, wsp, 4'd5), gap);
    expect_rules(1'b1);
    send_gap(data_desc(conn, 1'b0, 0, FLAG_ACK), gap);
    expect_rules(1'b1);
  endtask

  // WORKLOAD
  task run_workload();
    int unsigned conns [64];
    int          kinds [8];
    int unsigned conn;

    kinds = '{RULE_WSCALE_ON_NON_SYN, RULE_RETRANSMIT, RULE_SEQ_OUT_OF_WINDOW, RULE_ACK_UNSENT,
              RULE_SYN_ON_OPEN, RULE_RST_OUT_OF_WINDOW, RULE_ILLEGAL_FLAGS, RULE_ACK_FLAG_MISSING};
    for (int i = 0; i < 64; i++)
      conns[i] = (i * 37 + 11) % CONNECTIONS;

    measuring = 1'b1;
    for (int k = 0; k < 2400; k++) begin
      if (k % 4 == 3) begin
        conn = conns[random_below(64)];
        for (int tries = 0; tries < 8 && state_of(conn).st != ST_ESTABLISHED; tries++)
          conn = conns[random_below(64)];
        if (state_of(conn).st == ST_ESTABLISHED)
          send(violation_desc(conn, kinds[(k / 4) % 8]));
        else
          send(violation_desc(conn, RULE_ILLEGAL_FLAGS));
        expect_rules(1'b0);
      end else begin
        send(legal_desc(conns[random_below(64)]));
        expect_rules(1'b1);
      end
    end
    idle(5);
    measuring = 1'b0;

    if (latency_lowest != LATENCY || latency_highest != LATENCY)
      fail($sformatf("latency %0d to %0d cycles", latency_lowest, latency_highest));
    $display("FIGURE mpps %0d", int'($floor(mpps_lowest)));
    $display("FIGURE latency_cycles %0d", latency_highest);
  endtask

  // FORWARDING
  // one connection through handshake, data, duplicate ACKs, retransmissions,
  // window changes and close, every descriptor a given gap after the last
  task forward_sequence(int unsigned conn, int gap);
    open_connection(conn, gap, WINDOW, 1'b1);

    // side 1's window from the SYN-ACK is unscaled, the next one is scaled
    send_gap(tcc_make_desc(conn, 1'b1, side_of(conn, 1'b1).nxt, side_of(conn, 1'b0).nxt, 16'd2047,
                           FLAG_ACK, 16'd0), gap);
    expect_rules(1'b1);
    send_gap(tcc_make_desc(conn, 1'b1, side_of(conn, 1'b1).nxt, side_of(conn, 1'b0).nxt, 16'd2000,
                           FLAG_ACK, 16'd0), gap);
    expect_rules(1'b0, RULE_WINDOW_SHRINK);

    send_gap(data_desc(conn, 1'b0, 100), gap);
    send_gap(data_desc(conn, 1'b0, 200), gap);
    send_gap(data_desc(conn, 1'b0, 50, FLAG_ACK | FLAG_PSH, 1'b1), gap);
    expect_rules(1'b0, RULE_WSCALE_ON_NON_SYN);
    send_gap(data_desc(conn, 1'b1, 300), gap);
    send_gap(data_desc(conn, 1'b0, 0, FLAG_ACK), gap);

    // duplicate ACKs of side 1, the third one flagged
    send_gap(data_desc(conn, 1'b0, 500), gap);
    for (int i = 0; i < 4; i++) begin
      send_gap(dup_ack_desc(conn, 1'b1), gap);
      if (i == 2)
        expect_rules(1'b0, RULE_DUP_ACK_3);
      else
        expect_rules(1'b1);
    end
    send_gap(data_desc(conn, 1'b1, 20, FLAG_ACK | FLAG_PSH, 1'b1), gap);

    // retransmissions of side 0 up to the limit
    send_gap(data_desc(conn, 1'b0, 400), gap);
    for (int i = 0; i < 10; i++) begin
      send_gap(retransmit_desc(conn, 1'b0, 100 + i), gap);
      expect_rules(1'b0, i >= 8 ? RULE_RETX_LIMIT : RULE_RETRANSMIT);
    end
    send_gap(data_desc(conn, 1'b0, 40), gap);
    send_gap(data_desc(conn, 1'b0, 40, FLAG_ACK | FLAG_PSH, 1'b1), gap);

    // window shrink and use of the new window
    send_gap(violation_desc(conn, RULE_WINDOW_SHRINK), gap);
    send_gap(data_desc(conn, 1'b0, 30, FLAG_ACK | FLAG_PSH, 1'b1), gap);
    send_gap(data_desc(conn, 1'b1, 30, FLAG_ACK | FLAG_PSH, 1'b1), gap);

    // a FIN below nxt moves no state, so data may follow
    send_gap(data_desc(conn, 1'b0, 60), gap);
    send_gap(retransmit_desc(conn, 1'b0, 30, FLAG_ACK | FLAG_FIN), gap);
    expect_rules(1'b0, RULE_RETRANSMIT);
    send_gap(data_desc(conn, 1'b0, 20), gap);
    expect_rules(1'b1);
    send_gap(data_desc(conn, 1'b1, 0, FLAG_ACK, 1'b1), gap);

    // close from both sides, data after FIN, reset and reopen
    send_gap(data_desc(conn, 1'b0, 10, FLAG_ACK | FLAG_FIN), gap);
    send_gap(data_desc(conn, 1'b1, 60), gap);
    send_gap(data_desc(conn, 1'b0, 5), gap);
    expect_rules(1'b0, RULE_DATA_AFTER_FIN);
    send_gap(data_desc(conn, 1'b1, 0, FLAG_ACK | FLAG_FIN), gap);
    send_gap(data_desc(conn, 1'b1, 0, FLAG_ACK, 1'b1), gap);
    send_gap(data_desc(conn, 1'b1, 8), gap);
    expect_rules(1'b0, RULE_DATA_AFTER_FIN);
    send_gap(data_desc(conn, 1'b0, 8), gap);
    expect_rules(1'b0, RULE_DATA_AFTER_FIN);
    send_gap(rst_desc(conn, 1'b1), gap);
    expect_rules(1'b1);
    send_gap(data_desc(conn, 1'b0, 5, FLAG_ACK | FLAG_PSH), gap);
    expect_rules(1'b0, RULE_NO_HANDSHAKE);
    open_connection(conn, gap);
    send_gap(data_desc(conn, 1'b1, 70, FLAG_ACK | FLAG_PSH, 1'b1), gap);

    // a new SYN ends CLOSING
    send_gap(data_desc(conn, 1'b0, 0, FLAG_ACK | FLAG_FIN), gap);
    send_gap(data_desc(conn, 1'b1, 0, FLAG_ACK | FLAG_FIN), gap);
    open_connection(conn, gap);
    send_gap(data_desc(conn, 1'b0, 30, FLAG_ACK | FLAG_PSH, 1'b1), gap);
  endtask

  // one descriptor that changes the connection, or shows its state in a context
  function logic [127:0] mixed_desc(int unsigned conn, int index);
    if (state_of(conn).st != ST_ESTABLISHED)
      return legal_desc(conn);
    case (index % 6)
      0: return data_desc(conn, 1'b0, 1 + int'(random_below(300)));
      1: return data_desc(conn, 1'b1, 1 + int'(random_below(300)), FLAG_ACK | FLAG_PSH, 1'b1);
      2: return dup_ack_desc(conn, 1'b1);
      3: return retransmit_desc(conn, 1'b0, 50);
      4: return data_desc(conn, 1'b0, 0, FLAG_ACK, 1'b1);
      default: return legal_desc(conn);
    endcase
  endfunction

  task run_forward();
    int unsigned pair [3];
    int          gaps [8];
    string       patterns [5];

    for (int gap = 0; gap <= 4; gap++)
      forward_sequence((16 + 129 * gap) % CONNECTIONS, gap);
    drain();

    // same bank and neighbouring rows, and the same row in another bank
    pair = '{2 * 128 + 10, 2 * 128 + 11, 1 * 128 + 10};
    gaps = '{0, 0, 1, 0, 2, 0, 3, 4};
    patterns = '{"AB", "AAB", "ABB", "ABBA", "ACAB"};
    foreach (pair[i])
      open_connection(pair[i], 0);
    foreach (patterns[p]) begin
      for (int k = 0; k < 48; k++) begin
        byte         letter;
        int unsigned conn;
        letter = patterns[p][k % patterns[p].len()];
        conn = (letter == "A") ? pair[0] : (letter == "B") ? pair[1] : pair[2];
        send_gap(mixed_desc(conn, k), (p == 0) ? 0 : gaps[k % 8]);
      end
      drain();
    end
  endtask

  // RULES
  // directed case for one rule on a fresh connection
  task rule_case(int unsigned conn, int rule);
    case (rule)
      RULE_ZERO_WINDOW_DATA: begin
        open_connection(conn, 1, 16'd0);
        send_gap(data_desc(conn, 1'b0, 100), 1);
      end
      RULE_DUP_ACK_3: begin
        open_connection(conn, 1);
        send_gap(data_desc(conn, 1'b0, 100), 1);
        send_gap(dup_ack_desc(conn, 1'b1), 0);
        send_gap(dup_ack_desc(conn, 1'b1), 2);
        send_gap(dup_ack_desc(conn, 1'b1), 1);
      end
      RULE_RETRANSMIT: begin
        open_connection(conn, 1);
        send_gap(data_desc(conn, 1'b0, 100), 1);
        send_gap(retransmit_desc(conn, 1'b0, 100), 1);
      end
      RULE_RETX_LIMIT: begin
        open_connection(conn, 1);
        send_gap(data_desc(conn, 1'b0, 100), 1);
        for (int i = 0; i < 9; i++)
          send_gap(retransmit_desc(conn, 1'b0, 100), i % 3);
      end
      RULE_DATA_AFTER_FIN: begin
        open_connection(conn, 1);
        send_gap(data_desc(conn, 1'b0, 0, FLAG_ACK | FLAG_FIN), 1);
        send_gap(data_desc(conn, 1'b0, 10), 1);
      end
      RULE_NO_HANDSHAKE, RULE_ILLEGAL_TRANSITION:
        send_gap(violation_desc(conn, rule), 1);
      default: begin
        open_connection(conn, 1);
        send_gap(data_desc(conn, 1'b1, 100), 1);
        send_gap(violation_desc(conn, rule), 1);
      end
    endcase
    expect_rules(1'b0, rule);
  endtask

  // a descriptor that always fails, so that its context shows the state
  function logic [127:0] probe_desc(int unsigned conn, int rule);
    if (rule == RULE_ILLEGAL_FLAGS)
      return tcc_make_desc(conn, 1'b0, side_of(conn, 1'b0).nxt, 32'd0, 16'd0, FLAG_ACK, 16'd0, 4'd3, 1'b1);
    return tcc_make_desc(conn, 1'b0, side_of(conn, 1'b0).nxt, 32'd0, 16'd0, 9'h000, 16'd0);
  endfunction

  task run_rules();
    int unsigned conn;
    conn = 3;
    for (int rule = 0; rule < 16; rule++) begin
      for (int variant = 0; variant < 3; variant++) begin
        conn = (conn + 67) % CONNECTIONS;
        configure(variant != 2, (variant == 1) ? 16'(1 << rule) : 16'h0000);
        rule_case(conn, rule);
        idle(5);
        configure(1'b1, drive_mask);
        send_gap(probe_desc(conn, rule), 1);
        expect_rules(1'b0);
        drain();
      end
    end
    configure(1'b1, 16'h0000);
    if (rules_seen != 16'hFFFF)
      fail($sformatf("rules never seen in a verdict: %h", ~rules_seen));
  endtask

  // ACCEPTANCE
  // a dropped segment must leave the state as it was, so in-order traffic stays conformant
  task run_accept();
    int          kinds [4];
    int unsigned conn;
    logic [127:0] bad;
    conn = 40;
    kinds = '{RULE_SEQ_OUT_OF_WINDOW, RULE_RST_OUT_OF_WINDOW, RULE_ACK_UNSENT, RULE_SYN_ON_OPEN};
    foreach (kinds[k]) begin
      for (int gap = 0; gap <= 3; gap++) begin
        tcc_side_t own;
        tcc_side_t peer;
        conn = (conn + 131) % CONNECTIONS;
        send_gap(syn_desc(conn, 32'd999, WINDOW, 1'b0, 4'd0), 0);
        send_gap(synack_desc(conn, 32'd50000, WINDOW, 1'b0, 4'd0), 0);
        send_gap(data_desc(conn, 1'b0, 0, FLAG_ACK), 0);
        own = side_of(conn, 1'b0);
        peer = side_of(conn, 1'b1);
        case (kinds[k])
          RULE_SEQ_OUT_OF_WINDOW:
            bad = tcc_make_desc(conn, 1'b0, 32'd900000, peer.nxt, own.wnd, FLAG_ACK | FLAG_PSH, 16'd100);
          RULE_RST_OUT_OF_WINDOW:
            bad = tcc_make_desc(conn, 1'b0, 32'd900000, 32'd0, 16'd0, FLAG_RST, 16'd0);
          RULE_ACK_UNSENT:
            bad = tcc_make_desc(conn, 1'b0, own.nxt, peer.nxt + 32'd100000, own.wnd, FLAG_ACK | FLAG_PSH, 16'd100);
          default:
            bad = tcc_make_desc(conn, 1'b0, 32'd900000, 32'd0, own.wnd, FLAG_SYN, 16'd0);
        endcase
        send_gap(bad, gap);
        expect_rules(1'b0, kinds[k]);
        if (last_step.accept)
          fail("traffic: the bad segment is accepted by the model");
        send_gap(data_desc(conn, 1'b0, 100), gap);
        expect_rules(1'b1);
        send_gap(data_desc(conn, 1'b1, 200), gap);
        expect_rules(1'b1);
        send_gap(data_desc(conn, 1'b0, 300), 0);
        expect_rules(1'b1);
        send_gap(data_desc(conn, 1'b0, 0, FLAG_ACK, 1'b1), 0);
        expect_rules(1'b0, RULE_WSCALE_ON_NON_SYN);
        drain();
      end
    end
  endtask

  // VIOLATION QUEUE
  task grant(int credits);
    credit_grant += credits;
  endtask

  task burst(int unsigned conn, int count, int gap);
    for (int i = 0; i < count; i++) begin
      send_gap(data_desc(conn, 1'b0, 8, FLAG_ACK | FLAG_PSH, 1'b1), gap);
      expect_rules(1'b0, RULE_WSCALE_ON_NON_SYN);
    end
  endtask

  task run_queue();
    int unsigned conn;
    conn = 77;
    set_credit_manual(1'b1);
    open_connection(conn, 0);

    // no credits returned, so three contexts leave, two wait and the rest are lost
    burst(conn, 8, 0);
    idle(30);
    if (queue.lost == 0)
      fail("traffic: no context lost with the queue full");

    // credits one at a time, contexts split by idle cycles
    for (int i = 0; i < 6; i++) begin
      grant(1);
      idle(3);
    end
    burst(conn, 3, 1);

    // four credits while violations arrive every cycle, so a push meets the pop of beat 3
    grant(4);
    burst(conn, 6, 0);
    idle(10);
    grant(2);
    burst(conn, 4, 0);
    grant(3);
    burst(conn, 4, 2);
    idle(20);

    // with credits returned promptly, one context every four cycles flows without loss
    set_credit_manual(1'b0);
    idle(30);
    begin
      longint lost_before;
      lost_before = queue.lost;
      for (int i = 0; i < 40; i++) begin
        send(data_desc(conn, 1'b1, 4, FLAG_ACK | FLAG_PSH, i % 4 == 3));
        expect_rules(i % 4 != 3);
      end
      idle(10);
      if (queue.lost != lost_before)
        fail("one context every four cycles lost contexts");
    end
    burst(conn, 5, 0);
    drain();
    if (lost_count == 0 || context_count == 0)
      fail("traffic: queue test saw no loss or no context");
  endtask

  // CORE RESET
  task run_reset();
    int unsigned conns [4];
    conns = '{5, 133, 261, 389};
    foreach (conns[i])
      open_connection(conns[i], 0);

    // mid-traffic with the queue backed up
    set_credit_manual(1'b1);
    for (int k = 0; k < 24; k++)
      send(k % 3 == 0 ? violation_desc(conns[k % 4], RULE_WSCALE_ON_NON_SYN) : legal_desc(conns[k % 4]));
    grant(5);
    for (int k = 0; k < 3; k++)
      send(violation_desc(conns[k], RULE_WSCALE_ON_NON_SYN));

    // three cycles of reset with descriptors presented
    grant(-credit_grant);
    set_reset(1'b1);
    for (int k = 0; k < 3; k++)
      send(syn_desc(20 + k, 32'd1, WINDOW, 1'b0, 4'd0));
    set_reset(1'b0);

    // first cycle after reset, accepted with cleared state
    send(data_desc(conns[0], 1'b0, 10));
    expect_rules(1'b0, RULE_NO_HANDSHAKE);
    if (last_step.prior != '0 || last_step.previous != '0)
      fail("traffic: model not cleared by reset");
    send(syn_desc(conns[1], 32'd100, WINDOW, 1'b0, 4'd0));
    expect_rules(1'b1);

    // credit counter at its reset value, so three contexts leave and no more
    burst(conns[0], 5, 3);
    idle(30);
    if (queue.beats_sent != CTX_CREDITS)
      fail($sformatf("%0d beats sent after reset without credits, expected %0d", queue.beats_sent, CTX_CREDITS));
    set_credit_manual(1'b0);
    drain();

    // one-cycle reset in mid-traffic, during a context
    open_connection(conns[2], 0);
    for (int k = 0; k < 10; k++)
      send(k % 2 == 0 ? violation_desc(conns[2], RULE_WSCALE_ON_NON_SYN) : legal_desc(conns[2]));
    set_reset(1'b1);
    send(legal_desc(conns[2]));
    set_reset(1'b0);
    send(data_desc(conns[2], 1'b1, 10));
    expect_rules(1'b0, RULE_NO_HANDSHAKE);
    for (int k = 0; k < 20; k++)
      send(k % 4 == 0 ? violation_desc(conns[3], RULE_NO_HANDSHAKE) : legal_desc(conns[3]));
    drain();
  endtask

  // MBIST
  task bist_start_pulse();
    // taken once the pipeline is empty and the registered mode is 1, ignored without the mode
    if (drive_bist_mode || mode_registered[0]) begin
      bist_phase = BIST_RUNNING;
      bist_taken = mode_registered[0] ? cycle + 1 : cycle + 2;
      if (last_accept_cycle + LATENCY > bist_taken)
        bist_taken = last_accept_cycle + LATENCY;
    end
    drive_bist_start = 1'b1;
    step();
  endtask

  task wait_bist_done();
    for (int i = 0; i < 1400 && bist_phase == BIST_RUNNING; i++)
      step();
  endtask

  // leave MBIST mode with a descriptor every cycle, the fourth being the first accepted
  task leave_mbist(int unsigned conn);
    set_bist_mode(1'b0);
    for (int k = 0; k < 3; k++) begin
      send(syn_desc(30 + k, 32'd1, WINDOW, 1'b0, 4'd0));
      if (last_accepted)
        fail("traffic: model accepts within three cycles of MBIST mode");
    end
    send(data_desc(conn, 1'b0, 10));
    expect_rules(1'b0, RULE_NO_HANDSHAKE);
    if (last_step.prior != '0 || last_step.previous != '0)
      fail("traffic: model not cleared by MBIST mode");
  endtask

  // A start taken at once after a reset, then bist_mode held for each length
  // around the run's end. Lengths count the cycles with bist_mode 1, the start's
  // included, so the run stops after as many cycles as the length.
  localparam int HOLD_SHORTEST = 1270;
  localparam int HOLD_LONGEST = 1295;

  task sweep_bist_hold();
    int     completed;
    int     stopped;
    bit     expect_done;
    longint done_cycle;

    completed = 0;
    stopped = 0;
    for (int hold = HOLD_SHORTEST; hold <= HOLD_LONGEST; hold++) begin
      reset_dut(4);
      set_bist_mode(1'b1);
      bist_expect_fail = '0;
      bist_expect_addr = '0;
      bist_start_pulse();
      idle(hold - 1);
      set_bist_mode(1'b0);
      expect_done = bist_phase != BIST_STOPPED;

      // watch past the latest bist_done
      done_cycle = 0;
      while (cycle < bist_taken + 1300) begin
        step();
        if (port.bist_done === 1'b1 && done_cycle == 0)
          done_cycle = cycle;
      end

      if (expect_done && done_cycle == 0)
        fail($sformatf("bist_mode held %0d cycles: bist_done low, expected %0d cycles after the start was taken, before the stop at %0d",
                       hold, bist_latency, hold));
      else if (!expect_done && done_cycle != 0)
        fail($sformatf("bist_mode held %0d cycles: bist_done rose %0d cycles after the start was taken, expected low after the stop at %0d",
                       hold, done_cycle - bist_taken, hold));
      if (done_cycle != 0)
        completed++;
      else
        stopped++;
    end
    $display("test=%s: bist_mode held %0d to %0d cycles, %0d runs completed, %0d stopped",
             test_name, HOLD_SHORTEST, HOLD_LONGEST, completed, stopped);
    if (completed == 0 || stopped == 0)
      fail("traffic: bist_mode lengths gave only one outcome");
  endtask

  task run_mbist();
    int unsigned conns [4];
    longint      start_cycle;
    conns = '{7, 135, 263, 391};
    foreach (conns[i])
      open_connection(conns[i], 0);
    for (int k = 0; k < 16; k++)
      send(k % 2 == 0 ? violation_desc(conns[k % 4], RULE_WSCALE_ON_NON_SYN) : legal_desc(conns[k % 4]));

    // a start without the mode is ignored, also once the mode comes
    bist_start_pulse();
    idle(2);

    // a one-cycle mode pulse two cycles after a descriptor of a connection used right after
    send(legal_desc(conns[0]));
    send(legal_desc(conns[1]));
    set_bist_mode(1'b1);
    send(legal_desc(conns[0]));
    leave_mbist(conns[0]);
    open_connection(conns[0], 0);

    // mode alone in mid-traffic, the memories keeping their words
    for (int k = 0; k < 8; k++)
      send(k % 2 == 0 ? violation_desc(conns[k % 4], RULE_WSCALE_ON_NON_SYN) : legal_desc(conns[k % 4]));
    set_bist_mode(1'b1);
    for (int k = 0; k < 12; k++)
      send(violation_desc(conns[k % 4], RULE_NO_HANDSHAKE));
    leave_mbist(conns[1]);
    foreach (conns[i])
      if (i != 1)
        open_connection(conns[i], 0);
    open_connection(conns[1], 0);

    // a start in the first cycle of the mode, held while the pipeline drains
    for (int k = 0; k < 16; k++)
      send(k % 2 == 1 ? violation_desc(conns[k % 4], RULE_WSCALE_ON_NON_SYN) : legal_desc(conns[k % 4]));

    // The last descriptor goes alone, so that for one cycle it is the only one
    // in flight and sits in S2.
    idle(1);
    send(legal_desc(conns[3]));
    set_bist_mode(1'b1);
    drive_valid = 1'b1;
    drive_desc = legal_desc(conns[2]);
    bist_expect_fail = '0;
    bist_expect_addr = '0;
    bist_start_pulse();
    for (int i = 0; i < 1400 && bist_phase == BIST_RUNNING; i++) begin
      drive_valid = random_below(2) == 1;
      drive_desc = legal_desc(conns[i % 4]);
      step();
    end
    drive_valid = 1'b0;

    // a run from an idle pipeline gives the figure
    idle(10);
    start_cycle = cycle + 1;
    $display("FIGURE mbist_start_ns %0d", int'($realtime));
    bist_start_pulse();
    wait_bist_done();
    $display("FIGURE mbist_end_ns %0d", int'($realtime));
    $display("FIGURE mbist_cycles %0d", bist_done_cycle - start_cycle);
    idle(3);
    leave_mbist(conns[2]);
    foreach (conns[i])
      open_connection(conns[i], 0);
    for (int k = 0; k < 40; k++)
      send(k % 4 == 3 ? violation_desc(conns[k % 4], RULE_RETRANSMIT) : legal_desc(conns[k % 4]));

    // a run cut short by the end of the mode never completes
    set_bist_mode(1'b1);
    idle(8);
    bist_start_pulse();
    idle(300);
    leave_mbist(conns[3]);
    for (int k = 0; k < 1300; k++)
      send(k % 4 == 3 ? violation_desc(conns[k % 4], RULE_WSCALE_ON_NON_SYN) : legal_desc(conns[k % 4]));
    drain();

    // the core reset clears the result
    reset_dut(2);
    open_connection(conns[0], 0);

    sweep_bist_hold();
  endtask

  // true when part occurs in name
  function bit name_has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // MBIST WITH FAULTS
  // Each macro's result comes from the March C- model, given the faults that
  // the plusargs put into that macro's instance.
  localparam int STOP_MARGIN = 16;      // engine start and compare delay, in operations
  localparam int LATE_STOP = 860;       // element 3 past row 25, element 4 not begun
  localparam int EARLY_STOP = 340;      // late in element 1, before element 2

  tcc_march_macro march [BIST_MACROS];

  function bit setup_march();
    string       stuck_part;
    string       fault_part;
    string       kind;
    int unsigned stuck_row;
    int unsigned stuck_bit;
    int unsigned stuck_value;
    int unsigned aggressor;
    int unsigned victim;
    int unsigned fault_bit;
    bit          stuck_given;
    bit          fault_given;
    bit          stuck_found;
    bit          fault_found;

    stuck_given = $value$plusargs("tcc_stuck_inst=%s", stuck_part) && stuck_part.len() > 0;
    fault_given = $value$plusargs("tcc_fault_inst=%s", fault_part) && fault_part.len() > 0;
    if (!stuck_given && !fault_given) begin
      fail("mbist_fault needs +tcc_stuck_inst or +tcc_fault_inst");
      return 1'b0;
    end
    if (stuck_given && !$value$plusargs("tcc_stuck_row=%d", stuck_row)) begin
      fail("+tcc_stuck_inst needs +tcc_stuck_row");
      return 1'b0;
    end
    if (!$value$plusargs("tcc_stuck_bit=%d", stuck_bit))
      stuck_bit = 0;
    if (!$value$plusargs("tcc_stuck_value=%d", stuck_value))
      stuck_value = 0;
    if (fault_given) begin
      if (!$value$plusargs("tcc_fault=%s", kind) || (kind != "alias" && kind != "disturb")
          || !$value$plusargs("tcc_fault_aggressor=%d", aggressor)
          || !$value$plusargs("tcc_fault_victim=%d", victim)) begin
        fail("+tcc_fault_inst needs +tcc_fault=alias|disturb, +tcc_fault_aggressor and +tcc_fault_victim");
        return 1'b0;
      end
      if (!$value$plusargs("tcc_fault_bit=%d", fault_bit))
        fault_bit = 0;
    end

    stuck_found = 1'b0;
    fault_found = 1'b0;
    for (int m = 0; m < BIST_MACROS; m++) begin
      string name;
      name = $sformatf("g_bank[%0d].g_slice[%0d]", m / 3, m % 3);
      march[m] = new();
      if (stuck_given && name_has(name, stuck_part)) begin
        march[m].stuck_on = 1'b1;
        march[m].stuck_row = stuck_row;
        march[m].stuck_bit = stuck_bit;
        march[m].stuck_value = stuck_value[0];
        stuck_found = 1'b1;
      end
      if (fault_given && name_has(name, fault_part)) begin
        march[m].alias_on = kind == "alias";
        march[m].disturb_on = kind == "disturb";
        march[m].aggressor = aggressor;
        march[m].victim = victim;
        march[m].disturb_bit = fault_bit;
        fault_found = 1'b1;
      end
      march[m].run();
      if (march[m].unknown)
        fail($sformatf("macro %0d: the fault's outcome depends on the memory's initial contents", m));
      if (march[m].fail)
        $display("test=%s: macro %0d fails first at row %0d, operation %0d",
                 test_name, m, march[m].fail_row, march[m].fail_operation);
    end
    if (stuck_given && !stuck_found)
      fail({"no macro g_bank[B].g_slice[S] matches ", stuck_part});
    if (fault_given && !fault_found)
      fail({"no macro g_bank[B].g_slice[S] matches ", fault_part});
    return stuck_found || fault_found;
  endfunction

  // what a run shows once the given number of operations has been made
  function void expect_march(int operations);
    bist_expect_fail = '0;
    bist_expect_addr = '0;
    for (int m = 0; m < BIST_MACROS; m++) begin
      if (!march[m].fail)
        continue;
      if (march[m].fail_operation + STOP_MARGIN > operations && march[m].fail_operation < operations + STOP_MARGIN)
        fail($sformatf("traffic: macro %0d fails at operation %0d, too near the stop at %0d",
                       m, march[m].fail_operation, operations));
      if (march[m].fail_operation < operations) begin
        bist_expect_fail[m] = 1'b1;
        bist_expect_addr[7 * m +: 7] = 7'(march[m].fail_row);
      end
    end
  endfunction

  // end MBIST mode after the given number of cycles of a run
  task stop_march(int cycles);
    idle(cycles);
    expect_march(int'(cycle + 1 - bist_taken));
    set_bist_mode(1'b0);
    idle(10);
  endtask

  task run_mbist_fault();
    if (!setup_march())
      return;

    open_connection(9, 0);
    for (int k = 0; k < 12; k++)
      send(k % 4 == 3 ? violation_desc(9, RULE_WSCALE_ON_NON_SYN) : legal_desc(9));
    set_bist_mode(1'b1);
    idle(8);
    expect_march(BIST_ROWS * 10);
    if (bist_expect_fail == '0)
      fail("traffic: no fault expected");
    bist_start_pulse();
    wait_bist_done();
    idle(5);

    // Runs cut short keep what they found. The late stop falls between elements
    // 3 and 4, so an alias found only in element 4 (element 3 run upwards) shows.
    // The early stop falls between elements 1 and 2, so a disturb fault missed in
    // element 1 (an extra write during each read) shows.
    bist_start_pulse();
    stop_march(LATE_STOP);
    set_bist_mode(1'b1);
    idle(4);
    bist_start_pulse();
    stop_march(EARLY_STOP);

    open_connection(10, 0);
    drain();
  endtask

  // DESCRIPTOR CASES
  // each case from a freshly reset partition, back to back and then four cycles apart
  string case_files [$] = '{
    "tests/cases/closing_reopen.hex",
    "tests/cases/fin_orders.hex",
    "tests/cases/rst_crossing.hex",
    "tests/cases/rst_window_zero.hex",
    "tests/cases/synack_window_scale.hex",
    "tests/cases/synack_retransmit_window.hex",
    "tests/cases/fin_straddle.hex",
    "tests/cases/left_edge_straddle.hex",
    "tests/cases/fin_data_straddle.hex",
    "tests/cases/small_window_straddle.hex"
  };

  // Every descriptor line follows a comment that gives its verdict under the
  // reset configuration ("verdict 0000"), and the partition is held to it.
  task read_case(string path, output logic [127:0] descs [$], output logic [15:0] verdicts [$]);
    int          file;
    string       line;
    logic [127:0] desc;
    logic [15:0] code;
    bit          code_seen;
    descs.delete();
    verdicts.delete();
    code_seen = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        for (int i = 2; i + 11 < line.len(); i++)
          if (line.substr(i, i + 7) == "verdict " && $sscanf(line.substr(i + 8, i + 11), "%h", code) == 1) begin
            code_seen = 1'b1;
            break;
          end
      end else if ($sscanf(line, "%h", desc) == 1) begin
        if (!code_seen)
          fail($sformatf("%s: no verdict given for descriptor %h", path, desc));
        descs.push_back(desc);
        verdicts.push_back(code);
        code_seen = 1'b0;
      end
    end
    $fclose(file);
  endtask

  task run_cases();
    logic [127:0] descs [$];
    logic [15:0]  verdicts [$];
    int           replayed;
    replayed = 0;
    foreach (case_files[f]) begin
      read_case(case_files[f], descs, verdicts);
      if (descs.size() == 0) begin
        fail({"no descriptor read from ", case_files[f]});
        continue;
      end
      for (int gap = 0; gap <= 4; gap += 4) begin
        reset_dut(2);
        case_verdicts = verdicts;
        foreach (descs[i])
          send_gap(descs[i], gap);
        drain();
        if (case_verdicts.size() != 0)
          fail($sformatf("%s: %0d verdicts missing", case_files[f], case_verdicts.size()));
        case_verdicts.delete();
      end
      replayed++;
    end
    if (replayed == 0)
      fail("no case file replayed");
  endtask

  // RANDOM
  task run_random();
    int unsigned conns [6];
    int          seed;
    int          hold;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h1234_5678_9ABC_DEF1 ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    conns = '{2 * 128 + 20, 2 * 128 + 21, 1 * 128 + 20, 0 * 128 + 127, 3 * 128 + 0, 2 * 128 + 19};
    hold = 0;
    for (int k = 0; k < 3000; k++) begin
      int unsigned conn;
      int          choice;
      conn = conns[random_below(k % 200 < 100 ? 2 : 6)];
      choice = int'(random_below(100));
      if (choice < 45)
        drive_desc = legal_desc(conn);
      else if (choice < 60)
        drive_desc = mixed_desc(conn, int'(random_below(6)));
      else if (choice < 85)
        drive_desc = violation_desc(conn, int'(random_below(16)));
      else if (choice < 90)
        drive_desc = {random32(), random32(), random32(), random32()};
      else if (choice < 95) begin
        drive_desc = {random32(), random32(), random32(), random32()};
        drive_desc[8:0] = 9'(conn);
      end else
        drive_desc = rst_desc(conn, random_below(2) == 1);
      drive_valid = 1'b1;
      step();
      drive_valid = 1'b0;
      if (random_below(100) < 30)
        idle(int'(random_below(6)));

      // configuration changes
      if (random_below(100) < 3)
        configure(drive_enable, (random_below(2) == 0) ? 16'h0000 : 16'(random32() & random32()));
      if (random_below(1000) < 5)
        configure(!drive_enable, drive_mask);
      else if (!drive_enable && random_below(100) < 10)
        configure(1'b1, drive_mask);

      // short core resets and MBIST mode without a run, both in mid-traffic
      if (random_below(1000) < 3) begin
        set_reset(1'b1);
        for (int i = 0; i < 1 + int'(random_below(3)); i++) begin
          drive_valid = random_below(2) == 1;
          drive_desc = legal_desc(conn);
          step();
        end
        set_reset(1'b0);
      end else if (random_below(1000) < 3) begin
        set_bist_mode(1'b1);
        for (int i = 0; i < 1 + int'(random_below(8)); i++) begin
          drive_valid = random_below(2) == 1;
          drive_desc = legal_desc(conn);
          step();
        end
        set_bist_mode(1'b0);
      end
      drive_valid = 1'b0;

      // credit back-pressure
      if (hold > 0) begin
        hold--;
        if (hold == 0)
          set_credit_manual(1'b0);
        else if (random_below(100) < 10)
          grant(1);
      end else if (random_below(1000) < 8) begin
        hold = 20 + int'(random_below(80));
        set_credit_manual(1'b1);
        grant(-credit_grant);
      end
    end
    set_credit_manual(1'b0);
    configure(1'b1, 16'h0000);
    drain();
  endtask

  // MAIN
  task run();
    cycle = 0;
    errors = 0;
    drive_valid = 1'b0;
    drive_desc = '0;
    drive_rst_n = 1'b0;
    drive_enable = 1'b1;
    drive_mask = '0;
    drive_bist_mode = 1'b0;
    drive_bist_start = 1'b0;
    port.desc_valid = 1'b0;
    port.desc_data = '0;
    port.rst_core_n = 1'b0;
    port.cfg_enable = 1'b1;
    port.cfg_rule_mask = '0;
    port.ctx_credit = 1'b0;
    port.ts_value = TS_BASE;
    port.bist_mode = 1'b0;
    port.bist_start = 1'b0;
    port.scan_en = 1'b0;
    port.test_mode = 1'b0;
    port.scan_in = '0;
    mode_registered = 3'b000;
    enable_previous = 1'b1;
    mask_previous = '0;
    ts_previous = TS_BASE;
    last_accept_cycle = -100;
    expect_known = 1'b0;
    credit_manual = 1'b0;
    credit_grant = 0;
    credits_owed = 0;
    rules_seen = '0;
    measuring = 1'b0;
    measure_started = 1'b0;
    mpps_lowest = 1.0e9;
    latency_lowest = 1000;
    latency_highest = 0;
    bist_phase = BIST_IDLE;
    bist_latency = 0;
    for (int i = 0; i < SLOTS; i++)
      slot_live[i] = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_dut(4);

    case (test_name)
      "workload":    run_workload();
      "forward":     run_forward();
      "rules":       run_rules();
      "accept":      run_accept();
      "queue":       run_queue();
      "reset":       run_reset();
      "mbist":       run_mbist();
      "mbist_fault": run_mbist_fault();
      "cases":       run_cases();
      "random":      run_random();
      default:       fail({"unknown test ", test_name});
    endcase
    drain();

    $display("test=%s: %0d cycles, %0d descriptors accepted, %0d verdicts, %0d contexts, %0d lost",
             test_name, cycle, accepted_count, verdict_count, context_count, lost_count);
    $display("test=%s: %0d reset, %0d MBIST mode, %0d disabled, %0d masked, %0d credit-withheld cycles, %0d starts",
             test_name, reset_cycles, mode_cycles, disabled_cycles, masked_cycles, withheld_cycles, start_pulses);
    if (verdict_count == 0)
      fail("no verdict checked");
    case (test_name)
      "rules":
        if (disabled_cycles == 0 || masked_cycles == 0)
          fail("traffic: checking never disabled or masked");
      "queue":
        if (withheld_cycles == 0)
          fail("traffic: credits never withheld");
      "reset":
        if (reset_cycles < 8)
          fail("traffic: no reset in mid-traffic");
      "mbist", "mbist_fault":
        if (mode_cycles == 0 || start_pulses == 0)
          fail("traffic: MBIST never entered or started");
      "random":
        if (disabled_cycles == 0 || masked_cycles == 0 || withheld_cycles == 0 || reset_cycles <= 4
            || mode_cycles == 0)
          fail("traffic: random run without mask, disable, back-pressure, reset or MBIST mode");
      default: ;
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask
endclass

module tcc_port_tb;

  // CLOCK
  logic clk_core;
  real  period_ns = 1.111;

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // DUT
  tcc_port_if port (.clk_core(clk_core));

  // DUT INPUTS
  // The inputs pass through module variables. Verilator 5.046 never evaluates
  // again a netlist gate whose only inputs are written through the virtual
  // interface, which left the credit input's reset gate stuck in gatesim.
  logic         dut_rst_core_n;
  logic         dut_desc_valid;
  logic [127:0] dut_desc_data;
  logic         dut_cfg_enable;
  logic [15:0]  dut_cfg_rule_mask;
  logic         dut_ctx_credit;
  logic [45:0]  dut_ts_value;
  logic         dut_bist_mode;
  logic         dut_bist_start;
  logic         dut_scan_en;
  logic         dut_test_mode;
  logic [7:0]   dut_scan_in;

  always @(port.rst_core_n, port.desc_valid, port.desc_data, port.cfg_enable, port.cfg_rule_mask, port.ctx_credit, port.ts_value, port.bist_mode, port.bist_start, port.scan_en, port.test_mode, port.scan_in) begin
    dut_rst_core_n <= port.rst_core_n;
    dut_desc_valid <= port.desc_valid;
    dut_desc_data <= port.desc_data;
    dut_cfg_enable <= port.cfg_enable;
    dut_cfg_rule_mask <= port.cfg_rule_mask;
    dut_ctx_credit <= port.ctx_credit;
    dut_ts_value <= port.ts_value;
    dut_bist_mode <= port.bist_mode;
    dut_bist_start <= port.bist_start;
    dut_scan_en <= port.scan_en;
    dut_test_mode <= port.test_mode;
    dut_scan_in <= port.scan_in;
  end

  tcc_port dut (
    .clk_core      (clk_core),
    .rst_core_n    (dut_rst_core_n),
    .desc_valid    (dut_desc_valid),
    .desc_data     (dut_desc_data),
    .verd_valid    (port.verd_valid),
    .verd_desc     (port.verd_desc),
    .verd_code     (port.verd_code),
    .cfg_enable    (dut_cfg_enable),
    .cfg_rule_mask (dut_cfg_rule_mask),
    .evt_valid     (port.evt_valid),
    .evt_code      (port.evt_code),
    .evt_conn      (port.evt_conn),
    .ctx_valid     (port.ctx_valid),
    .ctx_beat      (port.ctx_beat),
    .ctx_data      (port.ctx_data),
    .ctx_lost      (port.ctx_lost),
    .ctx_credit    (dut_ctx_credit),
    .ts_value      (dut_ts_value),
    .bist_mode     (dut_bist_mode),
    .bist_start    (dut_bist_start),
    .bist_done     (port.bist_done),
    .bist_fail     (port.bist_fail),
    .bist_addr     (port.bist_addr),
    .scan_en       (dut_scan_en),
    .test_mode     (dut_test_mode),
    .scan_in       (dut_scan_in),
    .scan_out      (port.scan_out)
  );

  // RUN
  initial begin
    tcc_port_bench bench;
    bench = new(port);
    bench.run();
  end

endmodule
