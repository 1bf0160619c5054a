// Registers kept across hresetn that sample it or several flops it resets, for the reset crossing check.
module tcc_reset_crossing_fault (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       scan_en,          // tied into the scan flops by the mapping
  input  logic       test_mode,        // held at 0 by the check
  input  logic       waiting,
  input  logic       ack,
  input  logic [7:0] wdata,
  output logic       ready,
  output logic       request,
  output logic [7:0] hold,
  output logic [7:0] capture,
  output logic       last,
  output logic       reset_seen
);

  logic       ready_q;
  logic       armed_q;
  logic       request_q;
  logic [7:0] hold_q;
  logic [7:0] capture_q;
  logic       last_q;
  logic       start;

  assign start = hresetn & waiting & !request_q;

  // RESET BY HRESETN
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      ready_q <= waiting;
      armed_q <= ack;
    end
  end

  // KEPT ACROSS HRESETN
  always_ff @(posedge hclk) begin
    if (start) begin
      request_q <= 1'b1;
    end else if (ack) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      hold_q <= wdata;
    end
  end

  // capture_q reads two flops that hresetn resets, last_q only one
  always_ff @(posedge hclk) begin
    if (ready_q & armed_q) begin
      capture_q <= wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (ready_q) begin
      last_q <= wdata[0];
    end
  end

  // SYNCHRONIZER
  tcc_sync u_sync_reset (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (hresetn),
    .sync_out (reset_seen)
  );

  assign ready   = ready_q;
  assign request = request_q;
  assign hold    = hold_q;
  assign capture = capture_q;
  assign last    = last_q;

endmodule
