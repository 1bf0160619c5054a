// MBIST of all 50 macros through the TAP, on the gate-level top and partitions.
`timescale 1ns/1ps

module mbist_tb;

  localparam int          PORTS = 4;
  localparam int          PORT_MACROS = 12;
  localparam int          STATUS_BITS = 403;
  localparam int          CYCLE_LIMIT = 4000;          // March C- on every macro
  localparam int          POLL_LIMIT = 6000;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h17CC_0001;
  localparam real         DRIVE_SKEW = 0.2;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;

  // The three clocks start at unrelated offsets so that no edges coincide
  initial begin
    #0.250;
    forever begin
      clk_core = 1'b1;
      #0.556;
      clk_core = 1'b0;
      #0.555;
    end
  end

  initial begin
    #1.013;
    forever begin
      hclk = 1'b1;
      #1.667;
      hclk = 1'b0;
      #1.666;
    end
  end

  initial begin
    #5.370;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // DESIGN
  // Descriptors, AHB-Lite and scan stay idle.
  tcc_top dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .tck           (tck),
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
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  longint cycle = 0;
  int     failures = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // TAP
  // TMS and TDI change a skew after the falling edge of tck and TDO is
  // sampled at the rising edge.
  longint step_cycle;

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    step_cycle = cycle;
    #(DRIVE_SKEW);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(bit tms);
    bit tdo;
    tap_step(tms, 1'b0, tdo);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code);
    bit         tdo;
    logic [3:0] captured;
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
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  // From Run-Test/Idle to Run-Test/Idle; update is the core cycle of the
  // falling edge in Update-DR
  task automatic tap_dr(int length, logic [STATUS_BITS-1:0] data_in, output logic [STATUS_BITS-1:0] data_out,
                        output longint update);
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
    update = step_cycle;
  endtask

  // Polls DONE with one-bit scans of MBIST_STATUS and returns the core cycle
  // of the Capture-DR that saw it, or -1
  task automatic poll_done(longint start, output longint seen);
    bit tdo;
    seen = -1;
    tap_move(1'b1);
    while (cycle - start < POLL_LIMIT) begin
      longint capture;
      tap_move(1'b0);
      tap_move(1'b0);
      capture = step_cycle;
      tap_step(1'b1, 1'b0, tdo);
      tap_move(1'b1);
      if (tdo === 1'b1) begin
        seen = capture;
        break;
      end
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  // Name of an MBIST_STATUS bit
  function automatic string status_bit(int index);
    if (index == 0)
      return "DONE";
    if (index < 1 + 96 * PORTS) begin
      int port = (index - 1) / 96;
      int macro = (index - 1) % 96 / 8;
      return $sformatf("port %0d macro %0d %s", port, macro, (index - 1) % 8 == 0 ? "fail" : "row");
    end
    if (index < 394)
      return $sformatf("log macro A %s", index == 385 ? "fail" : "row");
    return $sformatf("log macro B %s", index == 394 ? "fail" : "row");
  endfunction

  // RUN
  initial begin
    logic [STATUS_BITS-1:0] out;
    logic [STATUS_BITS-1:0] expected;
    longint                 update;
    longint                 start;
    longint                 seen;

    // Resets: the core reset spans more than four hclk cycles
    repeat (30)
      @(posedge clk_core);
    #0.370;
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    @(negedge tck);
    #4.1;
    trst_n = 1'b1;
    tap_move(1'b0);
    repeat (8)
      @(posedge clk_core);

    // IDCODE is selected by the TAP reset
    tap_dr(32, '0, out, update);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h, expected %08h", out[31:0], IDCODE_VALUE));

    // MBIST mode, then the run
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, STATUS_BITS'(2'b01), out, update);
    repeat (40)
      @(posedge clk_core);
    tap_dr(2, STATUS_BITS'(2'b11), out, start);
    if (out[0] !== 1'b1)
      fail($sformatf("MBIST_CTRL captured MODE %b after it was set", out[0]));
    tap_ir(IR_MBIST_STATUS);
    poll_done(start, seen);
    if (seen < 0)
      fail($sformatf("DONE not seen within %0d core cycles of the start", POLL_LIMIT));
    else begin
      $display("FIGURE mbist_cycles %0d", seen - start);
      if (seen - start >= CYCLE_LIMIT)
        fail($sformatf("MBIST took %0d core cycles, the limit is %0d", seen - start, CYCLE_LIMIT));
    end

    // Every macro passes: DONE and nothing else
    tap_dr(STATUS_BITS, '0, out, update);
    expected = STATUS_BITS'(1);
    for (int n = 0; n < STATUS_BITS; n++)
      if (out[n] !== expected[n])
        fail($sformatf("MBIST_STATUS bit %0d (%s) reads %b", n, status_bit(n), out[n]));

    // Leave MBIST mode
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, '0, out, update);
    repeat (40)
      @(posedge clk_core);

    if (failures == 0)
      $display("MBIST CHECK PASSED");
    else begin
      $display("MBIST CHECK FAILED: %0d", failures);
      $fatal(1, "MBIST check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400_000;
    $display("MBIST CHECK FAILED: watchdog, the run did not end within 400 us");
    $fatal(1, "MBIST check failed");
  end

endmodule
