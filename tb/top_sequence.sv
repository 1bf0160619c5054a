// TEST SEQUENCES
// Every task with timing is a method of this class. Verilator keeps class
// tasks as functions of their own, where it would copy a module task into
// every place that calls it.
class tcc_top_sequence;

  // BUS AND REGISTERS
  task ahb_run(ref ahb_op_t op[$]);
    ahb_list = op;
    ahb_request = 1'b1;
    wait (!ahb_request);
    op = ahb_list;
  endtask

  task ahb_read(logic [15:0] addr, output logic [31:0] data, output bit error);
    ahb_op_t op[$];
    op.push_back(op_read(addr));
    ahb_run(op);
    data = op[0].rdata;
    error = op[0].error;
  endtask

  task ahb_write(logic [15:0] addr, logic [31:0] value, output bit error);
    ahb_op_t op[$];
    op.push_back(op_write(addr, value));
    ahb_run(op);
    error = op[0].error;
  endtask

  // a read that must answer OKAY; returns the data
  task read_ok(logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("AHB: read of %04h answered ERROR", addr));
  endtask

  task write_ok(logic [15:0] addr, logic [31:0] value);
    bit error;
    ahb_write(addr, value, error);
    if (error)
      fail($sformatf("AHB: write of %08h to %04h answered ERROR", value, addr));
  endtask

  task expect_read(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  task cfg_write(int port, logic [31:0] value);
    ahb_op_t op[$];
    int      index;
    index = cfg[port].write_begin(value, cycle);
    op.push_back(op_write(addr_port_cfg(port), value));
    ahb_run(op);
    if (op[0].error) begin
      fail($sformatf("AHB: write of PORT_CFG[%0d] answered ERROR", port));
      cfg[port].make_optional(index, cycle + 8);
    end else begin
      cfg[port].write_end(index, cycle + 8);
    end
  endtask

  task cfg_check(int port);
    logic [31:0] data;
    longint      lo;
    lo = cycle;
    read_ok(addr_port_cfg(port), data);
    if (!cfg[port].may_read(data, lo, cycle))
      fail($sformatf("PORT_CFG[%0d] reads %08h, expected %08h", port, data, cfg[port].last()));
  endtask

  task sticky_check(int port);
    logic [31:0] data;
    string       text;
    summary.mark(port);
    read_ok(addr_sticky(port), data);
    text = summary.check_sticky(port, data);
    if (text != "")
      fail(text);
  endtask

  task first_check(int port);
    ahb_op_t op[$];
    summary.mark(port);
    for (int rule = 0; rule < RULES; rule++)
      op.push_back(op_read(addr_first(port, rule)));
    ahb_run(op);
    foreach (op[rule]) begin
      string text;
      check_answer(op[rule], 1'b0, 1'b0);
      text = summary.check_first(port, rule, op[rule].rdata);
      if (text != "")
        fail(text);
    end
  endtask

  task summary_check();
    for (int port = 0; port < PORTS; port++) begin
      sticky_check(port);
      first_check(port);
    end
  endtask

  task sticky_clear(int port, logic [15:0] bits);
    summary.clear_begin(port, bits);
    write_ok(addr_sticky(port), {16'hFFFF, bits});
    summary.clear_end(port);
  endtask

  task log_status(output int count, output bit full, output bit bist);
    logic [31:0] data;
    read_ok(ADDR_LOG_STATUS, data);
    count = int'(data[8:0]);
    full = data[16];
    bist = data[17];
    if ((data & ~32'h0003_01FF) != 0)
      fail($sformatf("LOG_STATUS reads %08h, unused bits set", data));
    if (full != (count == LOG_ENTRIES))
      fail($sformatf("LOG_STATUS reads COUNT %0d with FULL %0d", count, full));
  endtask

  task log_clear();
    longint lo;
    lo = stamp(cycle) - 2;
    write_ok(ADDR_LOG_CTRL, 32'h1);
    log_model.clear(lo, stamp(cycle) + 2);
  endtask

  task log_read(int first, int count, ref logic [511:0] entry[$]);
    for (int e = first; e < first + count; e++) begin
      ahb_op_t      op[$];
      logic [511:0] word;
      for (int w = 0; w < LOG_WORDS; w++)
        op.push_back(op_read(addr_log(e, w)));
      ahb_run(op);
      foreach (op[w]) begin
        if (op[w].error)
          fail($sformatf("AHB: read of LOG[%0d][%0d] answered ERROR", e, w));
        word[32 * w +: 32] = op[w].rdata;
      end
      entry.push_back(word);
    end
  endtask

  // reads the whole log and compares it with the model
  task log_check(bit allow_loss, int spread, string when);
    int stored[PORTS];
    log_check_count(allow_loss, spread, when, stored);
  endtask

  task log_check_count(bit allow_loss, int spread, string when, output int stored[PORTS]);
    int           count;
    bit           full;
    bit           bist;
    logic [511:0] entry[$];
    string        error[$];
    log_status(count, full, bist);
    if (bist)
      fail("LOG_STATUS shows MBIST mode");
    log_read(0, count, entry);
    log_model.check(entry, count, allow_loss, spread, error);

    // contexts dropped on a full queue
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] lost;
      read_ok(addr_lost(port), lost);
      stored[port] = 0;
      for (int e = 0; e < count; e++)
        if (entry[e][495:494] == 2'(port))
          stored[port]++;
      if (lost[31:16] != 0 || (!allow_loss && lost != 0) || longint'(lost) > log_model.made_total[port] - stored[port])
        error.push_back($sformatf("LOST[%0d] reads %0d, port made %0d contexts and %0d are in the log", port, lost,
                                  log_model.made_total[port], stored[port]));
    end
    foreach (error[n])
      if (n < 8)
        fail($sformatf("log %s: %s", when, error[n]));
    $display("log %s: COUNT %0d, model holds %0d contexts, %0d differences", when, count, log_model.total(),
             error.size());
  endtask

  // TAP
  task tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_fall_cycle = cycle;
    tap_fall_ns = $realtime;
    tap_fall_edge_ns = core_edge_ns;
    tap_tms_next = tms;
    tap_tdi_next = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task tap_move(bit tms);
    bit tdo;
    tap_step(tms, 1'b0, tdo);
  endtask

  task tap_reset_tms();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task tap_reset_trst();
    @(negedge tck);
    #3.1;
    trst_n_next = 1'b0;
    #40.0;
    trst_n_next = 1'b1;
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle to Run-Test/Idle; returns the bits captured
  task tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < 4; n++) begin
      tap_step(n == 3, code[n], tdo);
      captured[n] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // an IR scan that pauses after bit pause_at
  task tap_ir_paused(logic [3:0] code, int pause_at);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < 4; n++) begin
      tap_step(n == pause_at - 1 || n == 3, code[n], tdo);
      if (n == pause_at - 1 && n != 3) begin
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // a DR scan that pauses after bit pause_at and again after the last bit,
  // leaving Pause-DR once for Shift-DR and once for Update-DR
  task tap_dr_paused(int length, int pause_at, logic [511:0] data_in, output logic [511:0] data_out);
    bit tdo;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < length; n++) begin
      tap_step(n == pause_at - 1 || n == length - 1, data_in[n], tdo);
      data_out[n] = tdo;
      if (n == pause_at - 1 || n == length - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(n == length - 1);
      end
    end
    tap_move(1'b0);
  endtask

  task tap_ir_check(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP: Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  // from Run-Test/Idle to Run-Test/Idle; update_cycle is the core cycle of Update-DR
  task tap_dr(int length, logic [511:0] data_in, output logic [511:0] data_out, output longint update_cycle);
    bit tdo;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], tdo);
      data_out[n] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    update_cycle = tap_fall_cycle;
  endtask

  task tap_idcode_check(string when);
    logic [511:0] out;
    longint       update;
    tap_dr(32, '0, out, update);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP: IDCODE %s reads %08h, expected %08h", when, out[31:0], IDCODE_VALUE));
  endtask

  // a one-bit register delays by one bit and captures zero
  task tap_bypass_check(logic [3:0] code);
    logic [511:0] out;
    logic [511:0] pattern;
    longint       update;
    tap_ir_check(code);
    pattern = '0;
    pattern[15:0] = 16'b1011_0011_1000_1101;
    tap_dr(17, pattern, out, update);
    if (out[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("TAP: instruction %b shifts %b out of %b, expected a one-bit bypass", code, out[16:0],
                     pattern[16:0]));
  endtask

  task mbist_ctrl(bit mode, bit start, output longint update_cycle);
    logic [511:0] out;
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr(2, {510'd0, start, mode}, out, update_cycle);
  endtask

  // polls DONE with one-bit scans; returns the core cycle of the capture that saw it
  task mbist_poll(int limit_cycles, longint start, output longint seen_cycle);
    bit tdo;
    tap_ir_check(IR_MBIST_STATUS);
    seen_cycle = -1;
    tap_move(1'b1);
    while (cycle - start < limit_cycles) begin
      longint capture;
      tap_move(1'b0);
      tap_move(1'b0);
      capture = cycle;
      tap_step(1'b1, 1'b0, tdo);
      tap_move(1'b1);
      if (tdo === 1'b1) begin
        seen_cycle = capture;
        break;
      end
      tap_move(1'b1);
    end
    tap_move(1'b0);
    if (seen_cycle < 0)
      fail($sformatf("MBIST: DONE not seen within %0d core cycles", limit_cycles));
  endtask

  task mbist_status_check(bit fail_bit [MACROS], int row [MACROS], string when, bit done = 1'b1);
    logic [511:0]                 out;
    logic [MBIST_STATUS_BITS-1:0] expected;
    longint                       update;
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(MBIST_STATUS_BITS, '0, out, update);
    expected = mbist_status(done, fail_bit, row);
    if (out[MBIST_STATUS_BITS-1:0] !== expected) begin
      fail($sformatf("MBIST_STATUS %s differs from the expected result", when));
      for (int bit_index = 0; bit_index < MBIST_STATUS_BITS; bit_index++)
        if (out[bit_index] !== expected[bit_index])
          $display("  bit %0d reads %b, expected %b", bit_index, out[bit_index], expected[bit_index]);
    end
  endtask

  // TRAFFIC
  task traffic_on(int every, int gap_percent);
    auto_violation_every = every;
    auto_gap_percent = gap_percent;
    foreach (auto_traffic[port])
      auto_traffic[port] = 1'b1;
  endtask

  task traffic_off();
    foreach (auto_traffic[port])
      auto_traffic[port] = 1'b0;
  endtask

  // waits until nothing is queued or in flight
  task drain();
    traffic_off();
    forever begin
      bit busy;
      busy = 1'b0;
      foreach (stimulus[port])
        if (stimulus[port].size() != 0 || presented[port].size() != 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk_core);
    end
    repeat (60)
      @(posedge clk_core);
  endtask

  task push_script(int port, logic [127:0] script[$], int gap);
    foreach (script[n]) begin
      stimulus_t one;
      one.valid = 1'b1;
      one.data = script[n];
      stimulus[port].push_back(one);
      repeat (gap) begin
        one.valid = 1'b0;
        stimulus[port].push_back(one);
      end
    end
  endtask

  // START-UP
  task start_up(bit tap_active);
    logic [31:0] data;
    bit          error;
    repeat (30)
      @(posedge clk_core);
    #0.370;
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    if (tap_active) begin
      @(negedge tck);
      #4.1;
      trst_n_next = 1'b1;
      tap_move(1'b0);
    end
    for (int n = 0; n < 20; n++) begin
      ahb_read(ADDR_HSTATUS, data, error);
      if (!error && data == 32'h0)
        break;
    end
    if (data !== 32'h0)
      fatal($sformatf("HSTATUS reads %08h after the core reset ended", data));
    repeat (8)
      @(posedge clk_core);
  endtask

  task wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // polls LOG_STATUS until BIST shows the wanted value
  task wait_bist(bit wanted, string when);
    int count;
    bit full;
    bit bist;
    for (int n = 0; n < 40; n++) begin
      log_status(count, full, bist);
      if (bist == wanted)
        return;
    end
    fail($sformatf("LOG_STATUS.BIST still %0d %s", !wanted, when));
  endtask

  // MBIST mode entered under traffic: the gate closes on every port
  task enter_mbist(bit start, output longint update_cycle);
    gate_mode = GATE_MAY_CLOSE;
    mbist_ctrl(1'b1, start, update_cycle);
    wait_bist(1'b1, "after MBIST_CTRL.MODE was set");
    wait_cycles(20);
    gate_mode = GATE_MUST_NOT;
    wait_cycles(8);
    foreach (gate_closed[port])
      if (auto_traffic[port] && !gate_closed[port])
        fail($sformatf("port %0d still accepts descriptors in MBIST mode", port));
  endtask

  // the end of MBIST mode clears the log and the partitions' state
  typedef enum int {
    EXIT_CTRL,                                // MBIST_CTRL loaded with MODE clear
    EXIT_TMS,                                 // Test-Logic-Reset through TMS
    EXIT_TRST                                 // trst_n alone, wherever the TAP stands
  } exit_t;

  task leave_mbist(exit_t how);
    longint lo;
    longint update;
    epoch++;
    foreach (gate_opened[port])
      gate_opened[port] = 1'b0;
    gate_mode = GATE_MAY_OPEN;
    lo = stamp(cycle) - 2;
    case (how)
      EXIT_TMS:  tap_reset_tms();
      EXIT_TRST: trst_with_access();
      default:   mbist_ctrl(1'b0, 1'b0, update);
    endcase
    wait_bist(1'b0, "after MBIST mode was left");
    log_model.clear(lo, stamp(cycle) + 2);
    wait_cycles(20);
    gate_mode = GATE_MUST;
    foreach (gate_opened[port])
      if (auto_traffic[port] && !gate_opened[port])
        fail($sformatf("port %0d accepts no descriptor after MBIST mode ended", port));
    foreach (gate_closed[port])
      gate_closed[port] = 1'b0;
    if (how == EXIT_TRST)
      foreach (gate_open_cycle[port])
        if (auto_traffic[port]) begin
          $display("port %0d accepts descriptors again %0d core cycles after trst_n fell, which rose after %0d",
                   port, gate_open_cycle[port] - trst_fall_cycle, trst_rise_cycle - trst_fall_cycle);
          if (gate_open_cycle[port] >= trst_rise_cycle)
            fail($sformatf("port %0d accepted no descriptor while trst_n was low", port));
        end
  endtask

  // trst_n alone, with tck stopped low from before its fall until just after
  // its rise, so MODE and the TDO enable must clear without tck. TMS is high
  // at the rise, which leaves the release untimed, and the first edge after it
  // starts an IDCODE scan. AHB reads of both domains run across the reset.
  longint trst_fall_cycle;
  longint trst_rise_cycle;

  task trst_with_access();
    ahb_op_t      op[$];
    logic [511:0] out;
    longint       update;

    for (int n = 0; n < 30; n++) begin
      op.push_back(op_read(ADDR_HSTATUS));
      op.push_back(op_read(addr_port_cfg(1)));
    end
    fork
      ahb_run(op);
      begin
        @(negedge tck);
        tck_hold_ns = 80.0;
        tap_tms_next = 1'b1;
        tap_tdi_next = 1'b0;
        #3.1;
        if (tap_tdo_en !== 1'b1)
          fail("bench: the TAP is not in Shift-DR when trst_n falls");
        trst_n_next = 1'b0;
        trst_fall_cycle = cycle;
        #80.0;
        if (tap_tdo_en !== 1'b0)
          fail($sformatf("TAP: tap_tdo_en is %b with trst_n low and tck stopped", tap_tdo_en));
        trst_n_next = 1'b1;
        trst_rise_cycle = cycle;

        // Test-Logic-Reset at the first edge, then Run-Test/Idle and Shift-DR
        @(posedge tck);
        if (cycle - trst_rise_cycle > 8)
          fail("bench: tck did not resume just after trst_n rose");
        tap_move(1'b0);
        tap_dr(32, '0, out, update);
        if (out[31:0] !== IDCODE_VALUE)
          fail($sformatf("TAP: IDCODE from the first tck cycle after trst_n reads %08h, expected %08h", out[31:0],
                         IDCODE_VALUE));
        tap_bypass_check(IR_BYPASS);
      end
    join

    // neither the fabric nor the core domain saw the TAP reset
    if (op[op.size() - 1].end_cycle <= trst_rise_cycle)
      fail("bench: the AHB reads ended before trst_n rose");
    foreach (op[n]) begin
      check_answer(op[n], 1'b0, 1'b0);
      if (op[n].addr == ADDR_HSTATUS && op[n].rdata !== 32'h0)
        fail($sformatf("HSTATUS reads %08h around trst_n", op[n].rdata));
      if (op[n].addr != ADDR_HSTATUS && op[n].rdata !== cfg[1].last())
        fail($sformatf("PORT_CFG[1] reads %08h around trst_n, expected %08h", op[n].rdata, cfg[1].last()));
    end
  endtask

  // releases rst_core_n in mid-cycle, presents a violation on every port in the
  // first cycle after the reset and answers core-side reads from the first hclk
  // cycle on
  task core_release(string when);
    ahb_op_t op[$];
    int      first_clear;
    @(posedge clk_core);
    #0.43;
    force_cycle = cycle + 2;
    rst_core_n = 1'b1;
    for (int n = 0; n < 40; n++) begin
      op.push_back(op_read(ADDR_HSTATUS));
      op.push_back(op_read(addr_port_cfg(0)));
    end
    ahb_run(op);
    first_clear = -1;
    for (int n = 0; n < op.size(); n += 2) begin
      if (op[n].error || op[n].waits != 0)
        fail($sformatf("HSTATUS %s answered with ERROR or waits", when));
      if (first_clear < 0 && op[n].rdata[0] === 1'b0)
        first_clear = n;
      if (first_clear >= 0 && op[n].rdata !== 32'h0)
        fail($sformatf("HSTATUS reads %08h %s after it had read 0", op[n].rdata, when));
      if (first_clear >= 0 && op[n + 1].error)
        fail($sformatf("PORT_CFG[0] read answered ERROR %s although HSTATUS had shown the core out of reset", when));
      if (!op[n + 1].error && op[n + 1].rdata !== PORT_CFG_RESET)
        fail($sformatf("PORT_CFG[0] reads %08h %s, expected its reset value", op[n + 1].rdata, when));
    end
    if (first_clear < 0)
      fail($sformatf("HSTATUS.CORE_RESET never cleared %s", when));
    if (op[0].rdata[0] !== 1'b1)
      fail($sformatf("HSTATUS.CORE_RESET is not set when rst_core_n rises %s", when));
  endtask

  // asserts rst_core_n in mid-cycle and checks what the slave shows during the reset
  task core_reset_check(string when);
    ahb_op_t     op[$];
    logic [31:0] data;
    bit          error;
    bit          seen;
    seen = 1'b0;
    for (int n = 0; n < 20 && !seen; n++) begin
      ahb_read(ADDR_HSTATUS, data, error);
      seen = data === 32'h1;
    end
    if (!seen)
      fail($sformatf("HSTATUS.CORE_RESET not set %s", when));
    op.push_back(op_read(addr_port_cfg(1)));
    op.push_back(op_write(addr_port_cfg(2), 32'h0));
    op.push_back(op_read(ADDR_LOG_STATUS));
    op.push_back(op_read(addr_log(0, 0)));
    op.push_back(op_write(addr_sticky(0), 32'hFFFF));
    op.push_back(op_read(ADDR_ID));
    ahb_run(op);
    foreach (op[n])
      check_answer(op[n], 1'b1, 1'b0);
    if (op[5].rdata !== ID_VALUE)
      fail($sformatf("ID reads %08h during the core reset", op[5].rdata));
  endtask

  // RUN: WORKLOAD
  localparam int WORKLOAD_CYCLES = 2000;

  task run_workload();
    real    rate;
    real    lowest;
    real    start_ns;
    real    end_ns;
    int     count;
    bit     full;
    bit     bist;

    start_up(1'b0);
    check_pattern = 1'b1;
    gen_strict = 1'b1;
    gen_lifecycle = 1'b1;
    start_ns = $realtime;
    stop_at_cycle = cycle + 1 + WORKLOAD_CYCLES;
    traffic_on(4, 0);
    wait (cycle >= stop_at_cycle);
    drain();
    end_ns = $realtime;
    check_pattern = 1'b0;

    // throughput and latency
    lowest = 1.0e9;
    for (int port = 0; port < PORTS; port++) begin
      if (accepted[port] != WORKLOAD_CYCLES)
        fail($sformatf("port %0d: %0d verdicts for %0d descriptors", port, accepted[port], WORKLOAD_CYCLES));
      if (violations[port] != WORKLOAD_CYCLES / 4)
        fail($sformatf("port %0d: %0d violations, expected %0d", port, violations[port], WORKLOAD_CYCLES / 4));
      rate = accepted[port] * 1000.0 / ((last_verdict[port] - first_verdict[port] + 1) * core_period_ns);
      if (rate < lowest)
        lowest = rate;
    end
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE mpps %0d", int'($floor(lowest)));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));

    // log and summary
    log_status(count, full, bist);
    if (count != LOG_ENTRIES || !full)
      fail($sformatf("LOG_STATUS shows COUNT %0d FULL %0d after the workload, expected a full log", count, full));
    log_check(1'b0, BUFFER_CONTEXTS, "after the workload");
    summary_check();
  endtask

  // RUN: AHB
  task run_ahb();
    ahb_op_t     op[$];
    logic [31:0] value [PORTS];
    logic [15:0] bad [$];
    int          index [PORTS];
    logic [127:0] script[$];

    start_up(1'b0);

    // reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_HSTATUS, 32'h0, "HSTATUS");
    for (int port = 0; port < PORTS; port++)
      expect_read(addr_port_cfg(port), PORT_CFG_RESET, $sformatf("PORT_CFG[%0d]", port));
    expect_read(ADDR_LOG_STATUS, 32'h0, "LOG_STATUS");
    expect_read(ADDR_LOG_CTRL, 32'h0, "LOG_CTRL");
    for (int port = 0; port < PORTS; port++)
      expect_read(addr_lost(port), 32'h0, $sformatf("LOST[%0d]", port));
    summary_check();

    // configuration write and read-back
    for (int port = 0; port < PORTS; port++) begin
      cfg_write(port, 32'hFFFF_FFFF);
      cfg_check(port);
    end
    for (int port = 0; port < PORTS; port++)
      cfg_write(port, {16'h1357 * 16'(port + 3), 15'h7FFE, 1'(port & 1)});
    for (int port = 0; port < PORTS; port++)
      cfg_check(port);
    for (int port = 0; port < PORTS; port++)
      cfg_write(port, PORT_CFG_RESET);

    // read-only registers ignore writes
    op.delete();
    op.push_back(op_write(ADDR_ID, 32'hFFFF_FFFF));
    op.push_back(op_write(ADDR_HSTATUS, 32'hFFFF_FFFF));
    op.push_back(op_write(ADDR_LOG_STATUS, 32'hFFFF_FFFF));
    op.push_back(op_write(ADDR_LOG_CTRL, 32'h0000_0000));
    op.push_back(op_write(addr_first(1, 3), 32'hFFFF_FFFF));
    op.push_back(op_write(addr_log(3, 5), 32'hFFFF_FFFF));
    op.push_back(op_write(addr_lost(2), 32'hFFFF_FFFF));
    op.push_back(op_read(ADDR_ID));
    op.push_back(op_read(ADDR_HSTATUS));
    op.push_back(op_read(ADDR_LOG_STATUS));
    op.push_back(op_read(ADDR_LOG_CTRL));
    op.push_back(op_read(addr_lost(2)));
    ahb_run(op);
    foreach (op[n])
      check_answer(op[n], 1'b0, 1'b0);
    if (op[7].rdata !== ID_VALUE || op[8].rdata !== 32'h0 || op[9].rdata !== 32'h0 || op[10].rdata !== 32'h0
        || op[11].rdata !== 32'h0)
      fail($sformatf("writes changed read-only registers: ID %08h HSTATUS %08h LOG_STATUS %08h LOG_CTRL %08h %s %08h",
                     op[7].rdata, op[8].rdata, op[9].rdata, op[10].rdata, "LOST[2]", op[11].rdata));
    summary_check();

    // ERROR responses: size, alignment and unmapped addresses, back to back
    op.delete();
    foreach (value[port])
      value[port] = PORT_CFG_RESET;
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        op.push_back(op_read(ADDR_ID, 3'(size)));
        op.push_back(op_write(addr_port_cfg(0), 32'h0, 3'(size)));
        op.push_back(op_read(addr_log(0, 0), 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      op.push_back(op_read(ADDR_ID + 16'(offset)));
      op.push_back(op_write(addr_port_cfg(1) + 16'(offset), 32'h0));
      op.push_back(op_write(addr_sticky(0) + 16'(offset), 32'hFFFF));
    end
    bad = '{16'h0008, 16'h000C, 16'h0028, 16'h002C, 16'h0040, 16'h00FC, 16'h0104, 16'h013C, 16'h0184,
            16'h01BC, 16'h0204, 16'h0300, 16'h0FFC, 16'h3FFC, 16'h8000, 16'hC040, 16'hFFFC};
    foreach (bad[n]) begin
      if (reg_kind(bad[n], 3'd2) != REG_ERROR)
        fail($sformatf("bench: %04h is mapped", bad[n]));
      op.push_back(op_read(bad[n]));
      op.push_back(op_write(bad[n], 32'h0));
      op.push_back(op_read(ADDR_ID));
    end
    ahb_run(op);
    foreach (op[n])
      check_answer(op[n], 1'b0, 1'b0);
    for (int port = 0; port < PORTS; port++)
      cfg_check(port);

    // IDLE and BUSY, back-to-back transfers and wait states of another slave
    op.delete();
    index[1] = cfg[1].write_begin(32'h0005_0001, cycle);
    index[2] = cfg[2].write_begin(32'h8000_0000, cycle);
    op.push_back(op_other(OP_IDLE));
    op.push_back(op_read(ADDR_ID));
    op.push_back(op_other(OP_BUSY));
    op.push_back(op_read(ADDR_HSTATUS));
    op.push_back(op_other(OP_IDLE));
    op.push_back(op_write(addr_port_cfg(1), 32'h0005_0001));
    op.push_back(op_other(OP_BUSY));
    op.push_back(op_read(addr_port_cfg(1)));
    op.push_back(op_read(ADDR_ID));
    op.push_back(op_write(addr_port_cfg(2), 32'h8000_0000));
    op.push_back(op_read(16'h0008));
    op.push_back(op_read(addr_port_cfg(2)));
    op.push_back(op_other(OP_FOREIGN, 3));
    op.push_back(op_read(addr_port_cfg(1)));
    op.push_back(op_other(OP_FOREIGN, 0));
    op.push_back(op_read(ADDR_ID));
    op.push_back(op_other(OP_FOREIGN, 5));
    op.push_back(op_read(ADDR_HSTATUS));
    op.push_back(op_read(ADDR_LOG_STATUS));
    ahb_run(op);
    cfg[1].write_end(index[1], cycle);
    cfg[2].write_end(index[2], cycle);
    foreach (op[n])
      check_answer(op[n], 1'b0, 1'b0);
    if (op[1].rdata !== ID_VALUE || op[8].rdata !== ID_VALUE || op[15].rdata !== ID_VALUE)
      fail("ID reads wrong in a back-to-back sequence");
    if (op[3].rdata !== 32'h0 || op[17].rdata !== 32'h0)
      fail("HSTATUS reads wrong in a back-to-back sequence");
    if (op[7].rdata !== 32'h0005_0001 || op[13].rdata !== 32'h0005_0001)
      fail($sformatf("PORT_CFG[1] reads %08h and %08h after a back-to-back write, expected 00050001", op[7].rdata,
                     op[13].rdata));
    if (op[11].rdata !== 32'h8000_0000)
      fail($sformatf("PORT_CFG[2] reads %08h after a back-to-back write, expected 80000000", op[11].rdata));
    for (int port = 0; port < PORTS; port++)
      cfg_write(port, PORT_CFG_RESET);

    // every rule on every port, unmasked, and the largest window scale
    for (int rule = 0; rule < RULES; rule++)
      for (int port = 0; port < PORTS; port++) begin
        script.delete();
        rule_script(port, pool_conn(rule * 4 + port), rule, script);
        push_script(port, script, rule % 3);
      end
    for (int port = 0; port < PORTS; port++) begin
      script.delete();
      wscale_script(port, 8 * port + 14, script);
      push_script(port, script, port % 2);
    end
    drain();
    summary_check();

    // write-one-to-clear, part of the bits and then the rest
    for (int port = 0; port < PORTS; port++)
      sticky_clear(port, 16'h5A5A ^ 16'(port * 16'h1111));
    summary_check();
    for (int port = 0; port < PORTS; port++)
      sticky_clear(port, 16'h0000);
    summary_check();
    for (int port = 0; port < PORTS; port++)
      sticky_clear(port, 16'hFFFF);
    summary_check();

    // masks and enable change the verdict, not the state
    cfg_write(0, 32'h00FF_0001);
    cfg_write(1, 32'hF0F0_0001);
    cfg_write(2, 32'h0F0F_0001);
    cfg_write(3, 32'h0000_0000);
    for (int rule = 0; rule < RULES; rule++)
      for (int port = 0; port < PORTS; port++) begin
        script.delete();
        rule_script(port, pool_conn(rule * 4 + (port + 1) % PORTS), rule, script);
        push_script(port, script, 0);
      end
    drain();
    for (int port = 0; port < PORTS; port++)
      cfg_check(port);
    summary_check();

    // mask changes under traffic
    gen_lifecycle = 1'b1;
    traffic_on(2, 0);
    for (int n = 0; n < 6; n++) begin
      for (int port = 0; port < PORTS; port++)
        cfg_write(port, {16'h1 << (4 * port + n), 15'h0, 1'(n != 3 || port != 1)});
      wait_cycles(40);
      for (int port = 0; port < PORTS; port++)
        cfg_check(port);
    end
    drain();
    summary_check();

    // an event and a clear of the same bit in one cycle: events come every cycle
    for (int port = 0; port < PORTS; port++)
      cfg_write(port, PORT_CFG_RESET);
    for (int n = 0; n < 160; n++) begin
      stimulus_t one;
      one.valid = 1'b1;
      one.data = tcc_make_desc(n % 64 * 8 + 7, 1'b0, 32'(n), 32'(n), 16'd100, FLAG_ACK, 16'd4, 4'd0, 1'b1);
      stimulus[0].push_back(one);
    end
    wait_cycles(50);
    sticky_clear(0, 16'h4000);
    sticky_clear(1, 16'hFFFF);
    sticky_clear(0, 16'h1000);
    drain();
    summary_check();
    $display("FIGURE ahb_core_wait_cycles %0d", ahb_core_waits_max);
  endtask

  // RUN: LOG
  task run_log();
    int           count;
    bit           full;
    bit           bist;
    logic [511:0] entry[$];

    start_up(1'b0);
    gen_lifecycle = 1'b1;

    // log reads under traffic, with the writer busy; words 15 and 14 name the context
    traffic_on(32, 10);
    wait_cycles(200);
    for (int n = 0; n < 6; n++) begin
      log_status(count, full, bist);
      for (int e = count - 1; e >= 0 && e >= count - 2; e--) begin
        ahb_op_t      op[$];
        logic [511:0] word;
        int           index;
        op.push_back(op_read(addr_log(e, 15)));
        op.push_back(op_read(addr_log(e, 14)));
        op.push_back(op_read(addr_log(e, 0)));
        op.push_back(op_read(addr_log(e, 6)));
        ahb_run(op);
        word = '0;
        word[511:480] = op[0].rdata;
        word[479:448] = op[1].rdata;
        index = log_model.find(int'(word[495:494]), longint'(word[493:448]));
        if (index < 0 || log_model.made[word[495:494]][index].word[511:448] != word[511:448]
            || log_model.made[word[495:494]][index].word[31:0] != op[2].rdata
            || log_model.made[word[495:494]][index].word[223:192] != op[3].rdata)
          fail($sformatf("log entry %0d read under traffic is no context of the model: words %08h %08h %08h %08h",
                         e, op[0].rdata, op[1].rdata, op[2].rdata, op[3].rdata));
      end
    end
    drain();
    log_status(count, full, bist);
    if (full)
      fail("the log filled in the part meant to stay below 256 entries");
    log_check(1'b0, 0, "after reads under traffic");

    // log full: COUNT stays, contexts are discarded, the queues drain
    traffic_on(4, 0);
    for (int n = 0; n < 100; n++) begin
      log_status(count, full, bist);
      if (full)
        break;
      wait_cycles(20);
    end
    if (!full)
      fail("the log did not fill");
    wait_cycles(400);
    log_status(count, full, bist);
    if (count != LOG_ENTRIES || !full)
      fail($sformatf("LOG_STATUS COUNT %0d FULL %0d with the log full under traffic", count, full));

    // clear while contexts are queued and in the buffers
    log_clear();
    wait_cycles(100);
    drain();
    log_check(1'b0, 0, "after a clear under traffic");

    // clear with one queue backed up
    log_clear_backlog();

    // clear with nothing in flight
    log_clear();
    log_status(count, full, bist);
    if (count != 0 || full || bist)
      fail($sformatf("LOG_STATUS COUNT %0d FULL %0d BIST %0d after a clear", count, full, bist));
    summary_check();
    log_round_robin();

    // a violation every second descriptor is more than four beats a context can
    // carry: queues overflow, and every context is either in the log or counted
    begin
      logic [31:0] lost_before [PORTS];
      logic [31:0] lost_after;
      int          stored [PORTS];
      int          dropped;
      for (int port = 0; port < PORTS; port++)
        read_ok(addr_lost(port), lost_before[port]);
      traffic_on(2, 0);
      wait_cycles(80);
      drain();
      log_check_count(1'b1, 0, "after a burst above the partitions' rate", stored);
      dropped = 0;
      for (int port = 0; port < PORTS; port++) begin
        read_ok(addr_lost(port), lost_after);
        dropped += int'(lost_after - lost_before[port]);
        if (lost_after - lost_before[port] != 32'(log_model.made[port].size() - stored[port]))
          fail($sformatf("LOST[%0d] grew by %0d, the port made %0d contexts and %0d reached the log", port,
                         lost_after - lost_before[port], log_model.made[port].size(), stored[port]));
      end
      if (dropped == 0)
        fail("the burst dropped no context, so LOST was not exercised");
      $display("burst above the partitions' rate: %0d contexts dropped and counted", dropped);
    end
  endtask

  // CLEAR AGAINST A BACKLOG
  // Port 0 opens with four violations back to back and then keeps one every
  // fourth cycle, so its queue stays full and each context completes at the
  // log 18 cycles after its timestamp. Port 1 has one every fourth cycle with
  // an empty queue, 7 cycles. Contexts of port 0 that are older than port 1's
  // last ones before a clear therefore still arrive after it. A clear has one
  // boundary for all ports, so no context kept may be older than one
  // discarded.
  localparam int BACKLOG_CONTEXTS = 30;

  task log_clear_backlog();
    int           count;
    bit           full;
    bit           bist;
    int           kept_port;
    longint       kept_ts;
    int           discarded_port;
    longint       discarded_ts;
    longint       stored [PORTS][$];

    for (int n = 0; n < BACKLOG_CONTEXTS; n++) begin
      stimulus_t idle;
      idle.valid = 1'b0;
      idle.data = '0;
      push_violation(0);
      repeat ((n < 3) ? 0 : (n == 3) ? 1 : 3)
        stimulus[0].push_back(idle);
      push_violation(1);
      repeat (3)
        stimulus[1].push_back(idle);
    end
    wait_cycles(BACKLOG_CONTEXTS * 2);
    log_clear();
    drain();

    // oldest context kept and newest one discarded
    log_status(count, full, bist);
    kept_port = -1;
    kept_ts = 64'h3FFF_FFFF_FFFF_FFFF;
    for (int e = 0; e < count; e++) begin
      ahb_op_t op[$];
      longint  ts;
      int      port;
      op.push_back(op_read(addr_log(e, 15)));
      op.push_back(op_read(addr_log(e, 14)));
      ahb_run(op);
      port = int'(op[0].rdata[15:14]);
      ts = longint'({op[0].rdata[13:0], op[1].rdata});
      stored[port].push_back(ts);
      if (ts < kept_ts) begin
        kept_ts = ts;
        kept_port = port;
      end
    end
    discarded_port = -1;
    discarded_ts = -1;
    for (int port = 0; port < PORTS; port++)
      foreach (log_model.made[port][i]) begin
        longint ts;
        bit     found;
        ts = log_model.made[port][i].ts;
        found = 1'b0;
        foreach (stored[port][n])
          if (stored[port][n] == ts)
            found = 1'b1;
        if (!found && ts > discarded_ts) begin
          discarded_ts = ts;
          discarded_port = port;
        end
      end
    if (kept_port >= 0 && kept_ts < log_model.lo)
      fail($sformatf("log: a clear with port 0's queue backed up kept a context of port %0d with timestamp %0d, older than the clear (boundary %0d to %0d)",
                     kept_port, kept_ts, log_model.lo, log_model.hi));
    else if (kept_port >= 0 && discarded_port >= 0 && kept_ts <= discarded_ts)
      fail($sformatf("log: a clear with port 0's queue backed up kept a context of port %0d with timestamp %0d and discarded one of port %0d with timestamp %0d",
                     kept_port, kept_ts, discarded_port, discarded_ts));
    if (discarded_port < 0)
      fail("bench: the clear against port 0's backlog discarded no context");
    log_check(1'b0, 0, "after a clear with port 0's queue backed up");
  endtask

  // ROUND ROBIN
  // A violation on an idle partition completes its context at the log a fixed
  // time after its descriptor, so violations presented on several ports in one
  // cycle complete in one cycle. The writer must then start with the port
  // after the one it wrote last. Each round writes one context of port last
  // alone, then one of every port at once.
  task log_round_robin();
    int          first;
    int          count;
    bit          full;
    bit          bist;
    int          expected [$];
    logic [31:0] word;

    drain();
    log_status(first, full, bist);
    for (int last = 0; last < PORTS; last++) begin
      expected.push_back(last);
      for (int step = 1; step <= PORTS; step++)
        expected.push_back((last + step) % PORTS);
    end
    if (first + expected.size() > LOG_ENTRIES)
      fail($sformatf("bench: the log holds %0d entries, no room for the round-robin check", first));

    for (int last = 0; last < PORTS; last++) begin
      push_violation(last);
      wait_cycles(40);
      for (int port = 0; port < PORTS; port++)
        push_violation(port);
      wait_cycles(40);
    end
    drain();

    log_status(count, full, bist);
    if (count != first + expected.size())
      fail($sformatf("log: COUNT went from %0d to %0d for %0d contexts", first, count, expected.size()));
    foreach (expected[n]) begin
      read_ok(addr_log(first + n, 15), word);
      if (int'(word[15:14]) != expected[n])
        fail($sformatf("log entry %0d holds port %0d, round robin gives port %0d (round %0d)", first + n,
                       word[15:14], expected[n], n / (PORTS + 1)));
    end
  endtask

  // a violation of rule 12 on a connection that is never opened, in the next free cycle
  task push_violation(int port);
    stimulus_t one;
    one.valid = 1'b1;
    one.data = segment(idle_conn(gen_random[port]), 1'b0, gen_random[port].next(), gen_random[port].next(),
                       16'd1000, FLAG_ACK | FLAG_PSH, 16'd10, gen_random[port]);
    stimulus[port].push_back(one);
  endtask

  // RUN: CORE RESET
  task run_reset_core();
    ahb_op_t     op[$];
    logic [31:0] earlier;
    bit          error;

    start_up(1'b0);
    gen_lifecycle = 1'b1;
    cfg_write(1, 32'h4000_0001);

    // rst_core_n alone in mid-traffic
    traffic_on(4, 0);
    wait_cycles(200);
    #0.37;
    rst_core_n = 1'b0;
    core_reset_check("in mid-traffic");
    wait_cycles(40);
    core_release("after a reset in mid-traffic");
    wait_cycles(200);
    cfg_check(1);
    drain();
    for (int port = 0; port < PORTS; port++)
      if (log_model.find(port, 3) < 0)
        fail($sformatf("port %0d made no context with timestamp 3 in the first cycle after the reset", port));
    log_check(1'b0, 0, "after a core reset");
    summary_check();

    // rst_core_n before and during log reads
    traffic_on(8, 20);
    for (int variant = 0; variant < 3; variant++) begin
      wait_cycles(300);
      read_ok(addr_log(0, 0), earlier);
      op.delete();
      if (variant == 0)
        op.push_back(op_other(OP_CORE_RESET, 0, 0, 0.9));
      op.push_back(op_read(addr_log(0, 0)));
      if (variant != 0)
        op.push_back(op_other(OP_CORE_RESET, 0, variant * 2 - 1, 0.5));
      ahb_run(op);
      foreach (op[n])
        if (op[n].kind == OP_READ) begin
          if (variant == 0 && !op[n].error)
            fail("log read issued after rst_core_n fell answered OKAY");
          if (!op[n].error && op[n].rdata !== earlier)
            fail($sformatf("log read cut by a core reset returned %08h, expected %08h", op[n].rdata, earlier));
        end
      core_reset_check($sformatf("during a log read, variant %0d", variant));
      wait_cycles(30);
      core_release($sformatf("after a reset during a log read, variant %0d", variant));
    end

    // rst_core_n before and during mask writes: never replayed afterwards
    for (int variant = 0; variant < 3; variant++) begin
      int index;
      wait_cycles(200);
      index = cfg[2].write_begin(32'h0000_0000, cycle, 1'b1);
      op.delete();
      if (variant == 0)
        op.push_back(op_other(OP_CORE_RESET, 0, 0, 0.9));
      op.push_back(op_write(addr_port_cfg(2), 32'h0000_0000));
      if (variant != 0)
        op.push_back(op_other(OP_CORE_RESET, 0, variant * 2 - 1, 0.5));
      ahb_run(op);
      if (variant == 0 && !op[1].error)
        fail("mask write issued after rst_core_n fell answered OKAY");
      core_reset_check($sformatf("during a mask write, variant %0d", variant));
      wait_cycles(30);
      core_release($sformatf("after a reset during a mask write, variant %0d", variant));
      wait_cycles(300);
      cfg_check(2);
    end
    // a reset of two core cycles, too short for HSTATUS, while a mask write waits
    for (int variant = 0; variant < 3; variant++) begin
      int index;
      wait_cycles(200);
      index = cfg[3].write_begin(32'h0000_0000, cycle, 1'b1);
      op.delete();
      op.push_back(op_write(addr_port_cfg(3), 32'h0000_0000));
      op.push_back(op_other(OP_CORE_RESET, 2, variant, 0.3 + 0.4 * variant));
      ahb_run(op);
      $display("mask write cut by a two-cycle core reset, variant %0d: %s after %0d wait cycles", variant,
               op[0].error ? "ERROR" : "OKAY", op[0].waits);
      wait_cycles(300);
      cfg_check(3);
    end
    drain();
    log_check(1'b0, 0, "after resets during transfers");
    summary_check();

    // test_mode bypasses the synchronizer: the core leaves reset at the edge
    // that samples rst_core_n high, and a violation on every port in that
    // cycle is accepted with timestamp 3
    test_mode = 1'b1;
    reset_lag = 0;
    wait_cycles(4);
    #0.37;
    rst_core_n = 1'b0;
    core_reset_check("in test_mode");
    wait_cycles(20);
    #0.2;

    // These descriptors are presented before the edge that sees the reset
    // end, so the state clear is counted for them here.
    force_cycle = cycle + 1;
    epoch++;
    @(posedge clk_core);
    #0.43;
    rst_core_n = 1'b1;
    wait_cycles(40);
    drain();
    test_mode = 1'b0;
    wait_cycles(4);
    reset_lag = 2;
    for (int port = 0; port < PORTS; port++)
      if (log_model.find(port, 3) < 0)
        fail($sformatf("port %0d made no context with timestamp 3 after a reset in test_mode", port));
    log_check(1'b0, 0, "after a core reset in test_mode");
    summary_check();
  endtask

  // RUN: AHB RESET
  task run_reset_ahb();
    ahb_op_t op[$];

    start_up(1'b0);
    gen_lifecycle = 1'b1;
    cfg_write(1, 32'h4000_0001);
    cfg_write(3, 32'h0081_0001);
    traffic_on(8, 0);
    wait_cycles(100);

    // hresetn alone in mid-traffic, a read in the first cycle after it
    op.delete();
    op.push_back(op_other(OP_HRESET, 4));
    op.push_back(op_read(ADDR_ID));
    op.push_back(op_read(addr_port_cfg(1)));
    ahb_run(op);
    check_answer(op[1], 1'b0, 1'b0);
    check_answer(op[2], 1'b0, 1'b0);
    if (op[1].rdata !== ID_VALUE)
      fail($sformatf("ID reads %08h in the first cycle after hresetn", op[1].rdata));
    if (op[2].rdata !== 32'h4000_0001)
      fail($sformatf("PORT_CFG[1] reads %08h after hresetn alone", op[2].rdata));
    for (int port = 0; port < PORTS; port++)
      cfg_check(port);

    // hresetn during a mask write, then a write or a read in the first cycle
    for (int variant = 0; variant < 8; variant++) begin
      int          target;
      int          old_index;
      int          new_index;
      logic [31:0] cut;
      logic [31:0] fresh;
      bit          read_first;
      target = (variant % 2 == 0) ? 2 : 0;
      read_first = variant >= 6;
      cut = {16'h0101 << variant, 15'h0, 1'b1};
      fresh = {16'h8000 >> variant, 15'h0, 1'(variant != 4)};
      wait_cycles(60);
      old_index = cfg[2].write_begin(cut, cycle, 1'b1);
      new_index = cfg[target].write_begin(fresh, cycle);
      op.delete();
      op.push_back(op_write(addr_port_cfg(2), cut));
      op.push_back(op_other(OP_HRESET, 1 + variant % 3, variant % 5));
      if (read_first)
        op.push_back(op_read(ADDR_HSTATUS));
      op.push_back(op_write(addr_port_cfg(target), fresh));
      op.push_back(op_read(addr_port_cfg(target)));
      ahb_run(op);
      cfg[2].make_optional(old_index, cycle + 8);
      cfg[target].write_end(new_index, cycle + 8);
      for (int n = 2; n < op.size(); n++)
        check_answer(op[n], 1'b0, 1'b0);
      if (op[op.size() - 1].rdata !== fresh)
        fail($sformatf("PORT_CFG[%0d] reads %08h after hresetn, expected %08h", target, op[op.size() - 1].rdata,
                       fresh));
      for (int port = 0; port < PORTS; port++)
        cfg_check(port);
    end

    // hresetn just after a mask write has raised its request; the next write
    // comes in the first cycle and must wait for the old handshake to end
    for (int variant = 0; variant < 6; variant++) begin
      int          old_index;
      int          new_index;
      logic [31:0] cut;
      logic [31:0] fresh;
      cut = {16'h0F0F >> variant, 15'h0, 1'b1};
      fresh = {16'h3000 >> variant, 15'h0, 1'b1};
      wait_cycles(60);
      old_index = cfg[2].write_begin(cut, cycle, 1'b1);
      new_index = cfg[0].write_begin(fresh, cycle);
      op.delete();
      op.push_back(op_write(addr_port_cfg(2), cut));
      op.push_back(op_other(OP_HRESET, 1 + variant / 3, 1 + variant % 3));
      op.push_back(op_write(addr_port_cfg(0), fresh));
      op.push_back(op_read(addr_port_cfg(0)));
      ahb_run(op);
      cfg[2].make_optional(old_index, cycle + 8);
      cfg[0].write_end(new_index, cycle + 8);
      for (int n = 2; n < op.size(); n++)
        check_answer(op[n], 1'b0, 1'b0);
      if (op[3].rdata !== fresh)
        fail($sformatf("PORT_CFG[0] reads %08h after hresetn cut a write to PORT_CFG[2], expected %08h", op[3].rdata,
                       fresh));
      cfg_check(0);
      cfg_check(2);
    end

    // The same with clk_core slowed to 10 ns. The core side then takes the old
    // request only after the next write has ended its first data-phase cycle,
    // so PORT_CFG[2] shows whether the old write kept its own data.
    begin
      real slow_core_ns;
      real default_core_ns;
      int  performed;
      slow_core_ns = 10.0;
      default_core_ns = core_period_ns;
      core_period_ns = slow_core_ns;
      wait_cycles(4);
      performed = 0;
      for (int variant = 0; variant < 2; variant++) begin
        int          old_index;
        int          new_index;
        logic [31:0] earlier;
        logic [31:0] cut;
        logic [31:0] fresh;
        cut = {16'h0A50 << variant, 15'h0, 1'b1};
        fresh = {16'h0005 << variant, 15'h0, 1'b1};
        read_ok(addr_port_cfg(2), earlier);

        // The read's handshake must end first, or hresetn cuts the write
        // before its request rises.
        wait_cycles(4);
        old_index = cfg[2].write_begin(cut, cycle, 1'b1);
        new_index = cfg[0].write_begin(fresh, cycle);
        op.delete();
        op.push_back(op_write(addr_port_cfg(2), cut));
        op.push_back(op_other(OP_HRESET, 2, 2 + variant));
        op.push_back(op_write(addr_port_cfg(0), fresh));
        op.push_back(op_read(addr_port_cfg(2)));
        op.push_back(op_read(addr_port_cfg(0)));
        ahb_run(op);
        cfg[2].make_optional(old_index, cycle + 8);
        cfg[0].write_end(new_index, cycle + 8);
        for (int n = 2; n < op.size(); n++)
          check_answer(op[n], 1'b0, 1'b0);
        if (op[3].rdata !== earlier)
          performed++;
        if (op[3].rdata !== cut && op[3].rdata !== earlier)
          fail($sformatf("PORT_CFG[2] reads %08h after hresetn cut its write of %08h with clk_core at %0.1f ns, expected that or %08h; the write after hresetn carried %08h",
                         op[3].rdata, cut, slow_core_ns, earlier, fresh));
        if (op[4].rdata !== fresh)
          fail($sformatf("PORT_CFG[0] reads %08h after hresetn with clk_core at %0.1f ns, expected %08h", op[4].rdata,
                         slow_core_ns, fresh));
      end
      if (performed == 0)
        fail("bench: hresetn cut both writes to PORT_CFG[2] before their requests, so the slow core side was not tested");
      core_period_ns = default_core_ns;
      wait_cycles(4);
      cfg_check(0);
      cfg_check(2);
    end

    // hresetn during a log read
    op.delete();
    op.push_back(op_read(addr_log(0, 0)));
    op.push_back(op_other(OP_HRESET, 2, 2));
    op.push_back(op_read(addr_log(0, 0)));
    op.push_back(op_read(ADDR_LOG_STATUS));
    ahb_run(op);
    check_answer(op[2], 1'b0, 1'b0);
    check_answer(op[3], 1'b0, 1'b0);
    drain();
    for (int port = 0; port < PORTS; port++)
      cfg_check(port);
    log_check(1'b0, 0, "after fabric resets");
    summary_check();
  endtask

  // RUN: SHORT CORE RESETS AGAINST A WRITE
  // Core resets of one and two cycles against a write to PORT_CFG[3] whose
  // address phase ends from 20 core cycles before the first cycle in reset to
  // 60 after it, at two hclk rates and a few hclk phases. PORT_CFG[3] is read
  // back after each write. An ERROR must leave it at its reset value, and an
  // OKAY must leave the written value unless the reset came after the write.
  localparam int RACE_PHASES = 3;
  localparam int RACE_SHOWN = 4;              // failing writes printed per rate

  int race_okay;
  int race_error;
  int race_across;                            // OKAY, and the reset may have come before or after the write
  int race_across_cleared;
  int race_bad;
  int race_bad_error;

  task run_reset_race();
    tcc_random random;
    real       period [2];
    real       default_period;
    int        trial;
    int        errors_before;
    int        bad_before;

    start_up(1'b0);
    default_period = hclk_period_ns;
    random = new(seed * 6007 + 3);
    period = '{3.333, 20.0};
    trial = 0;
    foreach (period[p]) begin
      race_okay = 0;
      race_error = 0;
      race_across = 0;
      race_across_cleared = 0;
      race_bad = 0;
      race_bad_error = 0;
      for (int phase = 0; phase < RACE_PHASES; phase++) begin

        // Move hclk against clk_core by part of a core cycle. At a whole
        // ratio of periods that alone changes no order of edges, so each
        // phase after the first also detunes hclk by up to 0.3%, which walks
        // its edges across the core cycle during the sweep.
        @(posedge hclk);
        hclk_period_ns = period[p];
        if (phase > 0)
          hclk_period_ns = $floor(period[p] * (1000.0 + 0.01 * real'(int'(random.below(601)) - 300)) + 0.5) / 1000.0;
        hclk_hold_ns = 0.001 * real'(1 + random.below(999)) * core_period_ns;
        repeat (3)
          @(posedge hclk);

        errors_before = race_error;
        bad_before = race_bad_error;
        for (int pulse = 1; pulse <= 2; pulse++)
          for (int offset = -20; offset <= 60; offset++) begin
            race_write(pulse, offset, {1'b1, 15'(trial), 16'h0000}, 0.05 + 0.0009 * real'(random.below(1000)));
            trial++;
          end
        $display("reset race, hclk %0.3f ns, phase %0d: %0d of %0d ERROR responses wrong",
                 hclk_period_ns, phase, race_bad_error - bad_before, race_error - errors_before);
      end
      hclk_period_ns = period[p];
      $display("reset race, hclk %0.3f ns: %0d ERROR responses, %0d of them wrong; %0d OKAY, %0d wrong, %0d across the reset of which %0d read the reset value",
               hclk_period_ns, race_error, race_bad_error, race_okay, race_bad - race_bad_error, race_across,
               race_across_cleared);
      if (race_bad != 0)
        fail($sformatf("reset race, hclk %0.3f ns: %0d of %0d writes left PORT_CFG[3] wrong", hclk_period_ns,
                       race_bad, race_error + race_okay));
    end
    hclk_period_ns = default_period;
    repeat (3)
      @(posedge hclk);
    cfg[3].reset();
    cfg_write(3, 32'h0042_0001);
    cfg_check(3);
  endtask

  // One write to PORT_CFG[3] and one core reset, which reaches the core logic
  // offset core cycles before the cycle that ends the write's address phase.
  // phase places the fall of rst_core_n within its core cycle.
  task race_write(int pulse, int offset, logic [31:0] value, real phase);
    ahb_op_t     op[$];
    int          lead;
    real         write_ns;
    real         edge_phase;
    bit          clear;
    longint      write_cycle;
    longint      first;                       // core cycles in reset
    longint      last;
    real         fall_ns;
    logic [31:0] data;
    bit          error;
    int          tries;
    string       wrong;

    // idle cycles ahead of the write, so that the fall still lies ahead
    lead = 0;
    while (real'(lead + 2) * hclk_period_ns < real'(offset + 4) * core_period_ns)
      lead++;

    // The hclk edges drift across the core edges. When the edge that ends the
    // address phase would come within 40 ps of a core edge, hclk is moved, so
    // that the core cycle in which it falls is known.
    clear = 1'b0;
    while (!clear) begin
      @(posedge hclk);
      write_ns = $realtime + real'(lead + 2) * hclk_period_ns;
      edge_phase = (write_ns - core_edge_ns) / core_period_ns;
      write_cycle = cycle + longint'($floor(edge_phase));
      edge_phase -= $floor(edge_phase);
      clear = edge_phase * core_period_ns > 0.04 && (1.0 - edge_phase) * core_period_ns > 0.04;
      if (!clear)
        hclk_hold_ns = 0.1;
    end
    first = write_cycle - offset;
    last = first + pulse - 1;

    // rst_core_n is first sampled low at the edge that ends cycle first - 2
    fall_ns = core_edge_ns + (real'(first - 2 - cycle) + phase) * core_period_ns;
    if (fall_ns <= $realtime)
      fatal($sformatf("bench: the reset for offset %0d cannot be placed", offset));
    for (int n = 0; n < lead; n++)
      op.push_back(op_blank());
    op.push_back(op_write(addr_port_cfg(3), value));
    fork
      begin
        #(fall_ns - $realtime);
        rst_core_n = 1'b0;
        #(real'(pulse) * core_period_ns);
        rst_core_n = 1'b1;
      end
      ahb_run(op);
    join
    if (op[lead].start_cycle != write_cycle)
      fail($sformatf("bench: address phase ended in core cycle %0d, %0d planned", op[lead].start_cycle, write_cycle));

    // read back once the core side answers again
    wait_cycles(4);
    tries = 0;
    do begin
      ahb_read(addr_port_cfg(3), data, error);
      tries++;
    end while (error && tries < 20);
    if (error)
      fail("PORT_CFG[3] read still answered ERROR 20 times after a short core reset");

    // judge the write
    wrong = "";
    if (op[lead].error) begin
      race_error++;
      if (data !== PORT_CFG_RESET)
        wrong = $sformatf("reads %08h after ERROR, expected the reset value", data);
      else if (op[lead].end_cycle < first)
        wrong = "ERROR ended before the core reset began";
    end else begin
      race_okay++;
      if (op[lead].end_cycle <= first) begin
        if (data !== PORT_CFG_RESET)
          wrong = $sformatf("reads %08h after OKAY before the core reset, expected the reset value", data);
      end else if (op[lead].start_cycle > last) begin
        if (data !== value)
          wrong = $sformatf("reads %08h after OKAY, expected %08h", data, value);
      end else begin
        race_across++;
        if (data === PORT_CFG_RESET)
          race_across_cleared++;
        if (data !== value && data !== PORT_CFG_RESET)
          wrong = $sformatf("reads %08h after OKAY across the reset, expected %08h or the reset value", data, value);
      end
    end
    if (wrong != "") begin
      race_bad++;
      if (op[lead].error)
        race_bad_error++;
      if (race_bad <= RACE_SHOWN)
        $display("reset race: %0d-cycle core reset in cycles %0d to %0d, write of %08h with its address phase ending in cycle %0d (offset %0d), answered %s in cycle %0d after %0d wait cycles: PORT_CFG[3] %s",
                 pulse, first, last, value, op[lead].start_cycle, offset, op[lead].error ? "ERROR" : "OKAY",
                 op[lead].end_cycle, op[lead].waits, wrong);
    end
  endtask

  // RUN: TAP
  task run_tap();
    logic [511:0] out;
    longint       update;
    longint       start;
    longint       seen;
    logic [3:0]   unused [$];
    bit           fail_bit [MACROS];
    int           row [MACROS];
    bit           coupling_fail [MACROS];
    int           coupling_row [MACROS];
    bit           tdo;

    coupling_result(coupling_fail, coupling_row);
    start_up(1'b1);

    // after trst_n: IDCODE selected, DONE clear. The fail and row bits have
    // no reset and are a result only while DONE is 1, so before the first run
    // they are not checked.
    tap_idcode_check("after trst_n");
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(MBIST_STATUS_BITS, '0, out, update);
    if (out[0] !== 1'b0)
      fail($sformatf("MBIST_STATUS DONE is not 0 after reset: %b", out[0]));

    // BYPASS, unused codes and IDCODE
    tap_bypass_check(IR_BYPASS);
    unused = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1101,
               4'b1110};
    foreach (unused[n])
      tap_bypass_check(unused[n]);
    tap_ir_check(IR_IDCODE);
    tap_idcode_check("after loading IDCODE");

    // TAP reset by TMS from Run-Test/Idle, Shift-DR and Pause-IR
    tap_ir_check(IR_BYPASS);
    tap_reset_tms();
    tap_idcode_check("after a TMS reset from Run-Test/Idle");
    tap_ir_check(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b1, tdo);
    tap_reset_tms();
    tap_idcode_check("after a TMS reset from Shift-DR");
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_move(1'b0);
    tap_reset_tms();
    tap_idcode_check("after a TMS reset from Pause-IR");

    // trst_n in Shift-IR
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_reset_trst();
    tap_idcode_check("after trst_n in Shift-IR");

    // scans through Pause-IR and Pause-DR lose no bit
    tap_ir_paused(IR_BYPASS, 2);
    tap_dr_paused(17, 9, 512'h1_B38D, out);
    if (out[16:0] !== {16'hB38D, 1'b0})
      fail($sformatf("TAP: BYPASS through Pause-DR shifts %b out of %b", out[16:0], 17'h1_B38D));
    tap_ir_paused(IR_IDCODE, 3);
    tap_dr_paused(32, 13, '0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP: IDCODE through Pause-DR reads %08h", out[31:0]));

    // scans with no Shift state: Update-IR takes the captured 0101, an unused
    // code, and Update-DR of IDCODE changes nothing
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_idcode_check("after a DR scan with no Shift-DR");
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_dr(17, 512'h1_B38D, out, update);
    if (out[16:0] !== {16'hB38D, 1'b0})
      fail($sformatf("TAP: after an IR scan with no Shift-IR, %b shifts out of %b, expected BYPASS", out[16:0],
                     17'h1_B38D));

    // TAP reset in mid-March: MBIST mode ends, the log clears, traffic resumes
    gen_lifecycle = 1'b1;
    traffic_on(4, 0);
    wait_cycles(200);
    enter_mbist(1'b1, update);
    while (cycle < update + 600)
      @(posedge clk_core);
    leave_mbist(EXIT_TMS);
    wait_cycles(300);
    drain();
    log_check(1'b0, 0, "after a TAP reset in mid-March");
    summary_check();

    // trst_n alone in mid-March, from Shift-DR of MBIST_STATUS, under traffic
    cfg_write(1, 32'h4000_0001);
    cfg_write(3, 32'h0081_0001);
    traffic_on(16, 0);
    wait_cycles(200);
    enter_mbist(1'b1, update);
    tap_ir_check(IR_MBIST_STATUS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b0, tdo);
    if (tdo !== 1'b0)
      fail($sformatf("MBIST_STATUS.DONE reads 1 %0d core cycles into a run", cycle - update));
    while (cycle < update + 1000)
      tap_move(1'b0);

    // Traffic stops 200 core cycles on, well after the release, to keep the
    // log reads that follow short.
    stop_at_cycle = cycle + 200;
    leave_mbist(EXIT_TRST);
    if (stop_at_cycle < trst_rise_cycle + 100)
      fail("bench: traffic stopped within 100 core cycles of the release of trst_n");

    // the stopped run never completes and reports no failure
    while (cycle < update + 4000)
      @(posedge clk_core);
    foreach (fail_bit[m]) begin
      fail_bit[m] = 1'b0;
      row[m] = 0;
    end
    mbist_status_check(fail_bit, row, "after trst_n stopped the run", 1'b0);
    drain();
    stop_at_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    for (int port = 0; port < PORTS; port++)
      cfg_check(port);
    log_check(1'b0, 0, "after trst_n in mid-March");
    summary_check();

    // a full run afterwards finds the coupling fault
    mbist_ctrl(1'b1, 1'b1, start);
    mbist_poll(4000, start, seen);
    mbist_status_check(coupling_fail, coupling_row, "after a run that follows an aborted one");
    epoch++;
    mbist_ctrl(1'b0, 1'b0, update);
    wait_bist(1'b0, "after MBIST mode was left");

    mbist_stop_sweep(mbist_status(1'b1, coupling_fail, coupling_row), int'(seen - start));
    wait_bist(1'b0, "after the last clear of MODE");
  endtask

  // COUPLING FAULT OF THE LOG MACROS
  // The log macro model's +tcc_coupling_* fault sets bit K of the victim row
  // when a row below it has bit K written from 1 to 0. Only bit K can differ,
  // so it alone is followed. The register file model has no such fault.
  function automatic void coupling_march(int rows, int victim, output bit failed, output int first_row);
    bit memory [256];
    int read_value [6];
    int write_value [6];
    read_value = '{-1, 0, 1, 0, 1, 0};
    write_value = '{0, 1, 0, 1, 0, -1};
    foreach (memory[n])
      memory[n] = 1'b0;
    failed = 1'b0;
    first_row = 0;
    for (int element = 0; element < 6; element++)
      for (int step = 0; step < rows; step++) begin
        int row;
        row = (element == 3 || element == 4) ? rows - 1 - step : step;
        if (read_value[element] >= 0 && !failed && memory[row] != (read_value[element] == 1)) begin
          failed = 1'b1;
          first_row = row;
        end
        if (write_value[element] >= 0) begin
          if (row < victim && memory[row] && write_value[element] == 0)
            memory[victim] = 1'b1;
          memory[row] = write_value[element] == 1;
        end
      end
  endfunction

  // result of a whole run with the coupling fault alone
  task coupling_result(output bit fail_bit [MACROS], output int row [MACROS]);
    string part;
    int    victim;
    int    matched;
    foreach (fail_bit[m]) begin
      fail_bit[m] = 1'b0;
      row[m] = 0;
    end
    if (!$value$plusargs("tcc_coupling_inst=%s", part) || !$value$plusargs("tcc_coupling_victim=%d", victim)) begin
      fatal("bench: this run needs +tcc_coupling_inst and +tcc_coupling_victim on a log macro");
      return;
    end
    matched = 0;
    for (int m = 48; m < MACROS; m++)
      if (name_has(m == 48 ? "tcc_top_tb.dut.u_log.u_log_a" : "tcc_top_tb.dut.u_log.u_log_b", part)) begin
        coupling_march(LOG_MBIST_ROWS, victim, fail_bit[m], row[m]);
        matched++;
      end
    if (matched == 0)
      fatal($sformatf("bench: +tcc_coupling_inst=%s names no log macro", part));
    for (int m = 48; m < MACROS; m++)
      if (fail_bit[m])
        $display("MBIST coupling fault: macro %0d fails first at row %0d", m, row[m]);
  endtask

  // MODE CLEARED ACROSS THE END OF A RUN
  // Each try starts a run and clears MODE by an Update-DR in the middle of the
  // core cycle delay cycles after that of the start. Only the run's last read
  // finds the coupling fault, so a DONE 1 with compares lost at the stop shows
  // in log macro A's result. The delays that stop the run lie below one
  // boundary, which is searched for between 2,550 cycles, too early for the
  // log engine's 2,560 operations, and the DONE time of a whole run. Every
  // delay from four cycles below it to three above is then tried.
  localparam int STOP_EARLIEST = 2550;
  localparam int STOP_BELOW = 4;
  localparam int STOP_ABOVE = 3;

  task mbist_stop_sweep(logic [MBIST_STATUS_BITS-1:0] expected, int done_delay);
    int lo;
    int hi;
    int done_one;
    int done_zero;
    int wrong;

    if (done_delay <= STOP_EARLIEST) begin
      fail($sformatf("MBIST stop sweep: a whole run was seen done %0d cycles after its start", done_delay));
      return;
    end

    // boundary search, DONE alone
    lo = STOP_EARLIEST;
    hi = done_delay;
    while (hi - lo > 1) begin
      int middle;
      bit done;
      bit differs;
      middle = (lo + hi) / 2;
      mbist_stop_try(middle, 1'b0, expected, done, differs);
      if (done)
        hi = middle;
      else
        lo = middle;
    end

    // sweep across the boundary
    done_one = 0;
    done_zero = 0;
    wrong = 0;
    for (int delay = hi - STOP_BELOW; delay <= hi + STOP_ABOVE; delay++) begin
      bit done;
      bit differs;
      mbist_stop_try(delay, 1'b1, expected, done, differs);
      if (done)
        done_one++;
      else
        done_zero++;
      if (differs)
        wrong++;
    end
    $display("MBIST stop sweep: clears %0d to %0d cycles after the start, first DONE 1 at %0d; %0d with DONE 0, %0d with DONE 1, %0d of them with other results",
             hi - STOP_BELOW, hi + STOP_ABOVE, hi, done_zero, done_one, wrong);
    if (done_zero == 0 || done_one == 0)
      fail("MBIST stop sweep: the clears did not span the end of the run");
    if (wrong != 0)
      fail($sformatf("MBIST_STATUS held DONE 1 with other results than a whole run after %0d clears of MODE", wrong));
  endtask

  // One run, stopped by MODE clear delay cycles after its start. DONE is
  // shifted out first, and the rest only when it is 1 and judge is set.
  task mbist_stop_try(int delay, bit judge, logic [MBIST_STATUS_BITS-1:0] expected, output bit done,
                      output bit differs);
    longint       start;
    longint       clear;
    real          hold;
    bit           tdo;
    logic [511:0] out;

    // a run, then Run-Test/Idle until the clear can be placed
    mbist_ctrl(1'b1, 1'b1, start);
    forever begin
      tap_move(1'b0);
      hold = tap_fall_edge_ns + (real'(start + delay - tap_fall_cycle) + 0.5) * core_period_ns - tap_fall_ns - 140.0;
      if (hold < 20.0)
        break;
    end
    if (hold < 0.0)
      fatal($sformatf("bench: a clear %0d cycles after the start cannot be placed", delay));
    tck_hold_ns = hold;

    // MODE clear
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_move(1'b1);
    tap_move(1'b0);
    clear = tap_fall_cycle;
    epoch++;
    if (clear - start != delay)
      fail($sformatf("bench: clear placed %0d cycles after the start, %0d wanted", clear - start, delay));

    // MBIST_STATUS
    tap_ir_check(IR_MBIST_STATUS);
    out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b0, tdo);
    out[0] = tdo;
    if (tdo === 1'b1 && judge) begin
      for (int n = 1; n < MBIST_STATUS_BITS; n++) begin
        tap_step(n == MBIST_STATUS_BITS - 1, 1'b0, tdo);
        out[n] = tdo;
      end
    end else begin
      tap_move(1'b1);
    end
    tap_move(1'b1);
    tap_move(1'b0);

    if (out[0] !== 1'b0 && out[0] !== 1'b1)
      fail($sformatf("MBIST_STATUS DONE reads %b after a clear %0d cycles into a run", out[0], delay));
    done = out[0] === 1'b1;
    differs = done && judge && out[MBIST_STATUS_BITS-1:0] !== expected;
    if (differs) begin
      $display("MBIST_STATUS after a clear of MODE %0d cycles after the start reads DONE 1 with other results:", delay);
      for (int bit_index = 1; bit_index < MBIST_STATUS_BITS; bit_index++)
        if (out[bit_index] !== expected[bit_index])
          $display("  bit %0d reads %b, expected %b", bit_index, out[bit_index], expected[bit_index]);
    end
  endtask

  // RUN: MBIST
  task run_mbist();
    longint       update;
    longint       start;
    longint       seen;
    real          start_ns;
    real          end_ns;
    logic [31:0]  data;
    bit           error;
    bit           fail_bit [MACROS];
    int           row [MACROS];
    ahb_op_t      op[$];

    start_up(1'b1);
    gen_lifecycle = 1'b1;
    traffic_on(4, 0);
    wait_cycles(300);

    // MBIST mode under traffic
    enter_mbist(1'b0, update);
    op.push_back(op_read(addr_log(0, 0)));
    op.push_back(op_read(addr_log(255, 15)));
    op.push_back(op_read(ADDR_LOG_STATUS));
    op.push_back(op_read(addr_port_cfg(0)));
    ahb_run(op);
    foreach (op[n])
      check_answer(op[n], 1'b0, 1'b1);
    if (op[2].rdata[17] !== 1'b1)
      fail($sformatf("LOG_STATUS reads %08h in MBIST mode", op[2].rdata));

    // the run
    mbist_ctrl(1'b1, 1'b1, start);
    start_ns = $realtime;
    mbist_poll(6000, start, seen);
    end_ns = $realtime;
    $display("FIGURE mbist_cycles %0d", seen - start);
    $display("FIGURE mbist_start_ns %0d", int'(start_ns));
    $display("FIGURE mbist_end_ns %0d", int'(end_ns));
    if (seen - start >= 4000)
      fail($sformatf("MBIST took %0d core cycles, more than 4000", seen - start));
    foreach (fail_bit[m]) begin
      fail_bit[m] = 1'b0;
      row[m] = 0;
    end
    mbist_status_check(fail_bit, row, "after a run with no fault");

    // leaving MBIST clears the log and the state, and checking restarts
    leave_mbist(EXIT_CTRL);
    wait_cycles(300);
    drain();
    log_check(1'b0, 0, "after MBIST");
    summary_check();
    mbist_status_check(fail_bit, row, "held after MBIST mode ended");
  endtask

  // RUN: MBIST WITH FAULTY MACROS
  // The fault plusargs are those of the macro models. Their instance text is
  // matched against each macro's path down to the partition or log macro, so
  // one text can select every partition at once.
  task run_mbist_fault(bit capture_resets);
    string            stuck_part;
    string            fault_part;
    string            kind;
    tcc_macro_fault_t base;
    tcc_macro_fault_t fault [MACROS];
    longint           start;
    longint           seen;
    bit               fail_bit [MACROS];
    int               row [MACROS];
    int               matched;

    start_up(1'b1);
    base = '{default: 0};
    stuck_part = "";
    fault_part = "";
    kind = "";
    if ($value$plusargs("tcc_stuck_inst=%s", stuck_part)) begin
      if (!$value$plusargs("tcc_stuck_row=%d", base.stuck_row) || !$value$plusargs("tcc_stuck_bit=%d", base.stuck_bit))
        fatal("a stuck cell needs +tcc_stuck_row and +tcc_stuck_bit");
      if (!$value$plusargs("tcc_stuck_value=%d", base.stuck_value))
        base.stuck_value = 1'b0;
    end
    if ($value$plusargs("tcc_fault_inst=%s", fault_part)) begin
      if (!$value$plusargs("tcc_fault=%s", kind) || !(kind == "alias" || kind == "disturb"))
        fatal("+tcc_fault_inst needs +tcc_fault=alias or +tcc_fault=disturb");
      if (!$value$plusargs("tcc_fault_aggressor=%d", base.aggressor)
          || !$value$plusargs("tcc_fault_victim=%d", base.victim))
        fatal("+tcc_fault_inst needs +tcc_fault_aggressor and +tcc_fault_victim");
      if (!$value$plusargs("tcc_fault_bit=%d", base.fault_bit))
        base.fault_bit = 0;
    end

    // expected result of every macro
    matched = 0;
    for (int m = 0; m < MACROS; m++) begin
      string            name;
      int               rows;
      if (m < 48) begin
        name = $sformatf("tcc_top_tb.dut.u_port%0d.u_state_mem", m / 12);
        rows = PORT_MBIST_ROWS;
      end else begin
        name = m == 48 ? "tcc_top_tb.dut.u_log.u_log_a" : "tcc_top_tb.dut.u_log.u_log_b";
        rows = LOG_MBIST_ROWS;
      end
      fault[m] = base;
      fault[m].stuck = name_has(name, stuck_part);
      fault[m].aliased = name_has(name, fault_part) && kind == "alias";
      fault[m].disturb = name_has(name, fault_part) && kind == "disturb";
      if (fault[m].stuck || fault[m].aliased || fault[m].disturb)
        matched++;
      fault[m].stuck_row %= rows;
      fault[m].aggressor %= rows;
      fault[m].victim %= rows;
      march_result(rows, fault[m], fail_bit[m], row[m]);
    end
    if (matched == 0)
      fatal($sformatf("bench: '%s' and '%s' name no partition and no log macro", stuck_part, fault_part));
    $display("MBIST faults: %0d macros hold a fault", matched);

    // March C- finds the first failing row of every faulty macro
    mbist_ctrl(1'b1, 1'b1, start);
    mbist_poll(6000, start, seen);
    mbist_status_check(fail_bit, row, $sformatf("with faults in '%s' and '%s'", stuck_part, fault_part));
    epoch++;
    mbist_ctrl(1'b0, 1'b0, start);
    wait_bist(1'b0, "after MBIST mode was left");
    mbist_restarts(fault);
    if (capture_resets)
      mbist_capture_resets(fail_bit, row);
  endtask

  // CORE RESET BEFORE A CAPTURE OF MBIST_STATUS
  // Each try finishes a run, reads DONE as 1, and then lets rst_core_n fall
  // offset core cycles before the Capture-DR of MBIST_STATUS, for one to three
  // core cycles. Whenever that capture holds DONE 1, every fail and row bit
  // must still be the result of the run.
  localparam int CAPTURE_RESET_OFFSETS = 41;

  task mbist_capture_resets(bit fail_bit [MACROS], int row [MACROS]);
    tcc_random                    random;
    logic [MBIST_STATUS_BITS-1:0] expected;
    longint                       update;
    int                           done_one;
    int                           done_zero;
    int                           wrong;

    random = new(seed * 4241 + 11);
    expected = mbist_status(1'b1, fail_bit, row);
    done_one = 0;
    done_zero = 0;
    wrong = 0;
    for (int offset = 0; offset < CAPTURE_RESET_OFFSETS; offset++) begin
      longint       start;
      longint       seen;
      real          capture_ns;
      real          fall_ns;
      int           pulse;
      logic [511:0] out;
      bit           tdo;
      int           shown;

      mbist_ctrl(1'b1, 1'b1, start);
      mbist_poll(6000, start, seen);

      // from Run-Test/Idle the capture is at the third rising edge of tck
      capture_ns = $realtime + 3.0 * TCK_PERIOD_NS;
      fall_ns = capture_ns - (real'(offset) + 0.05 + 0.0009 * real'(random.below(1000))) * core_period_ns;
      pulse = 1 + offset % 3;
      out = '0;
      fork
        begin
          #(fall_ns - $realtime);
          rst_core_n = 1'b0;
          #(real'(pulse) * core_period_ns);
          rst_core_n = 1'b1;
        end
        begin
          tap_move(1'b1);
          tap_move(1'b0);
          tap_move(1'b0);
          if ($realtime - capture_ns > 0.001 || capture_ns - $realtime > 0.001)
            fail($sformatf("bench: Capture-DR at %0.3f ns, planned at %0.3f ns", $realtime, capture_ns));

          // DONE comes out first, and the rest is shifted only when it is 1
          tap_step(1'b0, 1'b0, tdo);
          out[0] = tdo;
          if (tdo === 1'b1) begin
            for (int n = 1; n < MBIST_STATUS_BITS; n++) begin
              tap_step(n == MBIST_STATUS_BITS - 1, 1'b0, tdo);
              out[n] = tdo;
            end
          end else begin
            tap_move(1'b1);
          end
          tap_move(1'b1);
          tap_move(1'b0);
        end
      join

      if (out[0] === 1'b1) begin
        done_one++;
        if (out[MBIST_STATUS_BITS-1:0] !== expected) begin
          wrong++;
          if (wrong <= 4)
            $display("MBIST_STATUS captured %0d core cycles after a %0d-cycle core reset began reads DONE 1 with other results:",
                     offset, pulse);
          shown = wrong <= 4 ? 0 : 6;
          for (int bit_index = 1; bit_index < MBIST_STATUS_BITS && shown < 6; bit_index++)
            if (out[bit_index] !== expected[bit_index]) begin
              $display("  bit %0d reads %b, expected %b", bit_index, out[bit_index], expected[bit_index]);
              shown++;
            end
        end
      end else begin
        done_zero++;
      end
    end
    $display("MBIST capture after a core reset: %0d captures with DONE 1, %0d with DONE 0, %0d with results that differ",
             done_one, done_zero, wrong);
    if (wrong != 0)
      fail($sformatf("MBIST_STATUS held DONE 1 with changed results in %0d of %0d captures", wrong, done_one));
    epoch++;
    mbist_ctrl(1'b0, 1'b0, update);
    wait_bist(1'b0, "after MBIST mode was left");
  endtask

  // MARCH C- FAILING READS
  // Operation numbers, from 0 at the first write, of every read that fails in
  // a run on a macro with these faults. Operations follow the order of
  // march_result, one a cycle.
  function automatic void march_failing_reads(int rows, tcc_macro_fault_t fault, ref int operation[$]);
    logic [255:0] memory [256];
    logic [255:0] word;
    int           read_value [6];
    int           write_value [6];
    int           number;
    read_value = '{-1, 0, 1, 0, 1, 0};
    write_value = '{0, 1, 0, 1, 0, -1};
    number = 0;
    for (int element = 0; element < 6; element++)
      for (int step = 0; step < rows; step++) begin
        int row;
        row = (element == 3 || element == 4) ? rows - 1 - step : step;
        if (read_value[element] >= 0) begin
          word = memory[row];
          if (fault.stuck && row == fault.stuck_row)
            word[fault.stuck_bit] = fault.stuck_value;
          if (word != {256{read_value[element] == 1}})
            operation.push_back(number);
          number++;
        end
        if (write_value[element] >= 0) begin
          logic [255:0] victim;
          word = {256{write_value[element] == 1}};
          if (fault.stuck && row == fault.stuck_row)
            word[fault.stuck_bit] = fault.stuck_value;
          if ((fault.aliased || fault.disturb) && row == fault.aggressor) begin
            victim = memory[fault.victim];
            if (fault.aliased)
              victim = {256{write_value[element] == 1}};
            else
              victim[fault.fault_bit] = !victim[fault.fault_bit];
            if (fault.stuck && fault.victim == fault.stuck_row)
              victim[fault.stuck_bit] = fault.stuck_value;
            memory[fault.victim] = victim;
          end
          memory[row] = word;
          number++;
        end
      end
  endfunction

  // RESTART ON A FAILING READ
  // A start taken in mid-run gives the result of the new run alone. Each try
  // starts a run, restarts it on the cycle of a failing read of the partition
  // macros, and stops the new run six tck cycles later, before its first read,
  // so every fail bit must then read 0. The start and the restart cross into
  // the core domain by the same path, so the core cycles at which they are
  // taken lie as far apart as their Update-DR edges. The first operation
  // follows the start by a delay that the specification leaves open, so the
  // tries cover the first few delays. Tries land on the read that fails on
  // the most partition macros and on the first failing (or the last) read of
  // the log macros.
  localparam int RESTART_DELAYS = 3;

  task mbist_restarts(tcc_macro_fault_t fault [MACROS]);
    int           port_reads[$];
    int           log_reads[$];
    int           target;
    int           targets[$];
    int           tries;
    bit           clean_fail [MACROS];
    int           clean_row [MACROS];
    logic [MBIST_STATUS_BITS-1:0] expected;

    // the read that fails on the most partition macros
    for (int m = 0; m < 48; m++)
      march_failing_reads(PORT_MBIST_ROWS, fault[m], port_reads);
    for (int m = 48; m < MACROS; m++)
      march_failing_reads(LOG_MBIST_ROWS, fault[m], log_reads);
    log_reads.push_back(10 * LOG_MBIST_ROWS - 1);
    if (port_reads.size() == 0) begin
      $display("MBIST restarts: no partition macro fails, nothing to land on");
      return;
    end
    port_reads.sort();
    target = port_reads[0];
    begin
      int best;
      int run;
      best = 0;
      run = 0;
      foreach (port_reads[n]) begin
        run = (n > 0 && port_reads[n] == port_reads[n - 1]) ? run + 1 : 1;
        if (run > best) begin
          best = run;
          target = port_reads[n];
        end
      end
    end
    foreach (clean_fail[m]) begin
      clean_fail[m] = 1'b0;
      clean_row[m] = 0;
    end
    expected = mbist_status(1'b0, clean_fail, clean_row);

    log_reads.sort();
    targets.push_back(target);
    targets.push_back(log_reads[0]);
    tries = 0;
    foreach (targets[t]) begin
      for (int delay = 0; delay < RESTART_DELAYS; delay++) begin
        longint       start;
        longint       restart;
        longint       stop;
        real          hold;
        bit           tdo;
        logic [511:0] out;
        longint       update;

        target = targets[t];

        // a run, then Run-Test/Idle until the restart can be placed
        mbist_ctrl(1'b1, 1'b1, start);
        forever begin
          longint edges;
          tap_move(1'b0);
          edges = start + target + delay - tap_fall_cycle;
          hold = tap_fall_edge_ns + (real'(edges) + 0.5) * core_period_ns - tap_fall_ns - 140.0;
          if (hold < 20.0)
            break;
        end
        if (hold < 0.0) begin
          fail($sformatf("bench: a restart %0d cycles after the start cannot be placed", target + delay));
          continue;
        end
        tck_hold_ns = hold;

        // restart, then stop from Update-DR
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b0, 1'b1, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_move(1'b1);
        tap_move(1'b1);
        restart = tap_fall_cycle;
        tap_move(1'b0);
        tap_move(1'b0);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_move(1'b1);
        tap_move(1'b0);
        stop = tap_fall_cycle;
        epoch++;
        if (restart - start != target + delay)
          fail($sformatf("bench: restart placed %0d cycles after the start, %0d wanted", restart - start,
                         target + delay));

        tap_ir_check(IR_MBIST_STATUS);
        tap_dr(MBIST_STATUS_BITS, '0, out, update);
        if (out[MBIST_STATUS_BITS-1:0] !== expected) begin
          fail($sformatf("MBIST_STATUS after a restart %0d cycles into a run and a stop %0d cycles later is not clear",
                         restart - start, stop - restart));
          for (int bit_index = 0; bit_index < MBIST_STATUS_BITS; bit_index++)
            if (out[bit_index] !== expected[bit_index])
              $display("  bit %0d reads %b", bit_index, out[bit_index]);
        end
        tries++;
      end
    end
    $display("MBIST restarts: %0d tries around operations %0d (partition macros) and %0d (log macros)", tries,
             targets[0], targets[1]);
  endtask

  // RUN: RANDOM
  task run_random();
    tcc_random random;
    int        count;
    bit        full;
    bit        bist;

    start_up(1'b0);
    random = new(seed * 7919 + 17);
    gen_lifecycle = 1'b1;
    gen_wild = 1'b1;
    foreach (gen_pool[port])
      gen_pool[port] = 2 + int'(random.below(14));
    traffic_on(3, 25);

    for (int n = 0; n < 160; n++) begin
      int port;
      port = int'(random.below(PORTS));
      case (random.below(12))
        0, 1: cfg_write(port, {16'(random.next() & random.next()), 15'(random.next()), 1'(random.chance(85))});
        2:    cfg_check(port);
        3:    sticky_check(port);
        4:    first_check(port);
        5:    sticky_clear(port, 16'(random.next()));
        6: begin
          log_status(count, full, bist);
          if (count > 0) begin
            logic [511:0] entry[$];
            int           index;
            log_read(int'(random.below(count)), 1, entry);
            index = log_model.find(int'(entry[0][495:494]), longint'(entry[0][493:448]));
            if (index < 0 || log_model.made[entry[0][495:494]][index].word != entry[0])
              fail($sformatf("log entry is no context of the model: %s", context_fields(entry[0])));
          end
        end
        7:    if (random.chance(20)) log_clear();
        8: begin
          ahb_op_t op[$];
          op.push_back(op_read(16'(random.next()) & 16'h7FFF, 3'(random.below(4))));
          op.push_back(op_read(ADDR_ID));
          ahb_run(op);
          foreach (op[k])
            check_answer(op[k], 1'b0, 1'b0);
        end
        9: begin
          logic [127:0] script[$];
          rule_script(port, pool_conn(32 + gen_scripts % 32), int'(random.below(RULES)), script);
          gen_scripts++;
          push_script(port, script, int'(random.below(3)));
        end
        default: wait_cycles(int'(random.below(30)));
      endcase
    end

    drain();
    summary_check();
    log_check(1'b1, 0, "after random traffic");

    // RST through the forwarding path on every port, into an empty log so
    // that the prior state in each context is compared
    for (int port = 0; port < PORTS; port++)
      cfg_write(port, PORT_CFG_RESET);
    wait_cycles(20);
    log_clear();
    for (int port = 0; port < PORTS; port++) begin
      logic [127:0] script[$];
      rst_script(port, pool_conn(32 + gen_scripts % 32), script);
      gen_scripts++;
      push_script(port, script, 0);
    end
    drain();
    summary_check();
    log_check(1'b1, 0, "after RST on every port");
  endtask

endclass
