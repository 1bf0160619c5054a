// AHB-Lite slave with the hclk registers and the request side of the core handshake.
module tcc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,       // bit 0 tells BUSY from IDLE, both ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CORE HANDSHAKE
  output logic        request,
  output logic [14:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  output logic        ready_echo,
  input  logic        core_ack,          // clk_core
  input  logic        core_ready,        // clk_core
  input  logic [31:0] core_read_data,    // clk_core, held while core_ack is high
  input  logic        core_read_error    // clk_core, held while core_ack is high
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4301;

  // SYNCHRONIZERS
  // Neither has a reset. The acknowledge must show the core side's real level
  // straight after hresetn, because a request raised before the reset is still
  // being served. The ready level makes HSTATUS true from the first cycle.
  logic       ack_sync;
  logic       ready_sync;
  logic [2:0] ready_history_q;
  logic       ready_ok;

  tcc_sync u_sync_ack (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  tcc_sync u_sync_ready (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // Ready counts only after four high samples in a row. A high pulse that a
  // core reset cut before this side could see it may still arrive after the
  // core has re-armed on an older low echo, and such a pulse is at most two
  // samples long whatever the clock ratio.
  always_ff @(posedge hclk) begin
    ready_history_q <= {ready_history_q[1:0], ready_sync};
  end

  assign ready_ok   = ready_sync & (&ready_history_q);
  assign ready_echo = ready_sync;

  // ADDRESS DECODE
  logic transfer;
  logic word_ok;
  logic is_id;
  logic is_hstatus;
  logic is_port_cfg;
  logic is_log_reg;
  logic is_lost;
  logic is_summary;
  logic is_log;
  logic is_core;

  assign transfer    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_ok     = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign is_id       = ahb_haddr[15:2] == 14'h0000;
  assign is_hstatus  = ahb_haddr[15:2] == 14'h0001;
  assign is_port_cfg = ahb_haddr[15:4] == 12'h001;
  assign is_log_reg  = ahb_haddr[15:3] == 13'h0004;
  assign is_lost     = ahb_haddr[15:4] == 12'h003;

  // STICKY[k] and FIRST[k][r] sit in the 128-byte blocks 2 to 5 below 0x400
  assign is_summary  = (ahb_haddr[15:10] == 6'b0) & (ahb_haddr[9] ^ ahb_haddr[8])
                     & (ahb_haddr[6] | (ahb_haddr[5:2] == 4'b0));
  assign is_log      = ahb_haddr[15:14] == 2'b01;
  assign is_core     = is_port_cfg | is_log_reg | is_lost | is_summary | is_log;

  // TRANSFER STATE
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        waiting_q;      // core access in its data phase
  logic        first_q;        // its first data-phase cycle
  logic        issued_q;       // its request has been raised
  logic        start_q;        // raise the request at the next edge
  logic        request_q;
  logic        accept;
  logic        start;
  logic        launch;

  assign accept = transfer & hreadyout_q;

  // hresetn is asserted between edges, and the flops it resets may each see
  // it or not at that edge. The decision to raise a request is therefore
  // taken by start_q alone, and the request and the holding flops, which keep
  // their values across hresetn, load on it a cycle later, so they never take
  // separate decisions.
  assign start  = waiting_q & !first_q & !issued_q & !start_q & !request_q & !ack_sync & ready_ok;
  assign launch = start_q & ready_sync;

  // A core access waits until the previous four-phase cycle has ended, which
  // may be one raised before hresetn, then waits for its acknowledge. It ends
  // with ERROR if the core is seen in reset meanwhile.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
      waiting_q   <= 1'b0;
      first_q     <= 1'b0;
      issued_q    <= 1'b0;
      start_q     <= 1'b0;
    end else if (waiting_q) begin
      first_q     <= 1'b0;
      start_q     <= start;
      if (issued_q && ack_sync) begin
        waiting_q   <= 1'b0;
        issued_q    <= 1'b0;
        hresp_q     <= core_read_error;
        hreadyout_q <= !core_read_error;
        if (!core_read_error) begin
          hrdata_q <= core_read_data;
        end
      end else if (!ready_sync) begin
        waiting_q   <= 1'b0;
        issued_q    <= 1'b0;
        hresp_q     <= 1'b1;
      end else if (start_q) begin
        issued_q    <= 1'b1;
      end
    end else if (!hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else if (accept) begin
      if (!word_ok || !(is_id || is_hstatus || is_core)) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b1;
      end else if (is_core && !ready_ok) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b1;
      end else if (is_core) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b0;
        waiting_q   <= 1'b1;
        first_q     <= 1'b1;
      end else begin
        hresp_q     <= 1'b0;
        if (!ahb_hwrite) begin
          hrdata_q <= is_id ? ID_VALUE : {31'b0, !ready_ok};
        end
      end
    end else begin
      hresp_q <= 1'b0;
    end
  end

  // REQUEST
  // hresetn leaves the request alone: one already raised stays up until the
  // core acknowledges it, so the core serves it exactly once with its own
  // data, whatever the clock ratio. The request only drops without an
  // acknowledge while the core is seen in reset, which also settles it after
  // power-up.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_q <= 1'b1;
    end else if (ack_sync || !ready_sync) begin
      request_q <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // Neither set has a reset. The hold set changes only when a request starts,
  // so the core side reads the request it saw raised even across hresetn.
  // The write data is taken at the end of the first data-phase cycle, so a
  // request raised at the edge where hresetn is asserted carries its own data.
  logic [14:2] phase_addr_q;
  logic        phase_write_q;
  logic [31:0] phase_wdata_q;
  logic [14:2] hold_addr_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_addr_q  <= ahb_haddr[14:2];
      phase_write_q <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (first_q) begin
      phase_wdata_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_addr_q  <= phase_addr_q;
      hold_write_q <= phase_write_q;
      hold_wdata_q <= phase_wdata_q;
    end
  end

  // OUTPUTS
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign request       = request_q;
  assign hold_addr     = hold_addr_q;
  assign hold_write    = hold_write_q;
  assign hold_wdata    = hold_wdata_q;

endmodule
