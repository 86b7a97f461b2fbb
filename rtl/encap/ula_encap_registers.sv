// Register port of the encapsulator. A request is captured in the cycle of
// cfg_req and decoded in the next one, once the reset walk has ended. Plain
// registers answer at once. A table command holds the tables for one cycle,
// and a command read takes the macro output into the staging registers in
// the cycle after. A counter read waits for the counter pipeline and keeps
// the high half of the word for a later high-word read.
module ula_encap_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         walk_done,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  output logic [31:0]  local_ip,
  output logic [7:0]   ttl,
  output logic [15:0]  static_sum,

  input  logic         drop_event,
  input  logic [1:0]   drop_reason,

  output logic         table_access,
  output logic         table_tunnel,
  output logic         table_write,
  output logic [8:0]   qos_bearer,
  output logic [7:0]   tunnel_row,
  output logic         tunnel_way,
  output logic [63:0]  qos_stage,
  output logic [127:0] tunnel_stage,
  input  logic [63:0]  qos_read_data,
  input  logic [127:0] tunnel_read_data,

  output logic         counter_read_request,
  output logic [8:0]   counter_read_bearer,
  input  logic         counter_read_valid,
  input  logic [63:0]  counter_read_value
);

  localparam logic [12:0] ADDR_LOCAL_IP = 13'h000;
  localparam logic [12:0] ADDR_TTL = 13'h001;
  localparam logic [12:0] ADDR_DROP_CONTROL = 13'h002;
  localparam logic [12:0] ADDR_DROP_LENGTH = 13'h003;
  localparam logic [12:0] ADDR_DROP_QFI = 13'h004;
  localparam logic [12:0] ADDR_DROP_TUNNEL = 13'h005;
  localparam logic [12:0] ADDR_QOS_LO = 13'h008;
  localparam logic [12:0] ADDR_QOS_HI = 13'h009;
  localparam logic [12:0] ADDR_QOS_CMD = 13'h00A;
  localparam logic [12:0] ADDR_TUN_W0 = 13'h010;
  localparam logic [12:0] ADDR_TUN_W1 = 13'h011;
  localparam logic [12:0] ADDR_TUN_W2 = 13'h012;
  localparam logic [12:0] ADDR_TUN_W3 = 13'h013;
  localparam logic [12:0] ADDR_TUN_CMD = 13'h014;

  localparam logic [7:0] TTL_RESET = 8'd64;

  // Constant IPv4 header words (0x4500, 0x4000, protocol 17) and the 43 of
  // the total length, which the data path adds as length + 43.
  localparam logic [15:0] HEADER_CONSTANT = 16'h853C;

  // Ones' complement add with end-around carry
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    COUNTER_READ
  } state_t;

  state_t      state;

  logic        request_capture;
  logic        request_clk;
  logic        request_write;
  logic [12:0] request_addr;
  logic [31:0] request_wdata;

  logic        decode_known;
  logic        decode_writable;
  logic [31:0] decode_value;
  logic        decode_error;
  logic        is_counter;
  logic        is_table_command;
  logic        is_counter_low_read;
  logic        decode_now;
  logic        write_now;

  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  logic        write_local_ip;
  logic        write_ttl;
  logic [31:0] next_local_ip;
  logic [7:0]  next_ttl;
  logic        local_ip_clk;

  logic        capture_qos;
  logic        capture_tunnel;
  logic [31:0] qos_low;
  logic [31:0] qos_high;
  logic        qos_low_clk;
  logic        qos_high_clk;
  logic [3:0]  tunnel_word_clk;
  logic [3:0]  tunnel_word_load;

  logic        drop_pending;
  logic [1:0]  drop_pending_reason;
  logic [31:0] drop_selected;
  logic [31:0] drop_increment;
  logic [3:0]  drop_count_clk;
  logic [3:0]  drop_count_load;

  logic        held_clk;
  logic [31:0] held_high;
  logic        counter_capture;

  // request capture
  assign request_capture = state == IDLE && cfg_req;

  ula_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_capture),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // decode
  always_comb begin
    decode_known = 1'b1;
    decode_writable = 1'b0;
    decode_value = 32'd0;
    case (request_addr)
      ADDR_LOCAL_IP: begin
        decode_writable = 1'b1;
        decode_value = local_ip;
      end
      ADDR_TTL: begin
        decode_writable = 1'b1;
        decode_value = {24'd0, ttl};
      end
      ADDR_DROP_CONTROL: decode_value = g_drop_count[0].count;
      ADDR_DROP_LENGTH: decode_value = g_drop_count[1].count;
      ADDR_DROP_QFI: decode_value = g_drop_count[2].count;
      ADDR_DROP_TUNNEL: decode_value = g_drop_count[3].count;
      ADDR_QOS_LO: begin
        decode_writable = 1'b1;
        decode_value = qos_low;
      end
      ADDR_QOS_HI: begin
        decode_writable = 1'b1;
        decode_value = qos_high;
      end
      ADDR_QOS_CMD: decode_writable = 1'b1;
      ADDR_TUN_W0: begin
        decode_writable = 1'b1;
        decode_value = g_tunnel_word[0].word;
      end
      ADDR_TUN_W1: begin
        decode_writable = 1'b1;
        decode_value = g_tunnel_word[1].word;
      end
      ADDR_TUN_W2: begin
        decode_writable = 1'b1;
        decode_value = g_tunnel_word[2].word;
      end
      ADDR_TUN_W3: begin
        decode_writable = 1'b1;
        decode_value = g_tunnel_word[3].word;
      end
      ADDR_TUN_CMD: decode_writable = 1'b1;
      default: begin
        decode_known = is_counter;
        decode_value = held_high;
      end
    endcase
  end

  assign is_counter = request_addr[12:10] == 3'b001;
  assign is_table_command = request_write && (request_addr == ADDR_QOS_CMD || request_addr == ADDR_TUN_CMD);
  assign is_counter_low_read = is_counter && !request_addr[0] && !request_write;
  assign decode_error = !decode_known || (request_write && !decode_writable);
  assign decode_now = state == DECODE && walk_done;
  assign write_now = decode_now && request_write && !decode_error;

  // access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      table_access <= 1'b0;
    end else begin
      table_access <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (walk_done) begin
            if (!decode_error && is_table_command) begin
              state <= TABLE_ACCESS;
              table_access <= 1'b1;
            end else if (!decode_error && is_counter_low_read) begin
              state <= COUNTER_READ;
            end else begin
              state <= IDLE;
            end
          end
        end
        TABLE_ACCESS: begin
          if (table_write) begin
            state <= IDLE;
          end else begin
            state <= TABLE_CAPTURE;
          end
        end
        TABLE_CAPTURE: begin
          state <= IDLE;
        end
        COUNTER_READ: begin
          if (counter_read_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // table command fields, held in the request register
  assign table_tunnel = request_addr == ADDR_TUN_CMD;
  assign table_write = !request_wdata[31];
  assign qos_bearer = request_wdata[8:0];
  assign tunnel_row = request_wdata[7:0];
  assign tunnel_way = request_wdata[8];

  assign counter_read_request = state == COUNTER_READ;
  assign counter_read_bearer = request_addr[9:1];

  // response
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    case (state)
      DECODE: begin
        respond = walk_done && (decode_error || !(is_table_command || is_counter_low_read));
        respond_error = decode_error;
        respond_data = request_write || decode_error ? 32'd0 : decode_value;
      end
      TABLE_ACCESS: begin
        respond = table_write;
      end
      TABLE_CAPTURE: begin
        respond = 1'b1;
      end
      COUNTER_READ: begin
        respond = counter_read_valid;
        respond_data = counter_read_value[31:0];
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= respond;
      cfg_err <= respond && respond_error;
      if (respond) begin
        cfg_rdata <= respond_data;
      end
    end
  end

  // LOCAL_IP, TTL and their share of the header sum, loaded together so that
  // a packet never sees one without the other
  assign write_local_ip = write_now && request_addr == ADDR_LOCAL_IP;
  assign write_ttl = write_now && request_addr == ADDR_TTL;
  assign next_local_ip = write_local_ip ? request_wdata : local_ip;
  assign next_ttl = write_ttl ? request_wdata[7:0] : ttl;

  ula_clock_gate u_local_ip_gate (
    .clk(clk),
    .enable(!reset_n || write_local_ip || write_ttl),
    .scan_en(scan_en),
    .gated_clk(local_ip_clk)
  );

  always_ff @(posedge local_ip_clk) begin
    if (!reset_n) begin
      local_ip <= '0;
      ttl <= TTL_RESET;
      static_sum <= ones_add(HEADER_CONSTANT, {TTL_RESET, 8'h00});
    end else begin
      local_ip <= next_local_ip;
      ttl <= next_ttl;
      static_sum <= ones_add(ones_add(HEADER_CONSTANT, {next_ttl, 8'h00}),
                             ones_add(next_local_ip[31:16], next_local_ip[15:0]));
    end
  end

  // staging registers
  assign capture_qos = state == TABLE_CAPTURE && !table_tunnel;
  assign capture_tunnel = state == TABLE_CAPTURE && table_tunnel;

  ula_clock_gate u_qos_low_gate (
    .clk(clk),
    .enable(!reset_n || capture_qos || (write_now && request_addr == ADDR_QOS_LO)),
    .scan_en(scan_en),
    .gated_clk(qos_low_clk)
  );

  always_ff @(posedge qos_low_clk) begin
    if (!reset_n) begin
      qos_low <= '0;
    end else begin
      qos_low <= capture_qos ? qos_read_data[31:0] : request_wdata;
    end
  end

  ula_clock_gate u_qos_high_gate (
    .clk(clk),
    .enable(!reset_n || capture_qos || (write_now && request_addr == ADDR_QOS_HI)),
    .scan_en(scan_en),
    .gated_clk(qos_high_clk)
  );

  always_ff @(posedge qos_high_clk) begin
    if (!reset_n) begin
      qos_high <= '0;
    end else begin
      qos_high <= capture_qos ? qos_read_data[63:32] : request_wdata;
    end
  end

  assign qos_stage = {qos_high, qos_low};

  for (genvar i = 0; i < 4; i++) begin : g_tunnel_word
    logic [31:0] word;

    assign tunnel_word_load[i] = !reset_n || capture_tunnel || (write_now && request_addr == ADDR_TUN_W0 + 13'(i));

    ula_clock_gate u_gate (
      .clk(clk),
      .enable(tunnel_word_load[i]),
      .scan_en(scan_en),
      .gated_clk(tunnel_word_clk[i])
    );

    always_ff @(posedge tunnel_word_clk[i]) begin
      if (!reset_n) begin
        word <= '0;
      end else begin
        word <= capture_tunnel ? tunnel_read_data[32 * i +: 32] : request_wdata;
      end
    end
  end

  assign tunnel_stage = {g_tunnel_word[3].word, g_tunnel_word[2].word, g_tunnel_word[1].word, g_tunnel_word[0].word};

  // drop counters, one shared increment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    drop_pending_reason <= drop_reason;
  end

  always_comb begin
    case (drop_pending_reason)
      2'd0: drop_selected = g_drop_count[0].count;
      2'd1: drop_selected = g_drop_count[1].count;
      2'd2: drop_selected = g_drop_count[2].count;
      default: drop_selected = g_drop_count[3].count;
    endcase
  end

  assign drop_increment = drop_selected + 32'd1;

  for (genvar i = 0; i < 4; i++) begin : g_drop_count
    logic [31:0] count;

    assign drop_count_load[i] = !reset_n || (drop_pending && drop_pending_reason == 2'(i));

    ula_clock_gate u_gate (
      .clk(clk),
      .enable(drop_count_load[i]),
      .scan_en(scan_en),
      .gated_clk(drop_count_clk[i])
    );

    always_ff @(posedge drop_count_clk[i]) begin
      if (!reset_n) begin
        count <= '0;
      end else begin
        count <= drop_increment;
      end
    end
  end

  // High half of the last counter read. It is kept through a reset.
  assign counter_capture = state == COUNTER_READ && counter_read_valid;

  ula_clock_gate u_held_gate (
    .clk(clk),
    .enable(counter_capture),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_high <= counter_read_value[63:32];
  end

endmodule
