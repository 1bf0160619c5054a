// Core side of the register handshake, with the port configuration and the register read mux.
module tcc_core_regs (
  input  logic                 clk,
  input  logic                 rst_n,

  // HANDSHAKE
  input  logic                 ahb_request,     // hclk
  input  logic [14:2]          hold_addr,       // hclk, held while ahb_request is high
  input  logic                 hold_write,      // hclk, held while ahb_request is high
  input  logic [31:0]          hold_wdata,      // hclk, held while ahb_request is high
  input  logic                 ready_echo,      // hclk, ready as the slave sees it
  output logic                 ack,
  output logic                 ready,
  output logic [31:0]          read_data,
  output logic                 read_error,

  // PARTITIONS
  output logic [3:0]           cfg_enable,
  output logic [3:0][15:0]     cfg_rule_mask,
  input  logic [3:0]           evt_valid,
  input  logic [3:0][15:0]     evt_code,
  input  logic [3:0][8:0]      evt_conn,
  input  logic [3:0]           ctx_lost,

  // CONTEXT LOG
  input  logic                 bist_mode,
  input  logic [8:0]           log_count,
  output logic                 log_clear,
  output logic                 log_read,
  output logic [7:0]           log_read_entry,
  output logic [3:0]           log_read_word,
  input  logic [31:0]          log_read_data
);

  // REQUEST
  logic       request_sync;
  logic       echo_sync;
  logic [1:0] settle_q;       // request_sync holds a real sample
  logic       echo_low_q;     // echo seen low since reset
  logic       armed_q;        // request seen low after that
  logic       execute_q;      // access cycle
  logic       finish_q;       // read data cycle
  logic       ack_q;
  logic       take;
  logic       refuse;

  // Resets to 1, so armed_q sets only on a request really seen low. A request
  // raised before a core reset is then never carried out after it.
  tcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ahb_request),
    .sync_out (request_sync)
  );

  // Ready stays low after a core reset until the slave is seen to have taken
  // the low level, so every core reset shows in HSTATUS and ends the slave's
  // waiting transfer. A request the slave raised before it saw the low then
  // reaches request_sync before echo_low_q sets, one register later than the
  // echo, and is refused or dropped, never carried out. Like the request, the
  // echo resets to 1, so only a real low sample counts.
  tcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_echo (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ready_echo),
    .sync_out (echo_sync)
  );

  // A request seen high before armed_q sets was raised before the slave saw
  // the core reset. It is acknowledged with the error flag and not carried out.
  assign take   = request_sync & armed_q & !execute_q & !finish_q & !ack_q;
  assign refuse = request_sync & !armed_q & settle_q[1] & !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q   <= '0;
      echo_low_q <= 1'b0;
      armed_q    <= 1'b0;
      execute_q  <= 1'b0;
      finish_q   <= 1'b0;
      ack_q      <= 1'b0;
    end else begin
      settle_q   <= {settle_q[0], 1'b1};
      echo_low_q <= echo_low_q | !echo_sync;
      armed_q    <= armed_q | (echo_low_q & !request_sync);
      execute_q  <= take;
      finish_q   <= execute_q;
      if (finish_q || refuse) begin
        ack_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // COMMAND
  logic [14:2] command_addr_q;
  logic        command_write_q;
  logic [31:0] command_wdata_q;

  always_ff @(posedge clk) begin
    if (take) begin
      command_addr_q  <= hold_addr;
      command_write_q <= hold_write;
      command_wdata_q <= hold_wdata;
    end
  end

  // DECODE
  // The slave has already answered unmapped addresses with ERROR, so only the
  // bits that tell the mapped registers apart are decoded here.
  logic       is_log;
  logic       is_summary;
  logic       is_first;
  logic       is_sticky;
  logic       is_low_block;   // PORT_CFG, LOG_STATUS, LOG_CTRL and LOST
  logic       is_log_reg;
  logic       is_lost;
  logic       is_log_ctrl;
  logic       is_port_cfg;
  logic [1:0] summary_port;
  logic [3:0] summary_rule;
  logic [1:0] cfg_port;

  assign is_log       = command_addr_q[14];
  assign is_summary   = !command_addr_q[14] & (command_addr_q[9] | command_addr_q[8]);
  assign is_first     = is_summary & command_addr_q[6];
  assign is_sticky    = is_summary & !command_addr_q[6];
  assign is_low_block = !command_addr_q[14] & !command_addr_q[9] & !command_addr_q[8];
  assign is_log_reg   = is_low_block & command_addr_q[5] & !command_addr_q[4];
  assign is_lost      = is_low_block & command_addr_q[5] & command_addr_q[4];
  assign is_log_ctrl  = is_log_reg & command_addr_q[2];
  assign is_port_cfg  = is_low_block & !command_addr_q[5];
  assign summary_port = {command_addr_q[9], command_addr_q[7]};
  assign summary_rule = command_addr_q[5:2];
  assign cfg_port     = command_addr_q[3:2];

  // WRITES
  logic              write;
  logic [3:0]        cfg_enable_q;
  logic [3:0][15:0]  cfg_rule_mask_q;
  logic [3:0][15:0]  sticky_clear;

  assign write     = execute_q & command_write_q;
  assign log_clear = write & is_log_ctrl & command_wdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable_q    <= '1;
      cfg_rule_mask_q <= '0;
    end else if (write && is_port_cfg) begin
      cfg_enable_q[cfg_port]    <= command_wdata_q[0];
      cfg_rule_mask_q[cfg_port] <= command_wdata_q[31:16];
    end
  end

  always_comb begin
    sticky_clear = '0;
    if (write && is_sticky) begin
      sticky_clear[summary_port] = command_wdata_q[15:0];
    end
  end

  assign cfg_enable    = cfg_enable_q;
  assign cfg_rule_mask = cfg_rule_mask_q;

  // ERROR SUMMARY
  logic [3:0][15:0]      sticky;
  logic [3:0][15:0][8:0] first_conn;

  tcc_error_summary u_summary (
    .clk        (clk),
    .rst_n      (rst_n),
    .evt_valid  (evt_valid),
    .evt_code   (evt_code),
    .evt_conn   (evt_conn),
    .clear      (sticky_clear),
    .sticky     (sticky),
    .first_conn (first_conn)
  );

  // LOST CONTEXTS
  // ctx_lost is registered here like the events, then counted per port,
  // saturating at 65,535
  logic [3:0]       lost_q;
  logic [3:0][15:0] lost_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else begin
      lost_q <= ctx_lost;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_lost
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost_count_q[port] <= '0;
      end else if (lost_q[port] && lost_count_q[port] != 16'hFFFF) begin
        lost_count_q[port] <= lost_count_q[port] + 16'd1;
      end
    end
  end

  // LOG READ
  // The macro is read in the cycle after the request is taken, and never
  // while MBIST owns it; such a read ends with ERROR instead.
  logic log_read_q;

  assign log_read       = execute_q & !command_write_q & is_log & !bist_mode;
  assign log_read_entry = command_addr_q[13:6];
  assign log_read_word  = command_addr_q[5:2];

  always_ff @(posedge clk) begin
    log_read_q <= log_read;
  end

  // READ DATA
  logic [15:0]      sticky_word;
  logic [15:0][8:0] first_word;
  logic [31:0]      register_value;
  logic [31:0]      read_data_q;
  logic             read_error_q;

  assign sticky_word = sticky[summary_port];
  assign first_word  = first_conn[summary_port];

  always_comb begin
    register_value = '0;
    if (is_first) begin
      // The connection of a clear bit reads as zero
      if (sticky_word[summary_rule]) begin
        register_value[31]  = 1'b1;
        register_value[8:0] = first_word[summary_rule];
      end
    end else if (is_sticky) begin
      register_value[15:0] = sticky_word;
    end else if (is_port_cfg) begin
      register_value[31:16] = cfg_rule_mask_q[cfg_port];
      register_value[0]     = cfg_enable_q[cfg_port];
    end else if (is_lost) begin
      register_value[15:0] = lost_count_q[cfg_port];
    end else if (!is_log_ctrl) begin
      register_value[17]  = bist_mode;
      register_value[16]  = log_count[8];
      register_value[8:0] = log_count;
    end
  end

  // No reset, so that a core reset cannot change them while the slave still
  // samples them under an acknowledge it saw before the reset. A refusal sets
  // only the error flag.
  always_ff @(posedge clk) begin
    if (finish_q) begin
      read_data_q  <= is_log ? log_read_data : register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse) begin
      read_error_q <= 1'b1;
    end else if (finish_q) begin
      read_error_q <= is_log & !command_write_q & !log_read_q;
    end
  end

  // A transfer that waits across a core reset ends with ERROR, on the
  // refusal or on ready low, whichever the slave sees first.
  assign ack        = ack_q;
  assign ready      = armed_q;
  assign read_data  = read_data_q;
  assign read_error = read_error_q;

endmodule
