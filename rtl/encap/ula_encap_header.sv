// E2 to E4 of the encapsulator. E2 holds the packet with its table results.
// E3 makes the drop checks in their specified order, strips the SDAP byte and
// forms the header fields. The IPv4 header sum is built from ones' complement
// adds spread over E2 to E4, where the checksum enters the output register.
// Markers keep their descriptor and skip the checks.
module ula_encap_header (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         e1_pop,
  // Reserved bits 95:92 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  e1_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         e1_qos_allowed,
  input  logic         e1_tunnel_hit,
  input  logic [31:0]  e1_teid,
  input  logic [31:0]  e1_remote_ip,
  input  logic [5:0]   e1_dscp,
  input  logic [15:0]  e1_source_port,

  input  logic [31:0]  local_ip,
  input  logic [7:0]   ttl,
  input  logic [15:0]  static_sum,

  output logic         out_valid,
  output logic [95:0]  out_desc,
  output logic [351:0] out_hdr,

  output logic         drop_event,
  output logic [1:0]   drop_reason,
  output logic         count_valid,
  output logic [8:0]   count_bearer,
  output logic [15:0]  count_octets
);

  import ula_pkg::*;

  localparam logic [15:0] LENGTH_MIN = 16'd2;
  localparam logic [15:0] LENGTH_MAX = 16'd65492;

  // Ones' complement add. The end-around carry gives the same result as
  // folding the binary sum of all header words at the end.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  logic [15:0] e1_length;

  logic        e2_clk;
  logic        e2_valid;
  logic [39:0] e2_handle;
  logic [15:0] e2_length;
  logic [7:0]  e2_sdap;
  logic [17:0] e2_sn;
  logic [8:0]  e2_bearer;
  logic        e2_marker;
  logic        e2_length_bad;
  logic        e2_qos_allowed;
  logic        e2_tunnel_hit;
  logic [31:0] e2_teid;
  logic [31:0] e2_remote_ip;
  logic [5:0]  e2_dscp;
  logic [15:0] e2_source_port;
  logic [31:0] e2_local_ip;
  logic [7:0]  e2_ttl;
  logic [15:0] e2_header_sum;

  logic        e2_control;
  logic        e2_drop;
  logic        e2_move;
  logic        e2_forward;
  logic [15:0] e2_payload;

  logic        e3_clk;
  logic        e3_valid;
  logic        e3_marker;
  logic [39:0] e3_handle;
  logic [15:0] e3_length;
  logic [7:0]  e3_sdap;
  logic [17:0] e3_sn;
  logic [8:0]  e3_bearer;
  logic [5:0]  e3_dscp;
  logic [31:0] e3_remote_ip;
  logic [15:0] e3_source_port;
  logic [31:0] e3_teid;
  logic [31:0] e3_local_ip;
  logic [7:0]  e3_ttl;
  logic [15:0] e3_table_sum;
  logic [15:0] e3_packet_sum;

  logic        e3_move;

  logic        e4_clk;
  logic        out_marker;
  logic [39:0] out_handle;
  logic [15:0] out_length;
  logic [7:0]  out_sdap;
  logic [17:0] out_sn;
  logic [8:0]  out_bearer;
  logic [5:0]  hdr_dscp;
  logic [15:0] hdr_total_length;
  logic [7:0]  hdr_ttl;
  logic [15:0] hdr_checksum;
  logic [31:0] hdr_local_ip;
  logic [31:0] hdr_remote_ip;
  logic [15:0] hdr_source_port;
  logic [15:0] hdr_udp_length;
  logic [15:0] hdr_gtp_length;
  logic [31:0] hdr_teid;

  // E2
  assign e1_length = e1_desc[LENGTH_LSB +: LENGTH_W];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e2_valid <= 1'b0;
    end else if (advance) begin
      e2_valid <= e1_pop;
    end
  end

  ula_clock_gate u_e2_gate (
    .clk(clk),
    .enable(e1_pop),
    .scan_en(scan_en),
    .gated_clk(e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_handle <= e1_desc[HANDLE_LSB +: HANDLE_W];
    e2_length <= e1_length;
    e2_sdap <= e1_desc[SDAP_LSB +: SDAP_W];
    e2_sn <= e1_desc[SN_LSB +: SN_W];
    e2_bearer <= e1_desc[BEARER_LSB +: BEARER_W];
    e2_marker <= e1_desc[MARK_BIT];
    e2_length_bad <= e1_length < LENGTH_MIN || e1_length > LENGTH_MAX;
    e2_qos_allowed <= e1_qos_allowed;
    e2_tunnel_hit <= e1_tunnel_hit;
    e2_teid <= e1_teid;
    e2_remote_ip <= e1_remote_ip;
    e2_dscp <= e1_dscp;
    e2_source_port <= e1_source_port;
    e2_local_ip <= local_ip;
    e2_ttl <= ttl;
    // static_sum covers the constant words, TTL, LOCAL_IP and the 43 of
    // the total length, which enters as length + 43
    e2_header_sum <= ones_add(static_sum, e1_length);
  end

  // drop checks in order
  assign e2_control = !e2_sdap[7];
  assign e2_drop = !e2_marker && (e2_control || e2_length_bad || !e2_qos_allowed || !e2_tunnel_hit);
  assign e2_move = advance && e2_valid;
  assign e2_forward = !e2_marker && !e2_drop;

  always_comb begin
    if (e2_control) begin
      drop_reason = 2'd0;
    end else if (e2_length_bad) begin
      drop_reason = 2'd1;
    end else if (!e2_qos_allowed) begin
      drop_reason = 2'd2;
    end else begin
      drop_reason = 2'd3;
    end
  end

  assign drop_event = e2_move && e2_drop;

  // per-bearer count request
  assign e2_payload = e2_length - 16'd1;
  assign count_valid = e2_move && e2_forward;
  assign count_bearer = e2_bearer;
  assign count_octets = e2_payload;

  // E3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e3_valid <= 1'b0;
    end else if (advance) begin
      e3_valid <= e2_valid && !e2_drop;
    end
  end

  ula_clock_gate u_e3_gate (
    .clk(clk),
    .enable(e2_move && !e2_drop),
    .scan_en(scan_en),
    .gated_clk(e3_clk)
  );

  // header fields and partial sums
  always_ff @(posedge e3_clk) begin
    e3_marker <= e2_marker;
    e3_handle <= e2_marker ? e2_handle : e2_handle + 40'd1;
    e3_length <= e2_marker ? e2_length : e2_payload;
    e3_sdap <= e2_sdap;
    e3_sn <= e2_sn;
    e3_bearer <= e2_bearer;
    e3_dscp <= e2_dscp;
    e3_remote_ip <= e2_remote_ip;
    e3_source_port <= e2_source_port;
    e3_teid <= e2_teid;
    e3_local_ip <= e2_local_ip;
    e3_ttl <= e2_ttl;
    e3_table_sum <= ones_add(e2_remote_ip[31:16], e2_remote_ip[15:0]);
    e3_packet_sum <= ones_add(e2_header_sum, {8'd0, e2_dscp, 2'b00});
  end

  // E4, output register
  assign e3_move = advance && e3_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= e3_valid;
    end
  end

  ula_clock_gate u_e4_gate (
    .clk(clk),
    .enable(e3_move),
    .scan_en(scan_en),
    .gated_clk(e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    out_marker <= e3_marker;
    out_handle <= e3_handle;
    out_length <= e3_length;
    out_sdap <= e3_sdap;
    out_sn <= e3_sn;
    out_bearer <= e3_bearer;
    hdr_dscp <= e3_dscp;
    hdr_total_length <= e3_length + 16'd44;
    hdr_ttl <= e3_ttl;
    hdr_checksum <= ~ones_add(e3_table_sum, e3_packet_sum);
    hdr_local_ip <= e3_local_ip;
    hdr_remote_ip <= e3_remote_ip;
    hdr_source_port <= e3_source_port;
    hdr_udp_length <= e3_length + 16'd24;
    hdr_gtp_length <= e3_length + 16'd8;
    hdr_teid <= e3_teid;
  end

  assign out_desc = {4'b0000, out_marker, out_bearer, out_sn, out_sdap, out_length, out_handle};

  // IPv4, UDP, GTP-U and PDU session container, octet 0 first
  assign out_hdr = {
    8'h45, hdr_dscp, 2'b00, hdr_total_length, 16'h0000, 16'h4000,
    hdr_ttl, 8'd17, hdr_checksum, hdr_local_ip, hdr_remote_ip,
    hdr_source_port, 16'd2152, hdr_udp_length, 16'h0000,
    8'h34, 8'hFF, hdr_gtp_length, hdr_teid, 16'h0000, 8'h00, 8'h85,
    8'h01, 8'h10, 2'b00, out_sdap[5:0], 8'h00
  };

endmodule
