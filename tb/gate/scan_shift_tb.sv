// Scan shift through every chain of a gate-level netlist, against its hand-off chain definitions.
`timescale 1ns/1ps

// CELL PROBES
// Bound into every flip-flop and latch of the kit. A probe gives the bench
// its instance path, and on each sample the value that the cell stores and
// its count of active clock edges (the capturing edge of a flip-flop, the
// opening edge of a latch).
module scan_cell_probe #(
  parameter string MASTER = "",
  parameter bit    LATCH = 1'b0,
  parameter bit    ON_FALL = 1'b0
) (
  input logic clk,
  input logic state
);

  int id;
  int edges = 0;

  initial
    id = scan_shift_tb.add_probe($sformatf("%m"), MASTER, LATCH);

  always @(posedge clk)
    if (!ON_FALL)
      edges++;

  always @(negedge clk)
    if (ON_FALL)
      edges++;

  always @(scan_shift_tb.samples) begin
    scan_shift_tb.probe_state[id] = state;
    scan_shift_tb.probe_edges[id] = edges;
  end

endmodule

`define TCC_PROBE(master, latch, on_fall, value) \
  bind master scan_cell_probe #(.MASTER(`"master`"), .LATCH(latch), .ON_FALL(on_fall)) u_scan_probe \
    (.clk(CLK), .state(value));
`define TCC_PROBES(base, latch, on_fall, value) \
  `TCC_PROBE(base``_ASAP7_75t_L, latch, on_fall, value) \
  `TCC_PROBE(base``_ASAP7_75t_R, latch, on_fall, value) \
  `TCC_PROBE(base``_ASAP7_75t_SL, latch, on_fall, value)

// A flip-flop with QN stores the inverse of QN
`TCC_PROBES(SDFHx1, 0, 0, !QN)
`TCC_PROBES(SDFHx2, 0, 0, !QN)
`TCC_PROBES(SDFHx3, 0, 0, !QN)
`TCC_PROBES(SDFHx4, 0, 0, !QN)
`TCC_PROBES(SDFLx1, 0, 1, !QN)
`TCC_PROBES(SDFLx2, 0, 1, !QN)
`TCC_PROBES(SDFLx3, 0, 1, !QN)
`TCC_PROBES(SDFLx4, 0, 1, !QN)
`TCC_PROBES(DFFHQNx1, 0, 0, !QN)
`TCC_PROBES(DFFHQNx2, 0, 0, !QN)
`TCC_PROBES(DFFHQNx3, 0, 0, !QN)
`TCC_PROBES(DFFLQNx1, 0, 1, !QN)
`TCC_PROBES(DFFLQNx2, 0, 1, !QN)
`TCC_PROBES(DFFLQNx3, 0, 1, !QN)
`TCC_PROBES(DFFASRHQNx1, 0, 0, !QN)
`TCC_PROBES(DFFHQx4, 0, 0, Q)
`TCC_PROBES(DFFLQx4, 0, 1, Q)
`TCC_PROBES(DLLx1, 1, 1, Q)
`TCC_PROBES(DLLx2, 1, 1, Q)
`TCC_PROBES(DLLx3, 1, 1, Q)
`TCC_PROBES(DHLx1, 1, 0, Q)
`TCC_PROBES(DHLx2, 1, 0, Q)
`TCC_PROBES(DHLx3, 1, 0, Q)

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam int    MAX_CYCLES = 65536;
  localparam int    MAX_PROBES = 65536;
  localparam int    SHOWN = 5;             // failures shown for each chain and kind
  localparam real   STEP = 0.001;          // 1 ps
  localparam string DUT_PATH = "scan_shift_tb.dut.";
  localparam string PROBE_NAME = ".u_scan_probe";
  localparam string PARTITION = "tcc_port";
`ifdef TCC_SCAN_TOP
  localparam string LEVEL = "tcc_top";
  localparam int    CLOCK_PORTS = 3;
  localparam int    RESET_PINS = 5;
`else
  localparam string LEVEL = "tcc_port";
  localparam int    CLOCK_PORTS = 1;
  localparam int    RESET_PINS = 1;
`endif

  string             clock_names [3] = '{"clk_core", "hclk", "tck"};
  logic [2:0]        clocks = '0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Inputs that the test procedure sets
  logic              rst_core_n = 1'b1;
  logic              hresetn = 1'b1;
  logic              trst_n = 1'b0;
  logic              ahb_hready = 1'b1;
  logic [2:0]        ahb_hsize = 3'd2;
  logic              tap_tms = 1'b1;

  // DESIGN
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

  // Scan outputs of the partitions, where the chip chains leave them
  wire [CHAINS-1:0] partition_out [4];
  assign partition_out[0] = dut.u_port0.scan_out;
  assign partition_out[1] = dut.u_port1.scan_out;
  assign partition_out[2] = dut.u_port2.scan_out;
  assign partition_out[3] = dut.u_port3.scan_out;
`else
  tcc_port dut (
    .clk_core      (clocks[0]),
    .rst_core_n    (rst_core_n),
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

  // PROBES
  int    samples = 0;
  int    probe_count = 0;
  string probe_path [$];
  string probe_master [$];
  bit    probe_latch [$];
  logic  probe_state [MAX_PROBES];
  int    probe_edges [MAX_PROBES];
  int    edges_before [MAX_PROBES];
  string probe_clocking [MAX_PROBES];  // "PORT EDGE" seen in the clock check
  logic  loaded_state [MAX_PROBES];
  logic  captured_state [MAX_PROBES];
  int    probe_used [MAX_PROBES];

  function automatic int add_probe(string path, string master, bit latch);
    probe_path.push_back(path);
    probe_master.push_back(master);
    probe_latch.push_back(latch);
    probe_count++;
    return probe_count <= MAX_PROBES ? probe_count - 1 : MAX_PROBES - 1;
  endfunction

  task automatic sample_cells();
    samples++;
    #(STEP);
  endtask

  // TEXT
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

  function automatic string join_words(string words[$]);
    string text = "";
    foreach (words[k])
      text = k == 0 ? words[k] : {text, " ", words[k]};
    return text;
  endfunction

  function automatic bit whole(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
      value = value * 10 + int'(text[i] - "0");
    end
    return 1'b1;
  endfunction

  function automatic bit bit_value(string text, output bit value);
    int number;
    value = 1'b0;
    if (!whole(text, number) || number > 1)
      return 1'b0;
    value = number[0];
    return 1'b1;
  endfunction

  function automatic bit time_value(string text, output real value);
    int dots = 0;
    value = 0.0;
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ".")
        dots++;
      else if (text[i] < "0" || text[i] > "9")
        return 1'b0;
    return dots <= 1 && $sscanf(text, "%f", value) == 1;
  endfunction

  function automatic int clock_index(string name);
    for (int c = 0; c < CLOCK_PORTS; c++)
      if (clock_names[c] == name)
        return c;
    return -1;
  endfunction

  // CHAIN DEFINITIONS
  // The hand-off format, as chain_file.tcl writes it. File 0 is the level's
  // own (+chains=), file 1 the partition's, which the top needs for the
  // cells of its partition segments (+partition_chains=). Every line must be
  // a comment, a header that names exactly the fields below, or a record of
  // those fields.
  int chain_lines [2][CHAINS];
  int chain_length [2][CHAINS];
  int chain_lockups [2][CHAINS];
  bit chain_parity [2][CHAINS];
  int chain_buffers [2][CHAINS];
  int own_first [2][CHAINS];            // positions of the file's own flip-flops
  int own_last [2][CHAINS];
  int listed_flops [2][CHAINS];
  int listed_lockups [2][CHAINS];
  int listed_gates [2][CHAINS];
  int listed_inverters [2][CHAINS];
  int listed_unscanned [2];

  int    element_file [$];
  string element_kind [$];              // flop, lockup, gate, inverter or unscanned
  int    element_chain [$];             // -1 for unscanned
  int    element_position [$];
  string element_name [$];
  string element_master [$];
  string element_clock [$];             // clock port, or a gate's enable port
  string element_edge [$];              // rise or fall, low or high for a latch
  bit    element_load [$];
  bit    element_unload [$];            // also a gate's level
  bit    element_at_end [$];            // a gate with no cell after it on its chain

  // Partition segments of the top's chains
  int segment_chain [$];
  int segment_partition [$];
  int segment_part_chain [$];
  int segment_first [$];
  int segment_last [$];
  bit segment_before [$];               // inversions between scan_in and the segment

  // "STEP NAME" to VALUE, and the waveform and window values as
  // "waveform STEP CLOCK period|rise|fall" and "window STEP input_by|output_from"
  string procedure [string];
  string partition_procedure [string];

  function automatic string header_of(string kind);
    case (kind)
      "chain":     return "# chain INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY BUFFERS";
      "segment":   return "# segment OWNER CHAIN FIRST LAST ENTRY EXIT";
      "POSITION":  return "# POSITION INSTANCE MASTER CLOCK EDGE LOAD UNLOAD";
      "lockup":    return "# lockup INSTANCE MASTER CLOCK OPEN";
      "gate":      return "# gate INSTANCE MASTER ENABLE LEVEL";
      "inverter":  return "# inverter INSTANCE MASTER";
      "unscanned": return "# unscanned INSTANCE MASTER CLOCK EDGE";
      "procedure": return "# procedure STEP NAME VALUE ...";
      "waveform":  return "# waveform STEP CLOCK PERIOD RISE FALL";
      "window":    return "# window shift INPUT_BY OUTPUT_FROM";
      default:     return "";
    endcase
  endfunction

  function automatic void set_procedure(int file, string key, string value, string where);
    if (file == 0 ? procedure.exists(key) : partition_procedure.exists(key))
      fail($sformatf("%s gives %s a second time", where, key));
    if (file == 0)
      procedure[key] = value;
    else
      partition_procedure[key] = value;
  endfunction

  function automatic void push_element(int file, string kind, int chain, int position, string name, string master,
                                       string clock, string side, bit load, bit unload);
    element_file.push_back(file);
    element_kind.push_back(kind);
    element_chain.push_back(chain);
    element_position.push_back(position);
    element_name.push_back(name);
    element_master.push_back(master);
    element_clock.push_back(clock);
    element_edge.push_back(side);
    element_load.push_back(load);
    element_unload.push_back(unload);
    element_at_end.push_back(kind == "gate");
  endfunction

  function automatic void read_definitions(string path, int file, string level);
    int    handle;
    int    line_number = 0;
    int    chain = -1;
    int    next_position = 0;
    int    previous_last = 0;
    string previous_exit = "";
    bit    inverted = 1'b0;
    bit    headers [string];
    int    open_gates [$];
    string line;
    string words[$];
    string where;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open chain definitions %s", path));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      int    number;
      int    index;
      int    length;
      int    lockups;
      int    buffers;
      int    first;
      int    last;
      int    partition;
      bit    parity;
      bit    load;
      bit    unload;
      real   value;
      string kind;
      line_number++;
      split(line, words);
      where = $sformatf("%s line %0d", path, line_number);

      // Title, comments and headers
      if (line_number == 1) begin
        if (words.size() < 5 || join_words(words[0:3]) != "# Scan chains of" || words[4] != {level, ","})
          fail($sformatf("%s does not begin with the title of the chain definitions of %s", path, level));
        continue;
      end
      if (words.size() == 0 || (words[0] == "#" && (words.size() == 1 || line.len() < 3 || line[2] == " ")))
        continue;
      if (words[0] == "#") begin
        kind = words[1];
        if (header_of(kind) == "") begin
          fail($sformatf("%s is no line of the chain definitions: %s", where, join_words(words)));
          continue;
        end
        if (join_words(words) == header_of(kind)) begin
          headers[kind] = 1'b1;
          continue;
        end
        if (kind != "procedure" && kind != "waveform" && kind != "window") begin
          fail($sformatf("%s differs from the header that the bench reads (%s): %s", where, header_of(kind),
                         join_words(words)));
          continue;
        end
        if (!headers.exists(kind)) begin
          fail($sformatf("%s comes before the header of its fields", where));
          continue;
        end
        case (kind)
          "procedure":
            if (words.size() < 5 || words.size() % 2 == 0)
              fail($sformatf("%s is not a procedure line of NAME VALUE pairs", where));
            else
              for (int k = 3; k < words.size(); k += 2)
                set_procedure(file, {words[2], " ", words[k]}, words[k + 1], where);
          "waveform":
            if (words.size() != 7 || !time_value(words[4], value) || !time_value(words[5], value)
                || !time_value(words[6], value))
              fail($sformatf("%s is not a waveform line STEP CLOCK PERIOD RISE FALL", where));
            else begin
              set_procedure(file, {"waveform ", words[2], " ", words[3], " period"}, words[4], where);
              set_procedure(file, {"waveform ", words[2], " ", words[3], " rise"}, words[5], where);
              set_procedure(file, {"waveform ", words[2], " ", words[3], " fall"}, words[6], where);
            end
          default:
            if (words.size() != 5 || !time_value(words[3], value) || !time_value(words[4], value))
              fail($sformatf("%s is not a window line STEP INPUT_BY OUTPUT_FROM", where));
            else begin
              set_procedure(file, {"window ", words[2], " input_by"}, words[3], where);
              set_procedure(file, {"window ", words[2], " output_from"}, words[4], where);
            end
        endcase
        continue;
      end

      // Records
      kind = whole(words[0], number) ? "POSITION" : words[0];
      if (header_of(kind) == "" || kind == "procedure" || kind == "waveform" || kind == "window"
          || (kind == "segment" && level != "tcc_top")) begin
        fail($sformatf("%s is no line of the chain definitions: %s", where, join_words(words)));
        continue;
      end
      if (!headers.exists(kind)) begin
        fail($sformatf("%s comes before the header of its fields", where));
        continue;
      end
      if (kind != "chain" && kind != "unscanned" && chain < 0) begin
        fail($sformatf("%s comes before the first chain line", where));
        continue;
      end
      case (kind)
        "chain": begin
          if (words.size() != 8 || !whole(words[1], index) || index >= CHAINS || !whole(words[4], length)
              || length == 0 || !whole(words[5], lockups) || !bit_value(words[6], parity)
              || !whole(words[7], buffers)) begin
            fail($sformatf("%s is not a chain line INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY BUFFERS", where));
            chain = -1;
            continue;
          end
          if (words[2] != $sformatf("scan_in[%0d]", index) || words[3] != $sformatf("scan_out[%0d]", index))
            fail($sformatf("chain %0d: %s runs from %s to %s, and the bench drives scan_in[%0d] and reads scan_out[%0d]",
                           index, where, words[2], words[3], index, index));
          chain = index;
          chain_lines[file][chain]++;
          chain_length[file][chain] = length;
          chain_lockups[file][chain] = lockups;
          chain_parity[file][chain] = parity;
          chain_buffers[file][chain] = buffers;
          own_first[file][chain] = level == "tcc_top" ? 0 : 1;
          own_last[file][chain] = level == "tcc_top" ? -1 : length;
          next_position = own_first[file][chain];
          previous_last = 0;
          previous_exit = $sformatf("scan_in[%0d]", chain);
          inverted = 1'b0;
          open_gates.delete();
        end
        "segment": begin
          partition = words.size() == 7 && words[1].len() == 7 && words[1].substr(0, 5) == "u_port"
                      && words[1][6] >= "0" && words[1][6] <= "3" ? int'(words[1][6] - "0") : -1;
          if (words.size() != 7 || (partition < 0 && words[1] != level) || !whole(words[2], index)
              || index >= CHAINS || !whole(words[3], first) || !whole(words[4], last) || last < first) begin
            fail($sformatf("%s is not a segment line OWNER CHAIN FIRST LAST ENTRY EXIT", where));
            continue;
          end
          if (first != previous_last + 1)
            fail($sformatf("chain %0d: %s starts segment %s at position %0d, after position %0d", chain, where,
                           words[1], first, previous_last));
          if (partition >= 0) begin
            if (chain_lines[1][index] != 1)
              fail($sformatf("chain %0d: %s names chain %0d of %s, which the partition's definitions do not give",
                             chain, where, index, words[1]));
            else if (last - first + 1 != chain_length[1][index])
              fail($sformatf("chain %0d: %s gives %s positions %0d to %0d, and its chain %0d has %0d flip-flops",
                             chain, where, words[1], first, last, index, chain_length[1][index]));
            if (words[5] != $sformatf("%s/scan_in[%0d]", words[1], index)
                || words[6] != $sformatf("%s/scan_out[%0d]", words[1], index))
              fail($sformatf("chain %0d: %s enters %s at %s and leaves at %s, not at its chain %0d", chain, where,
                             words[1], words[5], words[6], index));
            segment_chain.push_back(chain);
            segment_partition.push_back(partition);
            segment_part_chain.push_back(index);
            segment_first.push_back(first);
            segment_last.push_back(last);
            segment_before.push_back(inverted);
            inverted ^= chain_parity[1][index];
          end else begin
            if (index != chain || words[5] != previous_exit || words[6] != $sformatf("scan_out[%0d]", chain))
              fail($sformatf("chain %0d: %s gives the top's segment chain %0d from %s to %s, after %s", chain, where,
                             index, words[5], words[6], previous_exit));
            own_first[file][chain] = first;
            own_last[file][chain] = last;
            next_position = first;
          end
          previous_last = last;
          previous_exit = words[6];
        end
        "POSITION": begin
          if (words.size() != 7 || (words[4] != "rise" && words[4] != "fall") || !bit_value(words[5], load)
              || !bit_value(words[6], unload)) begin
            fail($sformatf("%s is not a flip-flop line POSITION INSTANCE MASTER CLOCK EDGE LOAD UNLOAD", where));
            continue;
          end
          if (own_first[file][chain] == 0)
            fail($sformatf("chain %0d: %s lists flip-flop %0d outside the top's segment", chain, where, number));
          else if (number != next_position)
            fail($sformatf("chain %0d: %s lists flip-flop %0d where %0d is due", chain, where, number, next_position));
          next_position = number + 1;
          listed_flops[file][chain]++;
          push_element(file, "flop", chain, number, words[1], words[2], words[3], words[4], load, unload);
          foreach (open_gates[k])
            element_at_end[open_gates[k]] = 1'b0;
          open_gates.delete();
        end
        "lockup": begin
          if (words.size() != 5 || (words[4] != "low" && words[4] != "high")) begin
            fail($sformatf("%s is not a lockup line INSTANCE MASTER CLOCK OPEN", where));
            continue;
          end
          listed_lockups[file][chain]++;
          push_element(file, "lockup", chain, 0, words[1], words[2], words[3], words[4], 1'b0, 1'b0);
          foreach (open_gates[k])
            element_at_end[open_gates[k]] = 1'b0;
          open_gates.delete();
        end
        "gate": begin
          if (words.size() != 5 || !bit_value(words[4], load)) begin
            fail($sformatf("%s is not a gate line INSTANCE MASTER ENABLE LEVEL", where));
            continue;
          end
          if (words[3] != "scan_en")
            fail($sformatf("chain %0d: %s gates the chain with %s, which the bench does not drive", chain, where,
                           words[3]));
          listed_gates[file][chain]++;
          open_gates.push_back(element_kind.size());
          push_element(file, "gate", chain, 0, words[1], words[2], words[3], "", 1'b0, load);
        end
        "inverter": begin
          if (words.size() != 3) begin
            fail($sformatf("%s is not an inverter line INSTANCE MASTER", where));
            continue;
          end
          listed_inverters[file][chain]++;
          inverted ^= 1'b1;
          push_element(file, "inverter", chain, 0, words[1], words[2], "", "", 1'b0, 1'b0);
        end
        default: begin
          if (words.size() != 5 || (words[4] != "rise" && words[4] != "fall" && words[4] != "low"
                                    && words[4] != "high")) begin
            fail($sformatf("%s is not an unscanned line INSTANCE MASTER CLOCK EDGE", where));
            continue;
          end
          listed_unscanned[file]++;
          push_element(file, "unscanned", -1, 0, words[1], words[2], words[3], words[4], 1'b0, 1'b0);
        end
      endcase
    end
    $fclose(handle);

    // Counts against the chain lines
    for (int i = 0; i < CHAINS; i++) begin
      int lockups = listed_lockups[file][i];
      if (chain_lines[file][i] != 1) begin
        fail($sformatf("chain %0d: %s gives it %0d times", i, path, chain_lines[file][i]));
        continue;
      end
      if (level == "tcc_top") begin
        int last = own_last[file][i];
        foreach (segment_chain[s])
          if (segment_chain[s] == i) begin
            lockups += chain_lockups[1][segment_part_chain[s]];
            last = segment_last[s] > last ? segment_last[s] : last;
          end
        if (last != chain_length[file][i])
          fail($sformatf("chain %0d: the segments of %s end at position %0d, and its chain line gives LENGTH %0d", i,
                         path, last, chain_length[file][i]));
      end
      if (own_last[file][i] - own_first[file][i] + 1 != listed_flops[file][i])
        fail($sformatf("chain %0d: %s lists %0d flip-flops for positions %0d to %0d (LENGTH %0d)", i, path,
                       listed_flops[file][i], own_first[file][i], own_last[file][i], chain_length[file][i]));
      if (lockups != chain_lockups[file][i])
        fail($sformatf("chain %0d: %s lists %0d lockup latches, and its chain line gives LOCKUPS %0d", i, path,
                       lockups, chain_lockups[file][i]));
    end
  endfunction

  // CELLS OF THE LEVEL
  // Every flip-flop, lockup latch and unscanned cell as the simulation sees
  // it. At the top a partition segment takes the partition's cells, prefixed
  // with the instance, at chip positions, with LOAD and UNLOAD turned by the
  // inversions before and after the segment.
  string cell_kind [$];
  string cell_name [$];
  string cell_master [$];
  string cell_clocking [$];
  int    cell_chain [$];
  int    cell_position [$];
  bit    cell_load [$];
  bit    cell_unload [$];
  int    cell_probe [$];

  // Gates at the end of a chain, seen at the pin they drive
  string gate_name [$];
  int    gate_chain [$];
  int    gate_partition [$];  // -1 for the level's own scan_out
  int    gate_pin [$];
  bit    gate_level [$];

  function automatic void add_cell(int e, string prefix, int chain, int position, bit load, bit unload);
    cell_kind.push_back(element_kind[e]);
    cell_name.push_back({prefix, element_name[e]});
    cell_master.push_back(element_master[e]);
    cell_clocking.push_back({element_clock[e], " ", element_edge[e]});
    cell_chain.push_back(chain);
    cell_position.push_back(position);
    cell_load.push_back(load);
    cell_unload.push_back(unload);
    cell_probe.push_back(-1);
  endfunction

  function automatic void add_gate(int e, int chain, int partition, int pin);
    gate_name.push_back(partition < 0 ? element_name[e] : $sformatf("u_port%0d.%s", partition, element_name[e]));
    gate_chain.push_back(chain);
    gate_partition.push_back(partition);
    gate_pin.push_back(pin);
    gate_level.push_back(element_unload[e]);
  endfunction

  function automatic void build_cells();
    foreach (element_kind[e])
      if (element_file[e] == 0) begin
        if (element_kind[e] == "gate" && element_at_end[e])
          add_gate(e, element_chain[e], -1, element_chain[e]);
        else if (element_kind[e] != "gate" && element_kind[e] != "inverter")
          add_cell(e, "", element_chain[e], element_position[e], element_load[e], element_unload[e]);
      end
    foreach (segment_chain[s]) begin
      int i = segment_chain[s];
      int j = segment_part_chain[s];
      bit after = chain_parity[0][i] ^ segment_before[s] ^ chain_parity[1][j];
      string prefix = $sformatf("u_port%0d.", segment_partition[s]);
      foreach (element_kind[e])
        if (element_file[e] == 1 && element_chain[e] == j) begin
          if (element_kind[e] == "gate" && element_at_end[e])
            add_gate(e, i, segment_partition[s], j);
          else if (element_kind[e] == "flop" || element_kind[e] == "lockup")
            add_cell(e, prefix, i, segment_first[s] - 1 + element_position[e], element_load[e] ^ segment_before[s],
                     element_unload[e] ^ after);
        end
    end
`ifdef TCC_SCAN_TOP
    for (int k = 0; k < 4; k++)
      foreach (element_kind[e])
        if (element_file[e] == 1 && element_kind[e] == "unscanned")
          add_cell(e, $sformatf("u_port%0d.", k), -1, 0, 1'b0, 1'b0);
`endif
  endfunction

  function automatic string cell_text(int c);
    if (cell_kind[c] == "flop")
      return $sformatf("chain %0d: flip-flop %0d %s", cell_chain[c], cell_position[c], cell_name[c]);
    if (cell_kind[c] == "lockup")
      return $sformatf("chain %0d: lockup latch %s", cell_chain[c], cell_name[c]);
    return $sformatf("unscanned %s", cell_name[c]);
  endfunction

  // Every listed cell must be a probed cell of its master, and every probed
  // cell must be listed once.
  function automatic void match_probes();
    int    probe_of [string];
    int    missing = 0;
    int    mismatched = 0;
    int    unlisted = 0;
    int    flops = 0;
    int    lockups = 0;
    int    unscanned = 0;
    int    inverters = 0;
    string name;
    if (probe_count > MAX_PROBES) begin
      fail($sformatf("the netlist has %0d flip-flops and latches, more than the bench's %0d", probe_count, MAX_PROBES));
      return;
    end
    foreach (probe_path[id]) begin
      name = probe_path[id];
      if (name.len() <= DUT_PATH.len() + PROBE_NAME.len() || name.substr(0, DUT_PATH.len() - 1) != DUT_PATH
          || name.substr(name.len() - PROBE_NAME.len(), name.len() - 1) != PROBE_NAME) begin
        fail($sformatf("probe %s is not in the design", name));
        continue;
      end
      probe_of[name.substr(DUT_PATH.len(), name.len() - PROBE_NAME.len() - 1)] = id;
      probe_used[id] = 0;
    end
    foreach (cell_kind[c]) begin
      int id;
      flops += int'(cell_kind[c] == "flop");
      lockups += int'(cell_kind[c] == "lockup");
      unscanned += int'(cell_kind[c] == "unscanned");
      if (!probe_of.exists(cell_name[c])) begin
        if (missing < SHOWN)
          fail($sformatf("%s is no flip-flop or latch of the netlist", cell_text(c)));
        missing++;
        continue;
      end
      id = probe_of[cell_name[c]];
      probe_used[id]++;
      if (probe_used[id] > 1 || probe_master[id] != cell_master[c]
          || probe_latch[id] != (cell_kind[c] == "lockup") && cell_kind[c] != "unscanned") begin
        if (mismatched < SHOWN && probe_used[id] > 1)
          fail($sformatf("%s is listed a second time", cell_text(c)));
        else if (mismatched < SHOWN)
          fail($sformatf("%s is %s in the netlist, and the definitions give %s", cell_text(c), probe_master[id],
                         cell_master[c]));
        mismatched++;
      end
      cell_probe[c] = id;
    end
    if (missing > SHOWN)
      fail($sformatf("%0d more listed cells are not in the netlist", missing - SHOWN));
    if (mismatched > SHOWN)
      fail($sformatf("%0d more listed cells are listed twice or are other cells in the netlist", mismatched - SHOWN));
    foreach (probe_path[id])
      if (probe_used[id] == 0 && probe_path[id].len() > DUT_PATH.len() + PROBE_NAME.len()) begin
        if (unlisted < SHOWN)
          fail($sformatf("%s (%s) is in the netlist, on no chain and not listed as unscanned",
                         probe_path[id].substr(DUT_PATH.len(), probe_path[id].len() - PROBE_NAME.len() - 1),
                         probe_master[id]));
        unlisted++;
      end
    if (unlisted > SHOWN)
      fail($sformatf("%0d more flip-flops and latches of the netlist are not listed", unlisted - SHOWN));
    foreach (element_kind[e])
      inverters += int'(element_kind[e] == "inverter");
    $display("definitions: %0d flip-flops on %0d chains, %0d lockup latches, %0d gates seen at their pins, %0d inverters, %0d unscanned; %0d flip-flops and latches in the netlist",
             flops, CHAINS, lockups, gate_name.size(), inverters, unscanned, probe_count);
  endfunction

  // TEST PROCEDURE
  // The definitions carry the procedure that the bench follows. Every entry
  // must be one that the bench knows. At the top the partition's entries
  // must agree with the top's, since the top drives the partition pins.
  real        shift_period = 0.0;
  real        shift_high = 0.0;
  real        input_by = 0.0;
  real        output_from = 0.0;
  real        capture_period = 0.0;
  real        capture_high = 0.0;
  real        settle = 0.0;
  real        enable_settle = 0.0;
  real        enable_after_shift = 0.0;
  real        enable_after_capture = 0.0;
  logic [2:0] shift_clocks = '0;
  logic [2:0] capture_clocks = '0;
  logic       shift_scan_en = 1'b1;
  logic       capture_scan_en = 1'b0;

  function automatic string take(string key);
    string value;
    if (!procedure.exists(key)) begin
      fail($sformatf("the chain definitions give no %s", key));
      return "";
    end
    value = procedure[key];
    procedure.delete(key);
    return value;
  endfunction

  function automatic int take_bit(string key, int width);
    int    value;
    string text = take(key);
    if (text.len() > 0 && (!whole(text, value) || value >= (1 << width))) begin
      fail($sformatf("procedure %s is %s, not a %0d-bit value", key, text, width));
      value = 0;
    end
    return value;
  endfunction

  function automatic real take_time(string key);
    real   value;
    string text = take(key);
    if (text.len() > 0 && !time_value(text, value)) begin
      fail($sformatf("%s is %s, not a time in ns", key, text));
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
        if (clock_index(name) < 0)
          fail($sformatf("procedure %s names %s, which is not a clock port of %s", key, name, LEVEL));
        else
          mask[clock_index(name)] = 1'b1;
        start = i + 1;
      end
    return mask;
  endfunction

  // Every clock of a step has its own waveform line, and all of them must
  // pulse together at the step's period. Returns the high time.
  function automatic real take_waveform(string step, logic [2:0] mask, real period);
    real high = 0.0;
    for (int c = 0; c < CLOCK_PORTS; c++)
      if (mask[c]) begin
        string key = {"waveform ", step, " ", clock_names[c]};
        real   wave_period = take_time({key, " period"});
        real   rise = take_time({key, " rise"});
        real   fall = take_time({key, " fall"});
        if (wave_period != period)
          fail($sformatf("%s has period %.3f ns, and the %s procedure %.3f ns", key, wave_period, step, period));
        if (!(rise < fall && fall <= wave_period))
          fail($sformatf("%s rises at %.3f ns and falls at %.3f ns, which is no pulse within the cycle", key, rise,
                         fall));
        if (high > 0.0 && fall - rise != high)
          fail($sformatf("%s is high for %.3f ns, unlike the other %s clocks", key, fall - rise, step));
        high = fall - rise;
      end
    return high;
  endfunction

  function automatic void follow_procedure();
    test_mode = 1'(take_bit("setup test_mode", 1));
`ifdef TCC_SCAN_TOP
    trst_n = 1'(take_bit("setup trst_n", 1));
    hresetn = 1'(take_bit("setup hresetn", 1));
    ahb_hready = 1'(take_bit("setup ahb_hready", 1));
    ahb_hsize = 3'(take_bit("setup ahb_hsize", 3));
    tap_tms = 1'(take_bit("setup tap_tms", 1));
`endif
    shift_scan_en = 1'(take_bit("shift scan_en", 1));
    shift_clocks = take_clocks("shift clocks");
    shift_period = take_time("shift period");
    shift_high = take_waveform("shift", shift_clocks, shift_period);
    input_by = take_time("window shift input_by");
    output_from = take_time("window shift output_from");
    capture_scan_en = 1'(take_bit("capture scan_en", 1));
    capture_clocks = take_clocks("capture clocks");
    capture_period = take_time("capture period");
    capture_high = take_waveform("capture", capture_clocks, capture_period);
    settle = take_time("rst_core_n settle");
    enable_settle = take_time("scan_en settle");
    enable_after_shift = take_time("scan_en after_shift");
    enable_after_capture = take_time("scan_en after_capture");
    foreach (procedure[key])
      fail($sformatf("the chain definitions give %s %s, which the bench does not follow", key, procedure[key]));
    if (!(input_by > 0.0 && input_by < shift_period && output_from > 0.0 && output_from < shift_period))
      fail($sformatf("the shift window (scan_in by %.3f ns, scan_out from %.3f ns) is not within the %.3f ns cycle",
                     input_by, output_from, shift_period));
    if (shift_clocks == '0 || capture_clocks == '0 || shift_period <= 0.0 || capture_period <= 0.0)
      fail("the procedure gives no clock to pulse");

    // The bench ends a shift cycle at the next rise and a capture pulse at
    // its fall, and changes scan_en no sooner
    if (enable_settle <= 0.0 || enable_after_shift < shift_period || enable_after_capture < capture_high)
      fail($sformatf("scan_en settle %.3f after_shift %.3f after_capture %.3f is closer than the bench can drive (the shift period %.3f ns and the capture pulse %.3f ns)",
                     enable_settle, enable_after_shift, enable_after_capture, shift_period, capture_high));
    $display("procedure: shift at %.3f ns (high %.3f ns, scan_in by %.3f ns, scan_out from %.3f ns), capture at %.3f ns (high %.3f ns), rst_core_n settles %.3f ns",
             shift_period, shift_high, input_by, output_from, capture_period, capture_high, settle);
    $display("procedure: scan_en changes %.3f ns before the next rise, %.3f ns after the last shift rise and %.3f ns after the last capture rise",
             enable_settle, enable_after_shift, enable_after_capture);
  endfunction

  function automatic bit names_clocks(string list, string names);
    string words[$];
    string name;
    int    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        words.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        bit found = 1'b0;
        name = names.substr(start, i - 1);
        foreach (words[k])
          found |= words[k] == name;
        if (!found)
          return 1'b0;
        start = i + 1;
      end
    return 1'b1;
  endfunction

  function automatic void compare_procedures();
    foreach (partition_procedure[key]) begin
      bit clocks_key = key.len() > 7 && key.substr(key.len() - 7, key.len() - 1) == " clocks";
      if (!procedure.exists(key))
        fail($sformatf("the partition's definitions give %s %s, and the top's none", key, partition_procedure[key]));
      else if (clocks_key ? !names_clocks(procedure[key], partition_procedure[key])
                          : procedure[key] != partition_procedure[key])
        fail($sformatf("the partition's definitions give %s %s, and the top's %s", key, partition_procedure[key],
                       procedure[key]));
    end
  endfunction

  // CLOCKS
  // With scan_en at its shift value, each clock port in turn rises and falls
  // alone. A cell takes the port and edge on which its active edge came, and
  // a latch opens at the edge that leaves its port at the level it is open.
  task automatic identify_clocks();
    for (int id = 0; id < probe_count; id++)
      probe_clocking[id] = "";
    for (int c = 0; c < CLOCK_PORTS; c++)
      for (int level = 1; level >= 0; level--) begin
        sample_cells();
        for (int id = 0; id < probe_count; id++)
          edges_before[id] = probe_edges[id];
        clocks[c] = level[0];
        #(shift_period / 2);
        sample_cells();
        for (int id = 0; id < probe_count; id++)
          if (probe_edges[id] != edges_before[id]) begin
            string side = probe_latch[id] ? (level == 1 ? "high" : "low") : (level == 1 ? "rise" : "fall");
            string taken = {clock_names[c], " ", side};
            probe_clocking[id] = probe_clocking[id] == "" ? taken : {probe_clocking[id], " and ", taken};
          end
      end
  endtask

  function automatic void check_clocks();
    int    wrong [CHAINS];
    int    total [CHAINS];
    string first [CHAINS];
    int    checked = 0;
    string ports;
    foreach (cell_kind[c])
      if (cell_probe[c] >= 0) begin
        string taken = probe_clocking[cell_probe[c]] == "" ? "no clock port" : probe_clocking[cell_probe[c]];
        checked++;
        if (cell_kind[c] != "flop") begin
          if (taken != cell_clocking[c])
            fail($sformatf("%s takes %s, and the definitions give %s", cell_text(c), taken, cell_clocking[c]));
          continue;
        end
        total[cell_chain[c]]++;
        if (taken != cell_clocking[c]) begin
          if (wrong[cell_chain[c]] == 0)
            first[cell_chain[c]] = $sformatf("position %0d %s takes %s, defined %s", cell_position[c], cell_name[c],
                                             taken, cell_clocking[c]);
          wrong[cell_chain[c]]++;
        end
      end
    for (int i = 0; i < CHAINS; i++)
      if (wrong[i] > 0)
        fail($sformatf("chain %0d: %0d of %0d flip-flops take another clock port or edge than defined, first %s", i,
                       wrong[i], total[i], first[i]));
    ports = clock_names[0];
    for (int c = 1; c < CLOCK_PORTS; c++)
      ports = {ports, ", ", clock_names[c]};
    $display("clocks: %s pulsed alone in turn; %0d listed cells checked for CLOCK and EDGE or OPEN", ports, checked);
  endfunction

  // SHIFT
  // Each cycle starts at the rise of the shift clocks. scan_in changes
  // INPUT_BY later and scan_out is strobed at OUTPUT_FROM, and again just
  // before the next rise, where it must not have changed. A bit driven in
  // cycle t is taken at the next rise, so a chain of n flip-flops shows it at
  // the strobe of cycle t + n.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
`ifdef TCC_SCAN_TOP
  logic [CHAINS-1:0] exit_seen [MAX_CYCLES][4];
`endif
  int                window_changes [CHAINS];

  realtime last_shift_rise = 0.0;

  // A cycle of length 0 lasts the shift period
  task automatic shift_cycle(int t, real length);
    real cycle = length > 0.0 ? length : shift_period;
    real latest = shift_high > input_by ? shift_high : input_by;
    latest = output_from > latest ? output_from : latest;
    last_shift_rise = $realtime;
    clocks = shift_clocks;
    fork
      #(shift_high) clocks = '0;
      #(input_by) scan_in = pattern[t];
      #(output_from) begin
        seen[t] = scan_out;
`ifdef TCC_SCAN_TOP
        for (int k = 0; k < 4; k++)
          exit_seen[t][k] = partition_out[k];
`endif
      end
    join
    #(cycle - latest - STEP);
    for (int i = 0; i < CHAINS; i++)
      window_changes[i] += int'(scan_out[i] !== seen[t][i]);
    #(STEP);
  endtask

  task automatic shift(int first, int last, real length = 0.0);
    for (int t = first; t < last; t++)
      shift_cycle(t, t == last - 1 ? length : 0.0);
  endtask

  function automatic void check_window(string when);
    for (int i = 0; i < CHAINS; i++) begin
      if (window_changes[i] > 0)
        fail($sformatf("chain %0d: scan_out[%0d] changed within the strobe window in %0d cycles%s", i, i,
                       window_changes[i], when));
      window_changes[i] = 0;
    end
  endfunction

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
      end else if (length != chain_length[0][i] || parity != int'(chain_parity[0][i]))
        fail($sformatf("chain %0d: length %0d parity %0d, the definitions give length %0d parity %0d%s", i, length,
                       parity, chain_length[0][i], chain_parity[0][i], when));
      else
        $display("chain %0d length %0d parity %0d as defined%s", i, length, parity, when);
    end

    // A gate whose level is not the shift value of scan_en must hold its pin
    // at 0 through the shift
    foreach (gate_name[g])
      if (shift_scan_en != gate_level[g]) begin
        int passed = 0;
        for (int t = 0; t < cycles; t++)
`ifdef TCC_SCAN_TOP
          passed += int'((gate_partition[g] < 0 ? seen[t][gate_pin[g]]
                                                : exit_seen[t][gate_partition[g]][gate_pin[g]]) !== 1'b0);
`else
          passed += int'(seen[t][gate_pin[g]] !== 1'b0);
`endif
        if (passed > 0)
          fail($sformatf("chain %0d: gate %s passes 1 in %0d of %0d shift cycles, while scan_en is %b and the gate's level %b%s",
                         gate_chain[g], gate_name[g], passed, cycles, shift_scan_en, gate_level[g], when));
      end
`ifdef TCC_SCAN_TOP
    // Each partition segment must hand the bit on at its last position
    foreach (segment_chain[s]) begin
      int i = segment_chain[s];
      int j = segment_part_chain[s];
      int k = segment_partition[s];
      int last = segment_last[s];
      bit parity = segment_before[s] ^ chain_parity[1][j];
      int wrong = 0;
      for (int t = last; t < cycles; t++)
        wrong += int'(exit_seen[t][k][j] !== (pattern[t - last][i] ^ parity));
      if (wrong > 0)
        fail($sformatf("chain %0d: u_port%0d/scan_out[%0d] differs in %0d of %0d cycles from scan_in[%0d] %0d cycles earlier at parity %0d%s",
                       i, k, j, wrong, cycles - last, i, last, parity, when));
    end
    $display("partition segments: %0d scan_out pins of u_port0 to u_port3 checked%s", segment_chain.size(), when);
`endif
  endfunction

  // LOAD AND UNLOAD
  // After a load of n cycles the flip-flop at position p holds the bit
  // driven in cycle n - 1 - p, inverted where LOAD is 1. After a capture the
  // last flip-flop shows at the strobe before the first rise and position p
  // at the strobe of cycle LENGTH - p - 1, inverted where UNLOAD is 1.
  logic [CHAINS-1:0] capture_out = '0;

  function automatic void check_load(int cycles, int number);
    int    wrong [CHAINS];
    int    total [CHAINS];
    string first [CHAINS];
    int    flops = 0;
    foreach (cell_kind[c])
      if (cell_kind[c] == "flop" && cell_probe[c] >= 0) begin
        int   i = cell_chain[c];
        int   t = cycles - 1 - cell_position[c];
        logic held = probe_state[cell_probe[c]];
        total[i]++;
        flops++;
        if (t < 0 || held !== (pattern[t][i] ^ cell_load[c])) begin
          if (wrong[i] == 0)
            first[i] = $sformatf("position %0d %s holds %b, LOAD %0d", cell_position[c], cell_name[c], held,
                                 cell_load[c]);
          wrong[i]++;
        end
      end
    for (int i = 0; i < CHAINS; i++)
      if (wrong[i] > 0)
        fail($sformatf("chain %0d: %0d of %0d flip-flops differ after load %0d from the pattern as LOAD gives it, first %s",
                       i, wrong[i], total[i], number, first[i]));
    $display("load %0d: %0d flip-flops checked against LOAD", number, flops);
  endfunction

  function automatic void check_unload(int number);
    int    wrong [CHAINS];
    int    total [CHAINS];
    string first [CHAINS];
    int    changed = 0;
    int    flops = 0;
    foreach (cell_kind[c])
      if (cell_kind[c] == "flop" && cell_probe[c] >= 0) begin
        int   i = cell_chain[c];
        int   t = chain_length[0][i] - cell_position[c] - 1;
        logic held = captured_state[cell_probe[c]];
        logic shown = t < 0 ? capture_out[i] : seen[t][i];
        total[i]++;
        flops++;
        changed += int'(held !== loaded_state[cell_probe[c]]);
        if (t < -1 || shown !== (held ^ cell_unload[c])) begin
          if (wrong[i] == 0)
            first[i] = $sformatf("position %0d %s captured %b and shows %b, UNLOAD %0d", cell_position[c],
                                 cell_name[c], held, shown, cell_unload[c]);
          wrong[i]++;
        end
      end
    for (int i = 0; i < CHAINS; i++)
      if (wrong[i] > 0)
        fail($sformatf("chain %0d: %0d of %0d flip-flops unload after capture %0d otherwise than UNLOAD gives, first %s",
                       i, wrong[i], total[i], number, first[i]));
    $display("capture %0d: %0d of %0d flip-flops changed, unload checked against UNLOAD", number, changed, flops);
  endfunction

  // RESET IN CAPTURE
  // rst_core_n, at the level's port and at the top at each partition's pin,
  // must hold still from the settling time before the first capture pulse
  // until scan_en rises again. A capture pulse is a rising edge at the
  // clk_core port while the scan_en port is low.
`ifdef TCC_SCAN_TOP
  wire [RESET_PINS-1:0] reset_pins = {dut.u_port3.rst_core_n, dut.u_port2.rst_core_n, dut.u_port1.rst_core_n,
                                      dut.u_port0.rst_core_n, dut.rst_core_n};
`else
  wire [RESET_PINS-1:0] reset_pins = dut.rst_core_n;
`endif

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

  // SCAN ENABLE GAP
  // Every change of the scan_en port must find every clock port low, the
  // next rise of any clock port at least SETTLE later, and the last rise at
  // least AFTER_SHIFT or AFTER_CAPTURE earlier, as scan_en stood at that rise.
`ifdef TCC_SCAN_TOP
  wire [CLOCK_PORTS-1:0] clock_ports = {dut.tck, dut.hclk, dut.clk_core};
`else
  wire [CLOCK_PORTS-1:0] clock_ports = dut.clk_core;
`endif

  realtime enable_changed = 0.0;
  bit      enable_seen = 1'b0;
  bit      enable_waiting = 1'b0;   // a change after a rise, before the next rise
  realtime last_rise = 0.0;
  int      last_rise_port = 0;
  bit      last_rise_shift = 1'b0;
  bit      rise_seen = 1'b0;
  int      enable_changes [2];      // checked after a shift rise, after a capture rise
  int      settle_checks = 0;
  real     closest_settle = -1.0;   // shortest gaps seen
  real     closest_after [2] = '{-1.0, -1.0};

  function automatic string step_name(bit in_shift);
    return in_shift ? "shift" : "capture";
  endfunction

  function automatic void clock_rose(int c);
    real gap = $realtime - enable_changed;
    if (enable_seen && gap < enable_settle - 0.0005)
      fail($sformatf("%s rose at %.3f ns, %.3f ns after scan_en changed to %b, inside the %.3f ns settling time",
                     clock_names[c], $realtime, gap, dut.scan_en, enable_settle));
    if (enable_waiting) begin
      enable_waiting = 1'b0;
      settle_checks++;
      closest_settle = closest_settle < 0.0 || gap < closest_settle ? gap : closest_settle;
    end
    last_rise = $realtime;
    last_rise_port = c;
    last_rise_shift = dut.scan_en === shift_scan_en;
    rise_seen = 1'b1;
  endfunction

  always @(posedge clock_ports[0])
    clock_rose(0);
`ifdef TCC_SCAN_TOP
  always @(posedge clock_ports[1])
    clock_rose(1);
  always @(posedge clock_ports[2])
    clock_rose(2);
`endif

  always @(dut.scan_en) begin
    real gap;
    real after;
    int  kind;
    for (int c = 0; c < CLOCK_PORTS; c++)
      if (clock_ports[c] !== 1'b0)
        fail($sformatf("scan_en changed to %b at %.3f ns while %s was %b", dut.scan_en, $realtime, clock_names[c],
                       clock_ports[c]));
    if (rise_seen) begin
      gap = $realtime - last_rise;
      after = last_rise_shift ? enable_after_shift : enable_after_capture;
      kind = last_rise_shift ? 0 : 1;
      if (gap < after - 0.0005)
        fail($sformatf("scan_en changed to %b at %.3f ns, %.3f ns after %s rose in %s, inside the %.3f ns after the last %s pulse",
                       dut.scan_en, $realtime, gap, clock_names[last_rise_port], step_name(last_rise_shift), after,
                       step_name(last_rise_shift)));
      enable_changes[kind]++;
      closest_after[kind] = closest_after[kind] < 0.0 || gap < closest_after[kind] ? gap : closest_after[kind];
      enable_waiting = 1'b1;
    end
    enable_seen = 1'b1;
    enable_changed = $realtime;
  end

  // Each capture has two changes of scan_en, each followed by a rise
  function automatic void check_enable_gaps(int captures);
    if (enable_changes[0] != captures || enable_changes[1] != captures || settle_checks != 2 * captures)
      fail($sformatf("the scan_en check saw %0d changes after a shift rise, %0d after a capture rise and %0d rises after a change, the bench gave %0d, %0d and %0d",
                     enable_changes[0], enable_changes[1], settle_checks, captures, captures, 2 * captures));
    $display("scan_en: %0d changes, the next rise at least %.3f ns later (settle %.3f), at least %.3f ns after a shift rise (%.3f) and %.3f ns after a capture rise (%.3f)",
             enable_changes[0] + enable_changes[1], closest_settle, enable_settle, closest_after[0], enable_after_shift,
             closest_after[1], enable_after_capture);
  endfunction

  // CAPTURE
  // A load sets rst_core_n to the pattern's value at its last cycle. That
  // cycle stops one sample step short of the earliest fall of scan_en, and
  // the sample of the loaded cells takes the step.
  // +enable_fault=after moves that change, and the rise after a capture, a
  // quarter of the way into the time after the last pulse, and
  // +enable_fault=settle moves the pulse after each change a quarter of the
  // way into the settling time, where the gap check must fail.
  string enable_fault = "";

  function automatic real enable_gap(string fault, real gap);
    return enable_fault == fault ? 0.75 * gap : gap;
  endfunction

  task automatic load(int cycles, logic value, int number);
    for (int t = 0; t < cycles; t++)
      pattern[t] = CHAINS'($urandom);
    shift(0, cycles - 1);
    rst_core_n = value;
    reset_expected = value;
    shift(cycles - 1, cycles, enable_gap("after", enable_after_shift) - STEP);
    check_window($sformatf(" in load %0d", number));
    if (number > 1)
      check_unload(number - 1);
    sample_cells();
    check_load(cycles, number);
    for (int id = 0; id < probe_count; id++)
      loaded_state[id] = probe_state[id];
  endtask

  // A gate at the end of a chain must hold its pin at 0 while scan_en is
  // away from the gate's level
  function automatic void check_gates(int number);
    foreach (gate_name[g]) begin
      logic pin;
`ifdef TCC_SCAN_TOP
      pin = gate_partition[g] < 0 ? scan_out[gate_pin[g]] : partition_out[gate_partition[g]][gate_pin[g]];
`else
      pin = scan_out[gate_pin[g]];
`endif
      if (capture_scan_en != gate_level[g] && pin !== 1'b0)
        fail($sformatf("chain %0d: gate %s passes %b in capture %0d, while scan_en is %b", gate_chain[g], gate_name[g],
                       pin, number, capture_scan_en));
    end
  endfunction

  // scan_en falls at the end of the load's last cycle, and the first pulse
  // follows by the settling time. It rises the time after the last pulse
  // later, and the first shift rise of the next load follows by the
  // settling time again. +reset_fault=settle toggles rst_core_n twice within
  // its settling time, and +reset_fault=window once between the last pulse
  // and the rise of scan_en, where the reset check must fail.
  task automatic capture(int pulses, string fault, int number);
    real settle_wait = enable_gap("settle", enable_settle);
    real after_wait = enable_gap("after", enable_after_capture) - capture_high;
    scan_en = capture_scan_en;
    if (fault == "settle") begin
      #(settle_wait - settle / 2);
      rst_core_n = !rst_core_n;
      #(settle / 4);
      rst_core_n = !rst_core_n;
      #(settle / 4);
    end else
      #(settle_wait);
    check_gates(number);
    for (int k = 0; k < pulses; k++) begin
      clocks = capture_clocks;
      #(capture_high);
      clocks = '0;
      if (k < pulses - 1) begin
        #(capture_period - capture_high);
        check_gates(number);
      end
    end
    if (fault == "window") begin
      #(after_wait / 2);
      rst_core_n = !rst_core_n;
      #(after_wait / 2);
    end else
      #(after_wait);
    check_gates(number);
    scan_en = shift_scan_en;
    #(settle_wait - STEP);
    sample_cells();
    for (int id = 0; id < probe_count; id++)
      captured_state[id] = probe_state[id];
    capture_out = scan_out;
  endtask

  initial begin
    string path;
    string fault;
    int    longest;
    int    search;
    int    cycles;
    int    seed;

    if (!$value$plusargs("chains=%s", path) || path.len() == 0)
      fail("no chain definitions given (+chains=)");
    else begin
`ifdef TCC_SCAN_TOP
      string partition_path;
      if (!$value$plusargs("partition_chains=%s", partition_path) || partition_path.len() == 0)
        fail("no partition chain definitions given (+partition_chains=)");
      else begin
        $display("partition definitions %s", partition_path);
        read_definitions(partition_path, 1, PARTITION);
      end
`endif
      $display("definitions %s", path);
      read_definitions(path, 0, LEVEL);
    end
`ifdef TCC_SCAN_TOP
    compare_procedures();
`endif
    follow_procedure();
    build_cells();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_fault=%s", fault))
      fault = "";
    if (fault != "" && fault != "settle" && fault != "window")
      fail($sformatf("+reset_fault=%s is neither settle nor window", fault));
    if (!$value$plusargs("enable_fault=%s", enable_fault))
      enable_fault = "";
    if (enable_fault != "" && enable_fault != "settle" && enable_fault != "after")
      fail($sformatf("+enable_fault=%s is neither settle nor after", enable_fault));
    if (fault == "settle" && enable_gap("settle", enable_settle) < settle)
      fail($sformatf("the scan_en settling time of %.3f ns leaves no room for +reset_fault=settle", enable_settle));

    // Search up to twice the longest defined chain, and compare over at
    // least that many cycles again
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      longest = chain_length[0][i] > longest ? chain_length[0][i] : longest;
    search = 2 * longest + 16;
    cycles = 2 * search + 64;
    if (cycles > MAX_CYCLES)
      fail($sformatf("chains of %0d flip-flops exceed the bench's %0d cycles", longest, MAX_CYCLES));

    // The run goes on after a fault in the definitions, so that the
    // simulation reports what it sees as well
    if (longest > 0 && cycles <= MAX_CYCLES && shift_period > 0.0 && capture_period > 0.0 && shift_high > 0.0
        && capture_high > 0.0 && output_from > 0.0 && enable_settle > 0.0 && enable_after_shift >= shift_period
        && enable_after_capture >= capture_high) begin
      void'($urandom(seed));
      scan_en = shift_scan_en;
      #(shift_period);
      match_probes();
      identify_clocks();
      check_clocks();

      for (int t = 0; t < cycles; t++)
        pattern[t] = CHAINS'($urandom);
      shift(0, cycles);
      check_window("");
      check_chains(search, cycles, "");
      $display("shifted %0d cycles", cycles);

      // Three patterns, each of which changes rst_core_n during its load.
      // The last one is unloaded by a second flush, which must find every
      // chain as before.
      load(longest + 1, 1'b0, 1);
      capture(2, fault, 1);
      load(longest + 1, 1'b1, 2);
      capture(1, fault, 2);
      load(longest + 1, 1'b0, 3);
      capture(1, fault, 3);
      for (int t = 0; t < cycles; t++)
        pattern[t] = CHAINS'($urandom);
      shift(0, cycles);
      check_window(" after capture");
      check_unload(3);
      check_chains(search, cycles, " after capture");
      if (capture_windows != 3 || capture_pulses != 4)
        fail($sformatf("the reset check saw %0d capture windows and %0d pulses, the bench gave 3 and 4",
                       capture_windows, capture_pulses));
      check_enable_gaps(3);
      $display("loaded and captured 3 patterns, unloaded the last in %0d cycles", cycles);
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
