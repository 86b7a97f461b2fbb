// Slice registers, drop counters and reorder timer. A register access is
// taken from the input flops one cycle after cfg_req and answered in the
// cycle after that. A COMMAND write is passed to the pipeline as an
// operation and answered when S3 has applied it.
module ula_slice_regs
  import ula_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  output logic        command_valid,
  output op_kind_t    command_kind,
  output logic [6:0]  command_bearer,
  input  logic        command_take,
  input  logic        command_done,
  input  logic        command_error,

  output logic [17:0] setup_sn,

  input  logic        count_stale,
  input  logic        count_duplicate,
  input  logic        count_overflow,
  input  logic        count_inactive,
  input  logic        count_expiry,

  output logic [15:0] tick,
  output logic [15:0] start_deadline
);

  localparam logic [12:0] ADDR_T_REORDER = 13'h000;
  localparam logic [12:0] ADDR_PRESCALE  = 13'h001;
  localparam logic [12:0] ADDR_SETUP_SN  = 13'h002;
  localparam logic [12:0] ADDR_COMMAND   = 13'h003;
  localparam logic [12:0] ADDR_STALE     = 13'h008;
  localparam logic [12:0] ADDR_DUPLICATE = 13'h009;
  localparam logic [12:0] ADDR_OVERFLOW  = 13'h00A;
  localparam logic [12:0] ADDR_INACTIVE  = 13'h00B;
  localparam logic [12:0] ADDR_EXPIRY    = 13'h00C;

  // request flops
  logic        request;
  logic        request_write;
  logic [12:0] request_addr;
  logic [31:0] request_data;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  ula_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_req),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // settings
  logic [14:0] t_reorder;
  logic [15:0] prescale;
  logic        write_t_reorder;
  logic        write_prescale;
  logic        write_setup_sn;
  logic        write_command;
  logic        command_bits_ok;

  assign write_t_reorder = request && request_write && request_addr == ADDR_T_REORDER;
  assign write_prescale = request && request_write && request_addr == ADDR_PRESCALE;
  assign write_setup_sn = request && request_write && request_addr == ADDR_SETUP_SN;
  assign write_command = request && request_write && request_addr == ADDR_COMMAND;
  assign command_bits_ok = request_data[8] ^ request_data[9];

  // unused write data bits
  logic unused;

  assign unused = ^request_data[31:18];

  always_ff @(posedge clk) begin
    if (rst) begin
      t_reorder <= 15'h0100;
      prescale <= 16'h0000;
      setup_sn <= 18'd0;
    end else begin
      if (write_t_reorder) begin
        t_reorder <= request_data[14:0];
      end
      if (write_prescale) begin
        prescale <= request_data[15:0];
      end
      if (write_setup_sn) begin
        setup_sn <= request_data[17:0];
      end
    end
  end

  // command
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (write_command && command_bits_ok) begin
      command_valid <= 1'b1;
    end else if (command_take) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_command) begin
      if (request_data[9]) begin
        command_kind <= OP_TEARDOWN;
      end else begin
        command_kind <= OP_SETUP;
      end
      command_bearer <= request_data[6:0];
    end
  end

  // counters
  logic [31:0] stale;
  logic [31:0] duplicate;
  logic [31:0] overflow;
  logic [31:0] inactive;
  logic [31:0] expiry;
  logic [4:0]  count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 5'd0;
      stale <= 32'd0;
      duplicate <= 32'd0;
      overflow <= 32'd0;
      inactive <= 32'd0;
      expiry <= 32'd0;
    end else begin
      count_q <= {count_expiry, count_inactive, count_overflow, count_duplicate, count_stale};
      stale <= stale + {31'd0, count_q[0]};
      duplicate <= duplicate + {31'd0, count_q[1]};
      overflow <= overflow + {31'd0, count_q[2]};
      inactive <= inactive + {31'd0, count_q[3]};
      expiry <= expiry + {31'd0, count_q[4]};
    end
  end

  // answer
  logic        read_error;
  logic [31:0] read_data;

  always_comb begin
    read_error = 1'b0;
    read_data = 32'd0;
    case (request_addr)
      ADDR_T_REORDER: read_data = {17'd0, t_reorder};
      ADDR_PRESCALE:  read_data = {16'd0, prescale};
      ADDR_SETUP_SN:  read_data = {14'd0, setup_sn};
      ADDR_COMMAND:   read_data = 32'd0;
      ADDR_STALE:     read_data = stale;
      ADDR_DUPLICATE: read_data = duplicate;
      ADDR_OVERFLOW:  read_data = overflow;
      ADDR_INACTIVE:  read_data = inactive;
      ADDR_EXPIRY:    read_data = expiry;
      default:        read_error = 1'b1;
    endcase
  end

  logic write_error;

  assign write_error = request_addr != ADDR_T_REORDER
                    && request_addr != ADDR_PRESCALE
                    && request_addr != ADDR_SETUP_SN
                    && !(request_addr == ADDR_COMMAND && command_bits_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
      if (request && !request_write) begin
        cfg_ack <= 1'b1;
        cfg_err <= read_error;
        cfg_rdata <= read_error ? 32'd0 : read_data;
      end else if (request && !(write_command && command_bits_ok)) begin
        cfg_ack <= 1'b1;
        cfg_err <= write_error;
      end else if (command_done) begin
        cfg_ack <= 1'b1;
        cfg_err <= command_error;
      end
    end
  end

  // Timer. The prescaler counts down to the next tick and restarts when
  // PRESCALE is written, so a new period applies at once. The tick flop is
  // set in the cycles in which the count is zero.
  logic [15:0] prescale_count;
  logic [15:0] t_effective;
  logic        tick_now;
  logic [15:0] deadline_same;
  logic [15:0] deadline_after;

  assign t_effective = t_reorder == 15'd0 ? 16'd1 : {1'b0, t_reorder};
  assign deadline_same = tick + t_effective;
  assign deadline_after = tick + t_effective + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_count <= 16'd0;
      tick_now <= 1'b1;
      tick <= 16'd0;
      start_deadline <= 16'h0100;
    end else begin
      if (write_prescale) begin
        prescale_count <= request_data[15:0];
        tick_now <= request_data[15:0] == 16'd0;
      end else if (tick_now) begin
        prescale_count <= prescale;
        tick_now <= prescale == 16'd0;
      end else begin
        prescale_count <= prescale_count - 16'd1;
        tick_now <= prescale_count == 16'd1;
      end
      tick <= tick + {15'd0, tick_now};
      start_deadline <= tick_now ? deadline_after : deadline_same;
    end
  end

endmodule
