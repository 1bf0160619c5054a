// March C- engine for the twelve state macros, keeping a fail bit and the first failing row of each.
module tcc_port_mbist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mode,            // bist_mode at the port
  input  logic                  mode_q,          // its first registered copy
  input  logic                  start,
  input  logic                  pipe_empty,
  input  logic [3:0][2:0][63:0] read_data,
  output logic                  select,
  output logic                  read,
  output logic                  write,
  output logic [6:0]            row,
  output logic                  value,
  output logic                  done,
  output logic [11:0]           fail,
  output logic [83:0]           fail_row
);

  logic             start_held_q;
  logic             start_request;
  logic             start_take;

  logic             running_q;
  logic [2:0]       element_q;
  logic [6:0]       step_q;                  // rows done in this element
  logic             second_q;                // second operation on this row
  logic             single;
  logic             descending;
  logic             row_done;
  logic             element_done;

  logic             check_q;
  logic             check_last_q;
  logic [6:0]       check_row_q;
  logic             check_value_q;
  logic [11:0]      mismatch;

  logic             done_q;
  logic [11:0]      fail_q;
  logic [11:0][6:0] fail_row_q;

  // START
  // MODE and START cross from the TAP through separate synchronizers, so a
  // start can arrive in the first cycle of the mode. It is held while the
  // mode or its registered copy is set, and taken once the pipeline has
  // drained, because the write-backs share the macro write ports.
  assign start_request = (start || start_held_q) && (mode || mode_q);
  assign start_take = start_request && mode_q && pipe_empty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_held_q <= 1'b0;
    else
      start_held_q <= start_request && !start_take;
  end

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign single = (element_q == 3'd0) || (element_q == 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign row_done = single || second_q;
  assign element_done = row_done && (step_q == 7'd127);

  // The run stops in the first cycle whose registered mode is 0, and a start
  // taken in the last cycle of the mode never runs.
  always_ff @(posedge clk) begin
    if (!rst_n || !mode)
      running_q <= 1'b0;
    else if (start_take)
      running_q <= 1'b1;
    else if (element_done && element_q == 3'd5)
      running_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      element_q <= 3'd0;
      step_q <= 7'd0;
      second_q <= 1'b0;
    end else if (running_q) begin
      second_q <= !row_done;
      if (row_done)
        step_q <= step_q + 7'd1;
      if (element_done)
        element_q <= element_q + 3'd1;
    end
  end

  // OPERATION
  assign select = running_q;
  assign read = running_q && (element_q != 3'd0) && !second_q;
  assign write = running_q && ((element_q == 3'd0) || second_q);
  assign row = descending ? ~step_q : step_q;
  assign value = second_q ? (element_q == 3'd1 || element_q == 3'd3)
                          : (element_q == 3'd2 || element_q == 3'd4);

  // COMPARE
  // Read data is checked in the cycle after the read. A read issued in the
  // cycle a new start is taken belongs to the old run and is not checked,
  // and neither is one issued while the mode is 0: the run stops at that
  // edge, and its compare would fall in the stop cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      check_q <= 1'b0;
    else
      check_q <= read && !start_take && mode;
  end

  always_ff @(posedge clk) begin
    check_last_q <= (element_q == 3'd5) && (step_q == 7'd127);
    check_row_q <= row;
    check_value_q <= value;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < 3; s++) begin : g_slice
      assign mismatch[3*b+s] = check_q && (read_data[b][s] != {64{check_value_q}});
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      done_q <= 1'b0;
      fail_q <= '0;
      fail_row_q <= '0;
    end else begin
      if (check_q && check_last_q)
        done_q <= 1'b1;
      for (int m = 0; m < 12; m++) begin
        if (mismatch[m] && !fail_q[m]) begin
          fail_q[m] <= 1'b1;
          fail_row_q[m] <= check_row_q;
        end
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;
  assign fail_row = fail_row_q;

endmodule
