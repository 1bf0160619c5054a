`timescale 1ns/1ps

module tcc_top_tb;

  import tcc_ref_pkg::*;
  import tcc_top_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // PORTS
  logic         desc_valid [PORTS];
  logic [127:0] desc_data [PORTS];
  logic         verd_valid [PORTS];
  logic [127:0] verd_desc [PORTS];
  logic [15:0]  verd_code [PORTS];

  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_tdo_en;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // CLASS-DRIVEN INPUTS
  // The sequence class writes these, so they reach the design through copies
  // made by a module process. Verilator 5.046 can leave a netlist gate whose
  // inputs are all written from class code at its first value.
  logic         dut_rst_core_n = 1'b0;
  logic         dut_hresetn = 1'b0;
  logic         dut_test_mode = 1'b0;

  always @(rst_core_n, hresetn, test_mode) begin
    dut_rst_core_n <= rst_core_n;
    dut_hresetn <= hresetn;
    dut_test_mode <= test_mode;
  end

  tcc_top dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .tck           (tck),
    .rst_core_n    (dut_rst_core_n),
    .hresetn       (dut_hresetn),
    .trst_n        (trst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3]),
    .verd0_valid   (verd_valid[0]),
    .verd0_desc    (verd_desc[0]),
    .verd0_code    (verd_code[0]),
    .verd1_valid   (verd_valid[1]),
    .verd1_desc    (verd_desc[1]),
    .verd1_code    (verd_code[1]),
    .verd2_valid   (verd_valid[2]),
    .verd2_desc    (verd_desc[2]),
    .verd2_code    (verd_code[2]),
    .verd3_valid   (verd_valid[3]),
    .verd3_desc    (verd_desc[3]),
    .verd3_code    (verd_code[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (scan_en),
    .test_mode     (dut_test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  // Tasks drive inputs a skew after the clock edge and sample outputs at the
  // edge, so no input changes at an edge where the design samples it.
  localparam real   DRIVE_SKEW = 0.2;
  localparam real   TCK_PERIOD_NS = 20.0;

  // TAP PIN DRIVERS
  // The sequence class sets these, and module processes drive the pins. A
  // write from a class method does not wake the design's processes in this
  // simulator, so a pin written there reached the TAP one tck cycle late.
  logic             tap_tms_next = 1'b1;
  logic             tap_tdi_next = 1'b0;
  logic             trst_n_next = 1'b0;

  always @(negedge tck) begin
    #(DRIVE_SKEW);
    tap_tms = tap_tms_next;
    tap_tdi = tap_tdi_next;
  end

  always #0.1 begin
    if (trst_n !== trst_n_next)
      trst_n = trst_n_next;
  end
  string            test;
  int               seed;
  int               errors;
  real              core_period_ns;
  tcc_summary_model summary;
  tcc_log_model     log_model;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", errors, test);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= 40)
      finish_run();
  endfunction

  function automatic void fatal(string text);
    fail(text);
    finish_run();
  endfunction

  `include "top_traffic.sv"
  `include "top_ahb.sv"
  `include "top_tap.sv"
  `include "top_sequence.sv"

  // CLOCK GENERATION
  // The three clocks start at unrelated offsets so that no edges coincide. A
  // run may slow clk_core between transfers; each cycle takes the period set
  // at its rising edge.
  initial begin
    real high;
    real low;
    #0.250;
    forever begin
      high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
      low = core_period_ns - high;
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  end

  // A run may change the hclk period between transfers, and may hold hclk
  // low for longer, once, to move its edges against clk_core.
  real hclk_period_ns = 3.333;
  real hclk_hold_ns = 0.0;

  initial begin
    real high;
    real low;
    #1.013;
    forever begin
      high = $floor(hclk_period_ns * 500.0 + 0.5) / 1000.0;
      low = hclk_period_ns - high;
      hclk = 1'b1;
      #(high);
      hclk = 1'b0;
      #(low);
      if (hclk_hold_ns > 0.0) begin
        #(hclk_hold_ns);
        hclk_hold_ns = 0.0;
      end
    end
  end

  // A run may hold tck low for longer, once, to place a TAP update on a
  // chosen core cycle.
  real tck_hold_ns = 0.0;

  initial begin
    #5.370;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
      if (tck_hold_ns > 0.0) begin
        #(tck_hold_ns);
        tck_hold_ns = 0.0;
      end
    end
  end

  // MAIN
  tcc_top_sequence runner;

  initial begin
    errors = 0;
    core_period_ns = 1.111;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));

    // bench state
    summary = new();
    log_model = new();
    for (int port = 0; port < PORTS; port++) begin
      gen_model[port] = new();
      gen_random[port] = new(seed * 1000 + port);
      check_model[port] = new();
      cfg[port] = new();
      gen_last_conn[port][0] = pool_conn(0);
      gen_last_conn[port][1] = pool_conn(1);
      gen_slot[port] = 0;
      gen_epoch[port] = 0;
      gen_pool[port] = 64;
      auto_traffic[port] = 1'b0;
      gate_closed[port] = 1'b0;
      gate_opened[port] = 1'b0;
      gate_open_cycle[port] = 0;
      model_epoch[port] = 0;
      accepted[port] = 0;
      violations[port] = 0;
      first_verdict[port] = 0;
      last_verdict[port] = 0;
      desc_valid[port] = 1'b0;
      desc_data[port] = '0;
    end
    foreach (reset_sample[n])
      reset_sample[n] = 1'b0;
    reset_lag = 2;
    gen_strict = 1'b0;
    gen_lifecycle = 1'b0;
    gen_wild = 1'b0;
    gen_scripts = 0;
    auto_violation_every = 0;
    auto_gap_percent = 0;
    stop_at_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    force_cycle = -1;
    gate_mode = GATE_MUST;
    epoch = 0;
    cycle = 0;
    ts0 = 0;
    armed = 1'b0;
    reset_cycles = 0;
    latency_min = 1000;
    latency_max = 0;
    check_pattern = 1'b0;
    foreign_active = 1'b0;
    foreign_ready = 1'b0;
    ahb_core_waits_max = 0;
    tap_known = 1'b0;
    tap_fall_cycle = 0;

    runner = new();
    case (test)
      "workload":    runner.run_workload();
      "ahb":         runner.run_ahb();
      "log":         runner.run_log();
      "reset_core":  runner.run_reset_core();
      "reset_ahb":   runner.run_reset_ahb();
      "tap":         runner.run_tap();
      "mbist":       runner.run_mbist();
      "mbist_fault": runner.run_mbist_fault(1'b0);
      "mbist_reset": runner.run_mbist_fault(1'b1);
      "reset_race":  runner.run_reset_race();
      "random":      runner.run_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1_000_000;
    fatal("watchdog: the run did not end within 1 ms");
  end

endmodule
