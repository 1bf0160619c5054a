// Scan shift through every chain of a gate-level netlist, against its chain definitions.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam int    MAX_CYCLES = 65536;
  localparam real   PERIOD = 10.0;         // shift at 100 MHz

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // The partition and the top differ only in their clocks, resets and idle
  // inputs; in shift every clock port takes the one tester clock.
`ifdef TCC_SCAN_TOP
  tcc_top dut (
    .clk_core      (clock),
    .hclk          (clock),
    .tck           (clock),
    .rst_core_n    (1'b1),
    .hresetn       (1'b1),
    .trst_n        (1'b0),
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
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .tap_tms       (1'b1),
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
    .clk_core      (clock),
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

  task automatic shift(int cycles);
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 4);
      scan_in = pattern[t];
      #(PERIOD / 4);
      seen[t] = scan_out;
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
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

  initial begin
    string files;
    string path;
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
      test_mode = 1'b1;
      scan_en = 1'b1;
      #(PERIOD);
      shift(cycles);

      for (int i = 0; i < CHAINS; i++) begin
        int length;
        int parity;
        length = find_delay(i, i, search, cycles, parity);
        if (length < 0) begin
          fail($sformatf("chain %0d: scan_out[%0d] never repeats scan_in[%0d] within %0d cycles", i, i, i, search));
          for (int j = 0; j < CHAINS; j++)
            if (j != i && find_delay(j, i, search, cycles, parity) >= 0)
              fail($sformatf("chain %0d: scan_out[%0d] carries scan_in[%0d]", i, i, j));
        end else if (length != expected_length[i] || parity != expected_parity[i])
          fail($sformatf("chain %0d: length %0d parity %0d, the definitions give length %0d parity %0d", i, length,
                         parity, expected_length[i], expected_parity[i]));
        else
          $display("chain %0d length %0d parity %0d as defined", i, length, parity);
      end
      $display("shifted %0d cycles", cycles);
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
