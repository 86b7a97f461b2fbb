// Encapsulator partition. Each packet from the merge is looked up in the QoS
// and tunnel tables (E1, E2), gets its outer IPv4, UDP and GTP-U header (E3,
// E4) and is counted per bearer, or is dropped and counted by reason. The four
// stages move together on one advance signal, so an in-order packet leaves E4
// four edges after it enters. Markers pass in order without lookup or count.
module ula_encap (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [95:0]  in_desc,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [95:0]  out_desc,
  output logic [351:0] out_hdr,

  output logic         out_init_done,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  // Chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         reset_n;
  logic         walk_done;
  logic [7:0]   walk_row;
  logic         advance;

  logic [95:0]  e1_desc;
  logic         e1_pop;
  logic         e1_stall;
  logic         e1_qos_allowed;
  logic         e1_tunnel_hit;
  logic [31:0]  e1_teid;
  logic [31:0]  e1_remote_ip;
  logic [5:0]   e1_dscp;
  logic [15:0]  e1_source_port;

  logic [31:0]  local_ip;
  logic [7:0]   ttl;
  logic [15:0]  static_sum;

  logic         drop_event;
  logic [1:0]   drop_reason;

  logic         count_valid;
  logic [8:0]   count_bearer;
  logic [15:0]  count_octets;

  logic         table_access;
  logic         table_tunnel;
  logic         table_write;
  logic [8:0]   qos_bearer;
  logic [7:0]   tunnel_row;
  logic         tunnel_way;
  logic [63:0]  qos_stage;
  logic [127:0] tunnel_stage;
  logic [63:0]  qos_read_data;
  logic [127:0] tunnel_read_data;

  logic         counter_read_request;
  logic [8:0]   counter_read_bearer;
  logic         counter_read_valid;
  logic [63:0]  counter_read_value;

  // reset input register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Reset walk. Rows 0 to 255 of the tables and, twice over, rows 0 to 127
  // of the counter banks are cleared, one row a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_row <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'hFF) begin
        walk_done <= 1'b1;
      end
    end
  end

  assign out_init_done = walk_done;

  // The pipeline moves as a whole whenever E4 can take a packet.
  assign advance = !out_valid || out_ready;

  ula_encap_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .walk_row(walk_row),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .advance(advance),
    .e1_stall(e1_stall),
    .e1_desc(e1_desc),
    .e1_pop(e1_pop),
    .e1_qos_allowed(e1_qos_allowed),
    .e1_tunnel_hit(e1_tunnel_hit),
    .e1_teid(e1_teid),
    .e1_remote_ip(e1_remote_ip),
    .e1_dscp(e1_dscp),
    .e1_source_port(e1_source_port),
    .table_access(table_access),
    .table_tunnel(table_tunnel),
    .table_write(table_write),
    .qos_bearer(qos_bearer),
    .tunnel_row(tunnel_row),
    .tunnel_way(tunnel_way),
    .qos_stage(qos_stage),
    .tunnel_stage(tunnel_stage),
    .qos_read_data(qos_read_data),
    .tunnel_read_data(tunnel_read_data)
  );

  ula_encap_header u_header (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .e1_pop(e1_pop),
    .e1_desc(e1_desc),
    .e1_qos_allowed(e1_qos_allowed),
    .e1_tunnel_hit(e1_tunnel_hit),
    .e1_teid(e1_teid),
    .e1_remote_ip(e1_remote_ip),
    .e1_dscp(e1_dscp),
    .e1_source_port(e1_source_port),
    .local_ip(local_ip),
    .ttl(ttl),
    .static_sum(static_sum),
    .out_valid(out_valid),
    .out_desc(out_desc),
    .out_hdr(out_hdr),
    .drop_event(drop_event),
    .drop_reason(drop_reason),
    .count_valid(count_valid),
    .count_bearer(count_bearer),
    .count_octets(count_octets)
  );

  ula_encap_counters u_counters (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .walk_row(walk_row[6:0]),
    .count_valid(count_valid),
    .count_bearer(count_bearer),
    .count_octets(count_octets),
    .read_request(counter_read_request),
    .read_bearer(counter_read_bearer),
    .read_valid(counter_read_valid),
    .read_value(counter_read_value),
    .e1_stall(e1_stall)
  );

  ula_encap_registers u_registers (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .local_ip(local_ip),
    .ttl(ttl),
    .static_sum(static_sum),
    .drop_event(drop_event),
    .drop_reason(drop_reason),
    .table_access(table_access),
    .table_tunnel(table_tunnel),
    .table_write(table_write),
    .qos_bearer(qos_bearer),
    .tunnel_row(tunnel_row),
    .tunnel_way(tunnel_way),
    .qos_stage(qos_stage),
    .tunnel_stage(tunnel_stage),
    .qos_read_data(qos_read_data),
    .tunnel_read_data(tunnel_read_data),
    .counter_read_request(counter_read_request),
    .counter_read_bearer(counter_read_bearer),
    .counter_read_valid(counter_read_valid),
    .counter_read_value(counter_read_value)
  );

  assign scan_out = '0;

endmodule
