// Four-state check that no control output of the top is unknown once its reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real DRIVE_SKEW = 0.2;

  // CLOCKS AND RESETS
  // Every input is driven to a known level from time zero, and the core and
  // fabric resets are low from the start.
  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg tck = 1'b0;
  reg rst_core_n = 1'b0;
  reg hresetn = 1'b0;
  reg trst_n = 1'bx;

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

  // PORTS
  reg  [3:0]   desc_valid = 4'b0;
  reg  [127:0] desc_data [0:3];
  wire [3:0]   verd_valid;
  wire [127:0] verd_desc [0:3];
  wire [15:0]  verd_code [0:3];

  reg          ahb_hsel = 1'b0;
  reg  [15:0]  ahb_haddr = 16'h0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'h0;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  reg          tap_tms = 1'b1;
  reg          tap_tdi = 1'b0;
  wire         tap_tdo;
  wire         tap_tdo_en;
  wire [7:0]   scan_out;

  initial begin
    for (int port = 0; port < 4; port++)
      desc_data[port] = 128'h0;
  end

  tcc_top dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .tck           (tck),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  integer failures = 0;

  task automatic fail(input string text);
    failures = failures + 1;
    if (failures <= 40)
      $display("FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  // CHECKS
  // Each group is sampled in the middle of the cycle of the clock that
  // drives it, from a few edges after its reset went low to the end. TDO
  // counts only while it is enabled, and scan_out is not checked, because it
  // repeats the last flop of each chain, which only shift defines.
  reg     core_checked = 1'b0;
  reg     ahb_checked = 1'b0;
  reg     tap_checked = 1'b0;
  integer core_samples = 0;
  integer ahb_samples = 0;
  integer tap_samples = 0;
  integer tdo_samples = 0;
  integer verdicts [0:3];

  initial
    for (int port = 0; port < 4; port++)
      verdicts[port] = 0;

  always @(negedge clk_core)
    if (core_checked) begin
      core_samples = core_samples + 1;
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(verd_valid[port]))
          fail($sformatf("verd%0d_valid is %b", port, verd_valid[port]));
        if ($isunknown(verd_code[port]))
          fail($sformatf("verd%0d_code is %h", port, verd_code[port]));
        if ($isunknown(verd_desc[port]))
          fail($sformatf("verd%0d_desc is %h", port, verd_desc[port]));
        if (verd_valid[port] === 1'b1) begin
          verdicts[port] = verdicts[port] + 1;
          if (verd_code[port] !== 16'h0 || verd_desc[port][8:0] !== 9'(port + 1))
            fail($sformatf("port %0d returns verdict %h for connection %0d", port, verd_code[port],
                           verd_desc[port][8:0]));
        end
      end
    end

  always @(negedge hclk)
    if (ahb_checked) begin
      ahb_samples = ahb_samples + 1;
      if ($isunknown(ahb_hreadyout))
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(ahb_hrdata))
        fail($sformatf("ahb_hrdata is %h", ahb_hrdata));
    end

  // The TAP's reset is driven low shortly after power-up and must turn the
  // TDO driver off before tck first rises
  initial begin
    #0.1;
    trst_n = 1'b0;
    #2.9;
    if ($isunknown(tap_tdo_en) || tap_tdo_en)
      fail($sformatf("tap_tdo_en is %b with trst_n low and tck not yet running", tap_tdo_en));
  end

  // TDO is driven out only while tap_tdo_en is high
  always @(posedge tck)
    if (tap_checked) begin
      tap_samples = tap_samples + 1;
      if ($isunknown(tap_tdo_en))
        fail($sformatf("tap_tdo_en is %b", tap_tdo_en));
      else if (tap_tdo_en) begin
        tdo_samples = tdo_samples + 1;
        if ($isunknown(tap_tdo))
          fail($sformatf("tap_tdo is %b while tap_tdo_en is high", tap_tdo));
      end
    end

  // STIMULUS
  task automatic ahb_read(input [15:0] address, output [31:0] data);
    @(posedge hclk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE_SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    data = ahb_hrdata;
  endtask

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    #(DRIVE_SKEW);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] idcode;
    logic        tdo;

    // Resets low; checking starts once each has acted
    repeat (3)
      @(posedge hclk);
    ahb_checked = 1'b1;
    repeat (2)
      @(negedge tck);
    tap_checked = 1'b1;
    repeat (40)
      @(posedge clk_core);
    core_checked = 1'b1;

    // Release the core reset, then the fabric's and the TAP's
    #0.370;
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    @(negedge tck);
    #4.1;
    trst_n = 1'b1;
    repeat (20)
      @(posedge clk_core);

    // One SYN on each port, which must come back with a zero verdict
    @(posedge clk_core);
    #(DRIVE_SKEW);
    for (int port = 0; port < 4; port++) begin
      desc_valid[port] = 1'b1;
      desc_data[port] = 128'h0;
      desc_data[port][8:0] = 9'(port + 1);
      desc_data[port][41:10] = 32'h1000_0000;
      desc_data[port][89:74] = 16'hFFFF;
      desc_data[port][91] = 1'b1;
    end
    @(posedge clk_core);
    #(DRIVE_SKEW);
    desc_valid = 4'b0;
    repeat (8)
      @(posedge clk_core);

    // An hclk register and a core register
    ahb_read(16'h0000, data);
    if (data !== 32'h5443_4301)
      fail($sformatf("ID reads %h", data));
    ahb_read(16'h0010, data);
    if (data !== 32'h0000_0001)
      fail($sformatf("PORT_CFG[0] reads %h", data));

    // TAP reset by TMS, then IDCODE
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int n = 0; n < 32; n++) begin
      tap_step(n == 31, 1'b0, tdo);
      idcode[n] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (idcode !== 32'h17CC_0001)
      fail($sformatf("IDCODE reads %h", idcode));
    repeat (2)
      @(posedge tck);

    $display("samples: %0d clk_core, %0d hclk, %0d tck (%0d with tap_tdo_en high)", core_samples, ahb_samples,
             tap_samples, tdo_samples);
    if (core_samples == 0 || ahb_samples == 0 || tap_samples == 0 || tdo_samples == 0)
      fail("a group of outputs was never sampled");
    for (int port = 0; port < 4; port++)
      if (verdicts[port] != 1)
        fail($sformatf("port %0d returned %0d verdicts for one descriptor", port, verdicts[port]));
    if (failures == 0)
      $display("RESET X CHECK PASSED");
    else begin
      $display("RESET X CHECK FAILED: %0d", failures);
      $fatal(1, "reset X check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20_000;
    $display("RESET X CHECK FAILED: watchdog, the run did not end within 20 us");
    $fatal(1, "reset X check failed");
  end

endmodule
