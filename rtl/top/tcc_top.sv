// Top level of the checker: four port partitions, the register and log strip, and test control.
module tcc_top (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         hresetn,
  input  logic         trst_n,

  // DESCRIPTORS AND VERDICTS
  input  logic         desc0_valid,
  input  logic [127:0] desc0_data,
  input  logic         desc1_valid,
  input  logic [127:0] desc1_data,
  input  logic         desc2_valid,
  input  logic [127:0] desc2_data,
  input  logic         desc3_valid,
  input  logic [127:0] desc3_data,
  output logic         verd0_valid,
  output logic [127:0] verd0_desc,
  output logic [15:0]  verd0_code,
  output logic         verd1_valid,
  output logic [127:0] verd1_desc,
  output logic [15:0]  verd1_code,
  output logic         verd2_valid,
  output logic [127:0] verd2_desc,
  output logic [15:0]  verd2_code,
  output logic         verd3_valid,
  output logic [127:0] verd3_desc,
  output logic [15:0]  verd3_code,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,         // ignored, every beat stands alone
  input  logic [3:0]   ahb_hprot,          // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // TAP
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PORTS = 4;

  // CORE RESET
  logic rst_n;

  tcc_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  // PORT BUNDLES
  logic [PORTS-1:0]             cfg_enable;
  logic [PORTS-1:0][15:0]       cfg_rule_mask;
  logic [PORTS-1:0]             evt_valid;
  logic [PORTS-1:0][15:0]       evt_code;
  logic [PORTS-1:0][8:0]        evt_conn;
  logic [PORTS-1:0]             ctx_valid;
  logic [PORTS-1:0][1:0]        ctx_beat;
  logic [PORTS-1:0][127:0]      ctx_data;
  logic [PORTS-1:0]             ctx_lost;
  logic [PORTS-1:0]             ctx_credit;
  logic [PORTS-1:0]             port_bist_done;
  logic [PORTS-1:0][11:0]       port_bist_fail;
  logic [PORTS-1:0][83:0]       port_bist_addr;
  logic [PORTS:0][7:0]          scan_chain;

  // The partition chains run from port 0 to port 3. The top's own segment is
  // stitched in after synthesis.
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[PORTS];

  // SHARED CORE SIGNALS
  logic [45:0] ts_value;
  logic        bist_mode;
  logic        bist_start;

  // PARTITIONS
  tcc_port u_port0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .desc_valid    (desc0_valid),
    .desc_data     (desc0_data),
    .verd_valid    (verd0_valid),
    .verd_desc     (verd0_desc),
    .verd_code     (verd0_code),
    .cfg_enable    (cfg_enable[0]),
    .cfg_rule_mask (cfg_rule_mask[0]),
    .evt_valid     (evt_valid[0]),
    .evt_code      (evt_code[0]),
    .evt_conn      (evt_conn[0]),
    .ctx_valid     (ctx_valid[0]),
    .ctx_beat      (ctx_beat[0]),
    .ctx_data      (ctx_data[0]),
    .ctx_lost      (ctx_lost[0]),
    .ctx_credit    (ctx_credit[0]),
    .ts_value      (ts_value),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (port_bist_done[0]),
    .bist_fail     (port_bist_fail[0]),
    .bist_addr     (port_bist_addr[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  tcc_port u_port1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .desc_valid    (desc1_valid),
    .desc_data     (desc1_data),
    .verd_valid    (verd1_valid),
    .verd_desc     (verd1_desc),
    .verd_code     (verd1_code),
    .cfg_enable    (cfg_enable[1]),
    .cfg_rule_mask (cfg_rule_mask[1]),
    .evt_valid     (evt_valid[1]),
    .evt_code      (evt_code[1]),
    .evt_conn      (evt_conn[1]),
    .ctx_valid     (ctx_valid[1]),
    .ctx_beat      (ctx_beat[1]),
    .ctx_data      (ctx_data[1]),
    .ctx_lost      (ctx_lost[1]),
    .ctx_credit    (ctx_credit[1]),
    .ts_value      (ts_value),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (port_bist_done[1]),
    .bist_fail     (port_bist_fail[1]),
    .bist_addr     (port_bist_addr[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  tcc_port u_port2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .desc_valid    (desc2_valid),
    .desc_data     (desc2_data),
    .verd_valid    (verd2_valid),
    .verd_desc     (verd2_desc),
    .verd_code     (verd2_code),
    .cfg_enable    (cfg_enable[2]),
    .cfg_rule_mask (cfg_rule_mask[2]),
    .evt_valid     (evt_valid[2]),
    .evt_code      (evt_code[2]),
    .evt_conn      (evt_conn[2]),
    .ctx_valid     (ctx_valid[2]),
    .ctx_beat      (ctx_beat[2]),
    .ctx_data      (ctx_data[2]),
    .ctx_lost      (ctx_lost[2]),
    .ctx_credit    (ctx_credit[2]),
    .ts_value      (ts_value),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (port_bist_done[2]),
    .bist_fail     (port_bist_fail[2]),
    .bist_addr     (port_bist_addr[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  tcc_port u_port3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .desc_valid    (desc3_valid),
    .desc_data     (desc3_data),
    .verd_valid    (verd3_valid),
    .verd_desc     (verd3_desc),
    .verd_code     (verd3_code),
    .cfg_enable    (cfg_enable[3]),
    .cfg_rule_mask (cfg_rule_mask[3]),
    .evt_valid     (evt_valid[3]),
    .evt_code      (evt_code[3]),
    .evt_conn      (evt_conn[3]),
    .ctx_valid     (ctx_valid[3]),
    .ctx_beat      (ctx_beat[3]),
    .ctx_data      (ctx_data[3]),
    .ctx_lost      (ctx_lost[3]),
    .ctx_credit    (ctx_credit[3]),
    .ts_value      (ts_value),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (port_bist_done[3]),
    .bist_fail     (port_bist_fail[3]),
    .bist_addr     (port_bist_addr[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  // TIMESTAMP
  tcc_timestamp u_timestamp (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .ts_value (ts_value)
  );

  // AHB-LITE SLAVE
  logic        ahb_request;
  logic [14:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ahb_ready_echo;
  logic        core_ack;
  logic        core_ready;
  logic [31:0] core_read_data;
  logic        core_read_error;

  tcc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .request         (ahb_request),
    .hold_addr       (hold_addr),
    .hold_write      (hold_write),
    .hold_wdata      (hold_wdata),
    .ready_echo      (ahb_ready_echo),
    .core_ack        (core_ack),
    .core_ready      (core_ready),
    .core_read_data  (core_read_data),
    .core_read_error (core_read_error)
  );

  // CORE REGISTERS
  logic        log_clear;
  logic [8:0]  log_count;
  logic        log_read;
  logic [7:0]  log_read_entry;
  logic [3:0]  log_read_word;
  logic [31:0] log_read_data;

  tcc_core_regs u_core_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .ahb_request    (ahb_request),
    .hold_addr      (hold_addr),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ready_echo     (ahb_ready_echo),
    .ack            (core_ack),
    .ready          (core_ready),
    .read_data      (core_read_data),
    .read_error     (core_read_error),
    .cfg_enable     (cfg_enable),
    .cfg_rule_mask  (cfg_rule_mask),
    .evt_valid      (evt_valid),
    .evt_code       (evt_code),
    .evt_conn       (evt_conn),
    .ctx_lost       (ctx_lost),
    .bist_mode      (bist_mode),
    .log_count      (log_count),
    .log_clear      (log_clear),
    .log_read       (log_read),
    .log_read_entry (log_read_entry),
    .log_read_word  (log_read_word),
    .log_read_data  (log_read_data)
  );

  // CONTEXT LOG
  logic       log_bist_done;
  logic [1:0] log_bist_fail;
  logic [1:0][7:0] log_bist_row;

  tcc_log u_log (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .ctx_valid     (ctx_valid),
    .ctx_beat      (ctx_beat),
    .ctx_data      (ctx_data),
    .ctx_credit    (ctx_credit),
    .ts_value      (ts_value),
    .clear         (log_clear),
    .count         (log_count),
    .read          (log_read),
    .read_entry    (log_read_entry),
    .read_word     (log_read_word),
    .read_data     (log_read_data),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (log_bist_done),
    .bist_fail     (log_bist_fail),
    .bist_row      (log_bist_row)
  );

  // TEST CONTROL
  logic         tap_bist_mode;
  logic         tap_bist_toggle;
  logic         bist_done_all;
  logic [401:0] bist_results;

  tcc_test_ctrl u_test_ctrl (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .tap_bist_mode   (tap_bist_mode),
    .tap_bist_toggle (tap_bist_toggle),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .port_done       (port_bist_done),
    .port_fail       (port_bist_fail),
    .port_addr       (port_bist_addr),
    .log_done        (log_bist_done),
    .log_fail        (log_bist_fail),
    .log_row         (log_bist_row),
    .done_all        (bist_done_all),
    .results         (bist_results)
  );

  tcc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .tdo_en       (tap_tdo_en),
    .bist_mode    (tap_bist_mode),
    .bist_toggle  (tap_bist_toggle),
    .bist_done    (bist_done_all),
    .bist_results (bist_results)
  );

endmodule
