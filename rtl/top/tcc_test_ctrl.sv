// Core side of test control: MBIST mode and start from the TAP, and the results it reads.
module tcc_test_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,

  // TAP
  input  logic                  tap_bist_mode,     // tck
  input  logic                  tap_bist_toggle,   // tck
  output logic                  done_all,
  output logic [401:0]          results,

  // ENGINES
  output logic                  bist_mode,
  output logic                  bist_start,
  input  logic [3:0]            port_done,
  input  logic [3:0][11:0]      port_fail,
  input  logic [3:0][83:0]      port_addr,
  input  logic                  log_done,
  input  logic [1:0]            log_fail,
  input  logic [1:0][7:0]       log_row
);

  // MODE AND START
  logic mode_sync;
  logic toggle_sync;
  logic toggle_delay_q;
  logic toggle_reference_q;
  logic bist_mode_q;
  logic bist_start_q;

  tcc_sync u_sync_mode (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_bist_mode),
    .sync_out (mode_sync)
  );

  // The toggle path is one stage longer than the mode path: Test-Logic-Reset
  // clears the mode and the toggle at one tck edge, and the mode must be seen
  // low first.
  tcc_sync u_sync_toggle (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (tap_bist_toggle),
    .sync_out (toggle_sync)
  );

  // The reference copy has no reset and follows the toggle in every cycle,
  // also during a core reset, so a core reset never looks like a start.
  always_ff @(posedge clk) begin
    toggle_delay_q     <= toggle_sync;
    toggle_reference_q <= toggle_delay_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_mode_q  <= mode_sync;
      bist_start_q <= mode_sync & (toggle_delay_q ^ toggle_reference_q);
    end
  end

  assign bist_mode  = bist_mode_q;
  assign bist_start = bist_start_q;

  // DONE
  // A start drops DONE at once, because the engines clear their done bits a
  // cycle or more later and collecting_q must not end on the old run's DONE.
  logic port_done_q;
  logic done_all_q;
  logic collecting_q;      // results follow the engines

  always_ff @(posedge clk) begin
    port_done_q <= &port_done;
    done_all_q  <= port_done_q & log_done & !bist_start_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting_q <= 1'b0;
    end else if (bist_start_q) begin
      collecting_q <= 1'b1;
    end else if (done_all_q) begin
      collecting_q <= 1'b0;
    end
  end

  // RESULTS
  // No reset: they load from a start until DONE rises, so they hold the
  // run's results through a core reset until the next start, and the TAP
  // captures them without a synchronizer. Clearing the mode does not end the
  // loading: an engine's last compares land a cycle or two after its mode
  // falls, and DONE may still rise from them.
  logic [3:0][11:0] port_fail_q;
  logic [3:0][83:0] port_addr_q;
  logic [1:0]       log_fail_q;
  logic [1:0][7:0]  log_row_q;

  always_ff @(posedge clk) begin
    if (collecting_q) begin
      port_fail_q <= port_fail;
      port_addr_q <= port_addr;
      log_fail_q  <= log_fail;
      log_row_q   <= log_row;
    end
  end

  // STATUS LAYOUT
  // Bits [400:0] of MBIST_STATUS above DONE: partition k, macro m at 96k+8m
  // (fail, then the 7-bit row), then log macros A and B (fail, 8-bit row).
  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar macro = 0; macro < 12; macro++) begin : g_macro
      assign results[96*port + 8*macro]          = port_fail_q[port][macro];
      assign results[96*port + 8*macro + 1 +: 7] = port_addr_q[port][7*macro +: 7];
    end
  end

  assign results[384]      = log_fail_q[0];
  assign results[385 +: 8] = log_row_q[0];
  assign results[393]      = log_fail_q[1];
  assign results[394 +: 8] = log_row_q[1];

  assign done_all = done_all_q;

endmodule
