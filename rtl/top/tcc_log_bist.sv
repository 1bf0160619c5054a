// March C- engine for the two log macros.
module tcc_log_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_mode,
  input  logic              start,

  // MACRO PORT
  output logic              active,
  output logic              write,
  output logic [7:0]        address,
  output logic              data_bit,
  input  logic [1:0][255:0] rdata,

  // RESULT
  output logic              done,
  output logic [1:0]        fail,
  output logic [1:0][7:0]   fail_row
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0); one operation a cycle on both macros.

  // SEQUENCE
  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] row_q;
  logic       second_q;      // write of a read-write pair
  logic       pair;
  logic       down;
  logic       read_op;
  logic       row_last;
  logic       next_down;

  assign pair      = (element_q != 3'd0) & (element_q != 3'd5);
  assign down      = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_op   = (element_q != 3'd0) & !second_q;
  assign row_last  = row_q == (down ? 8'd0 : 8'd255);
  assign next_down = (element_q == 3'd2) | (element_q == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= '0;
      row_q     <= '0;
      second_q  <= 1'b0;
    end else if (!bist_mode) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= '0;
      row_q     <= '0;
      second_q  <= 1'b0;
    end else if (running_q) begin
      if (pair && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!row_last) begin
          row_q <= down ? row_q - 8'd1 : row_q + 8'd1;
        end else if (element_q == 3'd5) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          row_q     <= next_down ? 8'd255 : 8'd0;
        end
      end
    end
  end

  assign active   = running_q;
  assign write    = running_q & !read_op;
  assign address  = row_q;
  assign data_bit = (element_q == 3'd1) | (element_q == 3'd3);

  // COMPARE
  // The macro returns read data a cycle after the read, so the expected bit
  // and row follow it by one register. A read issued while bist_mode is 0 is
  // not compared: the run stops at that edge, and its compare would fall in
  // the stop cycle.
  logic       compare_q;
  logic       expect_q;
  logic [7:0] compare_row_q;
  logic       last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= running_q & read_op & !start & bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    expect_q      <= (element_q == 3'd2) | (element_q == 3'd4);
    compare_row_q <= row_q;
    last_q        <= (element_q == 3'd5) & row_last;
  end

  // RESULT
  logic             done_q;
  logic [1:0]       fail_q;
  logic [1:0][7:0]  fail_row_q;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic mismatch;

    assign mismatch = compare_q & (rdata[macro] != {256{expect_q}});

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fail_q[macro]     <= 1'b0;
        fail_row_q[macro] <= '0;
      end else if (mismatch && !fail_q[macro]) begin
        fail_q[macro]     <= 1'b1;
        fail_row_q[macro] <= compare_row_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_q <= 1'b0;
    end else if (compare_q && last_q) begin
      done_q <= 1'b1;
    end
  end

  assign done     = done_q;
  assign fail     = fail_q;
  assign fail_row = fail_row_q;

endmodule
