// Scan shift through every chain of a gate-level netlist, against its chain definitions.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam int    MAX_CYCLES = 65536;

  real               shift_period = 10.0;  // 100 MHz
  logic [2:0]        clocks = '0;          // clk_core, hclk, tck
  logic [2:0]        shift_clocks = 3'b111;
  logic              shift_scan_en = 1'b1;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Top inputs that the test procedure sets
  logic              rst_core_n = 1'b1;
  logic              hresetn = 1'b1;
  logic              trst_n = 1'b0;
  logic              ahb_hready = 1'b1;
  logic [2:0]        ahb_hsize = 3'd2;
  logic              tap_tms = 1'b1;

  // DESIGN
  // The partition and the top differ only in their clocks, resets and idle
  // inputs.
`ifdef TCC_SCAN_TOP
  tcc_top dut (
    .clk_core      (clocks[0]),
    .hclk          (clocks[1]),
    .tck           (clocks[2]),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
    .trst_n        (trst_n),
    .desc0_valid   (1'b0),
    .desc0_data    ('0),
    .desc1_valid   (1'b0),
    .desc1_data    ('0),
    .desc2_valid   (1'b0),
    .desc2_data    ('0),
    .desc3_valid   (1'b0),
    .desc3_data    ('0),
    .verd0_valid   (),
    .verd0_desc    (),
    .verd0_code    (),
    .verd1_valid   (),
    .verd1_desc    (),
    .verd1_code    (),
    .verd2_valid   (),
    .verd2_desc    (),
    .verd2_code    (),
    .verd3_valid   (),
    .verd3_desc    (),
    .verd3_code    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .tap_tms       (tap_tms),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .tap_tdo_en    (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tcc_port dut (
    .clk_core      (clocks[0]),
    .rst_core_n    (1'b1),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .verd_valid    (),
    .verd_desc     (),
    .verd_code     (),
    .cfg_enable    (1'b0),
    .cfg_rule_mask ('0),
    .evt_valid     (),
    .evt_code      (),
    .evt_conn      (),
    .ctx_valid     (),
    .ctx_beat      (),
    .ctx_data      (),
    .ctx_lost      (),
    .ctx_credit    (1'b0),
    .ts_value      ('0),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .bist_addr     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s", text);
  endfunction

  // CHAIN DEFINITIONS
  // +chain_files=A,B,... names one file per segment in shift order. A
  // chip-level chain is the sum of its segments' lengths, and its parity the
  // sum of theirs modulo 2, since the lockup latches do not invert. The
  // partition and the top order the fields of a chain line differently, so
  // INDEX, LENGTH and PARITY are found by name in the "# chain" header.
  int expected_length [CHAINS];
  int expected_parity [CHAINS];

  // "# procedure STEP NAME VALUE ..." lines of the test procedure, as
  // "STEP NAME" to VALUE
  string procedure [string];

  function automatic void split(string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i <= line.len(); i++)
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, line.substr(i, i)};
  endfunction

  function automatic void read_procedure(string path, int line_number, ref string words[$]);
    if (words[2] == "STEP")
      return;
    if (words.size() < 5 || words.size() % 2 == 0) begin
      fail($sformatf("%s line %0d is not a procedure line of NAME VALUE pairs", path, line_number));
      return;
    end
    for (int k = 3; k < words.size(); k += 2) begin
      string key = {words[2], " ", words[k]};
      if (procedure.exists(key))
        fail($sformatf("%s line %0d gives procedure %s a second time", path, line_number, key));
      procedure[key] = words[k + 1];
    end
  endfunction

  function automatic void read_segment(string path);
    int    file;
    int    found [CHAINS];
    int    line_number = 0;
    int    index_field = -1;
    int    length_field = -1;
    int    parity_field = -1;
    string line;
    string words[$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain definitions %s", path));
      return;
    end
    foreach (found[i])
      found[i] = 0;
    while ($fgets(line, file) > 0) begin
      int index;
      int length;
      int parity;
      line_number++;
      split(line, words);
      if (words.size() > 2 && words[0] == "#" && words[1] == "chain") begin
        for (int k = 1; k < words.size(); k++) begin
          index_field = words[k] == "INDEX" ? k - 1 : index_field;
          length_field = words[k] == "LENGTH" ? k - 1 : length_field;
          parity_field = words[k] == "PARITY" ? k - 1 : parity_field;
        end
        continue;
      end
      if (words.size() > 2 && words[0] == "#" && words[1] == "procedure") begin
        read_procedure(path, line_number, words);
        continue;
      end
      if (words.size() == 0 || words[0] != "chain")
        continue;
      if (index_field < 0 || length_field < 0 || parity_field < 0) begin
        fail($sformatf("%s has no header naming INDEX, LENGTH and PARITY before line %0d", path, line_number));
        break;
      end
      if (words.size() <= index_field || words.size() <= length_field || words.size() <= parity_field
          || $sscanf(words[index_field], "%d", index) != 1 || $sscanf(words[length_field], "%d", length) != 1
          || $sscanf(words[parity_field], "%d", parity) != 1 || index < 0 || index >= CHAINS || length < 0
          || parity < 0 || parity > 1) begin
        fail($sformatf("%s line %0d is not a chain line: %s", path, line_number, line));
        continue;
      end
      found[index]++;
      expected_length[index] += length;
      expected_parity[index] ^= parity;
    end
    $fclose(file);
    foreach (found[i])
      if (found[i] != 1)
        fail($sformatf("%s lists chain %0d %0d times", path, i, found[i]));
  endfunction

  // SHIFT
  // Each cycle drives scan_in after the falling edge and samples scan_out
  // just before the rising edge, so a chain of n flops returns a bit n cycles
  // after it went in.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic shift(int first, int last);
    for (int t = first; t < last; t++) begin
      #(shift_period / 4);
      scan_in = pattern[t];
      #(shift_period / 4);
      seen[t] = scan_out;
      clocks = shift_clocks;
      #(shift_period / 2);
      clocks = '0;
    end
  endtask

  // Delay and inversion at which output chain `to` repeats input chain
  // `from` over every cycle after the delay, or -1
  function automatic int find_delay(int from, int to, int search, int cycles, output int parity);
    for (int delay = 1; delay <= search; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int t = delay; t < cycles && match; t++)
          match = seen[t][to] === (pattern[t - delay][from] ^ invert[0]);
        if (match) begin
          parity = invert;
          return delay;
        end
      end
    parity = 0;
    return -1;
  endfunction

  function automatic void check_chains(int search, int cycles, string when);
    for (int i = 0; i < CHAINS; i++) begin
      int length;
      int parity;
      length = find_delay(i, i, search, cycles, parity);
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] never repeats scan_in[%0d] within %0d cycles%s", i, i, i, search,
                       when));
        for (int j = 0; j < CHAINS; j++)
          if (j != i && find_delay(j, i, search, cycles, parity) >= 0)
            fail($sformatf("chain %0d: scan_out[%0d] carries scan_in[%0d]%s", i, i, j, when));
      end else if (length != expected_length[i] || parity != expected_parity[i])
        fail($sformatf("chain %0d: length %0d parity %0d, the definitions give length %0d parity %0d%s", i, length,
                       parity, expected_length[i], expected_parity[i], when));
      else
        $display("chain %0d length %0d parity %0d as defined%s", i, length, parity, when);
    end
  endfunction

`ifdef TCC_SCAN_TOP
  // TEST PROCEDURE
  // The top's chain definitions carry the procedure that the capture below
  // follows. Every entry must be one that the bench knows.
  real        capture_period = 0.0;
  real        settle = 0.0;
  logic [2:0] capture_clocks = 3'b000;
  logic       capture_scan_en = 1'b0;

  function automatic string take(string key);
    string value;
    if (!procedure.exists(key)) begin
      fail($sformatf("the chain definitions give no procedure %s", key));
      return "";
    end
    value = procedure[key];
    procedure.delete(key);
    return value;
  endfunction

  function automatic int take_bit(string key, int width);
    int value;
    string text = take(key);
    if (text.len() > 0 && ($sscanf(text, "%d", value) != 1 || value < 0 || value >= (1 << width))) begin
      fail($sformatf("procedure %s is %s, not a %0d-bit value", key, text, width));
      value = 0;
    end
    return value;
  endfunction

  function automatic real take_time(string key);
    real value;
    string text = take(key);
    if (text.len() > 0 && ($sscanf(text, "%f", value) != 1 || value <= 0.0)) begin
      fail($sformatf("procedure %s is %s, not a time in ns", key, text));
      value = 0.0;
    end
    return value;
  endfunction

  function automatic logic [2:0] take_clocks(string key);
    logic [2:0] mask = '0;
    string      text = take(key);
    string      name;
    int         start = 0;
    for (int i = 0; i <= text.len() && text.len() > 0; i++)
      if (i == text.len() || text[i] == ",") begin
        name = text.substr(start, i - 1);
        if (name == "clk_core")
          mask[0] = 1'b1;
        else if (name == "hclk")
          mask[1] = 1'b1;
        else if (name == "tck")
          mask[2] = 1'b1;
        else
          fail($sformatf("procedure %s names %s, which is not a clock port", key, name));
        start = i + 1;
      end
    return mask;
  endfunction

  function automatic void follow_procedure();
    test_mode = 1'(take_bit("setup test_mode", 1));
    trst_n = 1'(take_bit("setup trst_n", 1));
    hresetn = 1'(take_bit("setup hresetn", 1));
    ahb_hready = 1'(take_bit("setup ahb_hready", 1));
    ahb_hsize = 3'(take_bit("setup ahb_hsize", 3));
    tap_tms = 1'(take_bit("setup tap_tms", 1));
    shift_scan_en = 1'(take_bit("shift scan_en", 1));
    shift_clocks = take_clocks("shift clocks");
    shift_period = take_time("shift period");
    capture_scan_en = 1'(take_bit("capture scan_en", 1));
    capture_clocks = take_clocks("capture clocks");
    capture_period = take_time("capture period");
    settle = take_time("rst_core_n settle");
    foreach (procedure[key])
      fail($sformatf("the chain definitions give procedure %s %s, which the bench does not follow", key,
                     procedure[key]));
    $display("procedure: shift at %.3f ns, capture at %.3f ns, rst_core_n settles %.3f ns", shift_period,
             capture_period, settle);
  endfunction

  // RESET IN CAPTURE
  // rst_core_n, at the top port and at each partition's pin, must hold still
  // from the settling time before the first capture pulse until scan_en rises
  // again. A capture pulse is a rising edge at the clk_core port while the
  // scan_en port is low.
  localparam int RESET_PINS = 5;

  wire [RESET_PINS-1:0] reset_pins = {dut.u_port3.rst_core_n, dut.u_port2.rst_core_n, dut.u_port1.rst_core_n,
                                      dut.u_port0.rst_core_n, dut.rst_core_n};

  logic [RESET_PINS-1:0] reset_before = '0;
  realtime               reset_changed [RESET_PINS];
  logic                  reset_expected = 1'b1;  // the value that the pattern sets
  bit                    capturing = 1'b0;
  int                    capture_windows = 0;
  int                    capture_pulses = 0;
  int                    window_pulses = 0;
  realtime               first_pulse = 0.0;
  realtime               last_pulse = 0.0;
  realtime               lead = 0.0;

  function automatic string pin_name(int k);
    return k == 0 ? "rst_core_n" : $sformatf("u_port%0d/rst_core_n", k - 1);
  endfunction

  initial
    foreach (reset_changed[k])
      reset_changed[k] = 0.0;

  always @(reset_pins)
    for (int k = 0; k < RESET_PINS; k++)
      if (reset_pins[k] !== reset_before[k]) begin
        reset_before[k] = reset_pins[k];
        reset_changed[k] = $realtime;
        if (capturing)
          fail($sformatf("%s changed to %b at %.3f ns, %.3f ns after capture pulse 1 and before scan_en rose",
                         pin_name(k), reset_pins[k], $realtime, $realtime - first_pulse));
      end

  always @(posedge dut.clk_core)
    if (!dut.scan_en) begin
      if (!capturing) begin
        capturing = 1'b1;
        capture_windows++;
        window_pulses = 0;
        first_pulse = $realtime;
        lead = $realtime;
        for (int k = 0; k < RESET_PINS; k++) begin
          lead = $realtime - reset_changed[k] < lead ? $realtime - reset_changed[k] : lead;
          if ($realtime - reset_changed[k] < settle - 0.0005)
            fail($sformatf("%s changed at %.3f ns, %.3f ns before capture pulse 1, inside the %.3f ns settling time",
                           pin_name(k), reset_changed[k], $realtime - reset_changed[k], settle));
          if (reset_pins[k] !== reset_expected)
            fail($sformatf("%s is %b at capture pulse 1, the pattern set rst_core_n %b", pin_name(k), reset_pins[k],
                           reset_expected));
        end
      end
      window_pulses++;
      capture_pulses++;
      last_pulse = $realtime;
    end

  always @(posedge dut.scan_en)
    if (capturing) begin
      capturing = 1'b0;
      $display("capture %0d: clk_core pulses %0d from %.3f to %.3f ns, rst_core_n %b at all %0d pins, steady from %.3f ns before the first until scan_en rose %.3f ns after the last",
               capture_windows, window_pulses, first_pulse, last_pulse, reset_expected, RESET_PINS, lead,
               $realtime - last_pulse);
    end

  // CAPTURE
  // A load sets rst_core_n to the pattern's value before its last cycle
  logic [CHAINS-1:0] loaded [MAX_CYCLES];  // the pattern before the last capture
  int                loaded_cycles = 0;

  // Unloaded bits that differ from a plain shift of the pattern loaded
  // before the last capture, for the log only
  function automatic void report_unload();
    int changed = 0;
    int total = 0;
    for (int i = 0; i < CHAINS; i++)
      for (int t = 0; t < expected_length[i] && t < loaded_cycles; t++) begin
        changed += int'(seen[t][i] !== (loaded[loaded_cycles - expected_length[i] + t][i] ^ expected_parity[i][0]));
        total++;
      end
    $display("capture %0d: %0d of %0d unloaded bits differ from the load", capture_windows, changed, total);
  endfunction

  task automatic load(int cycles, logic value);
    for (int t = 0; t < cycles; t++)
      pattern[t] = CHAINS'($urandom);
    shift(0, cycles - 1);
    rst_core_n = value;
    reset_expected = value;
    shift(cycles - 1, cycles);
    if (loaded_cycles > 0)
      report_unload();
    for (int t = 0; t < cycles; t++)
      loaded[t] = pattern[t];
    loaded_cycles = cycles;
  endtask

  // Each clk_core pulse is high for the first half of the capture period,
  // rounded to the picosecond. +reset_fault=settle toggles rst_core_n twice
  // within the settling time, and +reset_fault=window once between the last
  // pulse and the rise of scan_en, where the check must fail.
  task automatic capture(int pulses, string fault);
    int  period_ps = int'(capture_period * 1000.0);
    real high = real'(period_ps / 2) / 1000.0;
    real low = real'(period_ps - period_ps / 2) / 1000.0;
    #(shift_period / 2);
    scan_en = capture_scan_en;
    if (fault == "settle") begin
      #(shift_period / 2 - settle / 2);
      rst_core_n = !rst_core_n;
      #(settle / 4);
      rst_core_n = !rst_core_n;
      #(settle / 4);
    end else
      #(shift_period / 2);
    for (int k = 0; k < pulses; k++) begin
      clocks = capture_clocks;
      #(high);
      clocks = '0;
      #(low);
    end
    if (fault == "window") begin
      #(shift_period / 4);
      rst_core_n = !rst_core_n;
      #(shift_period / 4);
    end else
      #(shift_period / 2);
    scan_en = shift_scan_en;
    #(shift_period / 2);
  endtask
`endif

  initial begin
    string files;
    string path;
    string fault;
    int    longest;
    int    search;
    int    cycles;
    int    start;
    int    seed;

    foreach (expected_length[i]) begin
      expected_length[i] = 0;
      expected_parity[i] = 0;
    end
    if (!$value$plusargs("chain_files=%s", files) || files.len() == 0)
      fail("no chain definitions given (+chain_files=)");
    else begin
      start = 0;
      for (int i = 0; i <= files.len(); i++)
        if (i == files.len() || files[i] == ",") begin
          path = files.substr(start, i - 1);
          $display("segment %s", path);
          read_segment(path);
          start = i + 1;
        end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_fault=%s", fault))
      fault = "";
`ifdef TCC_SCAN_TOP
    follow_procedure();
    if (fault != "" && fault != "settle" && fault != "window")
      fail($sformatf("+reset_fault=%s is neither settle nor window", fault));
`else
    test_mode = 1'b1;
    if (fault != "")
      fail("+reset_fault= needs the top");
`endif

    // Search up to twice the longest expected chain, and compare over at
    // least that many cycles again
    longest = 0;
    foreach (expected_length[i])
      longest = expected_length[i] > longest ? expected_length[i] : longest;
    foreach (expected_length[i])
      if (expected_length[i] == 0)
        fail($sformatf("the definitions give chain %0d no flops", i));
    search = 2 * longest + 16;
    cycles = 2 * search + 64;
    if (cycles > MAX_CYCLES)
      fail($sformatf("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES));

    if (failures == 0) begin
      void'($urandom(seed));
      for (int t = 0; t < cycles; t++)
        pattern[t] = CHAINS'($urandom);
      scan_en = shift_scan_en;
      #(shift_period);
      shift(0, cycles);
      check_chains(search, cycles, "");
      $display("shifted %0d cycles", cycles);

`ifdef TCC_SCAN_TOP
      // Three patterns, each of which changes rst_core_n during its load.
      // The last one is unloaded by a second flush, which must find every
      // chain as before. Captured values are not checked.
      load(longest, 1'b0);
      capture(2, fault);
      load(longest, 1'b1);
      capture(1, fault);
      load(longest, 1'b0);
      capture(1, fault);
      for (int t = 0; t < cycles; t++)
        pattern[t] = CHAINS'($urandom);
      shift(0, cycles);
      report_unload();
      check_chains(search, cycles, " after capture");
      if (capture_windows != 3 || capture_pulses != 4)
        fail($sformatf("the reset check saw %0d capture windows and %0d pulses, the bench gave 3 and 4",
                       capture_windows, capture_pulses));
      $display("loaded and captured 3 patterns, unloaded the last in %0d cycles", cycles);
`endif
    end

    if (failures == 0)
      $display("SCAN SHIFT PASSED");
    else begin
      $display("SCAN SHIFT FAILED: %0d", failures);
      $fatal(1, "scan shift check failed");
    end
    $finish;
  end

endmodule
