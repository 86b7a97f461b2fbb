// Rajang-ULA top. Four leg receivers feed the distributor, which steers each
// descriptor to the slice of its bearer. The merge collects the four slice
// outputs for the encapsulator, and the egress stage drives the egress port.
// The register hub serves the register port, and the reset pipeline holds the
// legs and the register port shut until every partition has ended its walk.
module ula_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         leg0_valid,
  output logic         leg0_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  leg0_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         leg1_valid,
  output logic         leg1_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  leg1_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         leg2_valid,
  output logic         leg2_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  leg2_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         leg3_valid,
  output logic         leg3_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  leg3_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [95:0]  egr_desc,
  output logic [351:0] egr_hdr,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // reset pipeline
  logic       partition_rst_n;
  logic       walk_done;
  logic [3:0] slice_init_done;
  logic       encap_init_done;

  ula_reset_pipeline u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .init_done({encap_init_done, slice_init_done}),
    .partition_rst_n(partition_rst_n),
    .walk_done(walk_done)
  );

  // leg inputs
  logic [3:0]       leg_valid;
  logic [3:0]       leg_ready;
  logic [3:0][90:0] leg_desc;
  logic [3:0]       head_valid;
  logic [3:0]       head_ready;
  logic [3:0][90:0] head_desc;
  logic [3:0]       leg_accepted;
  logic [3:0]       head_mark;
  logic [3:0][3:0]  leg_held;
  logic [3:0][3:0]  leg_marked;
  logic [3:0]       slice_mark_request;
  logic [3:0][6:0]  slice_mark_bearer;

  // Bits 95:91 of a leg descriptor are reserved and are dropped here.
  assign leg_valid = {leg3_valid, leg2_valid, leg1_valid, leg0_valid};
  assign leg_desc[0] = leg0_desc[90:0];
  assign leg_desc[1] = leg1_desc[90:0];
  assign leg_desc[2] = leg2_desc[90:0];
  assign leg_desc[3] = leg3_desc[90:0];
  assign leg0_ready = leg_ready[0];
  assign leg1_ready = leg_ready[1];
  assign leg2_ready = leg_ready[2];
  assign leg3_ready = leg_ready[3];

  for (genvar l = 0; l < 4; l++) begin : g_leg
    ula_leg_input u_leg (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .open_in(walk_done),
      .leg_valid(leg_valid[l]),
      .leg_ready(leg_ready[l]),
      .leg_desc(leg_desc[l]),
      .head_valid(head_valid[l]),
      .head_ready(head_ready[l]),
      .head_desc(head_desc[l]),
      .accepted(leg_accepted[l]),
      .mark_request(slice_mark_request),
      .mark_bearer(slice_mark_bearer),
      .head_mark(head_mark[l]),
      .held(leg_held[l]),
      .marked(leg_marked[l])
    );
  end

  // distributor
  logic [3:0]       slice_in_valid;
  logic [3:0]       slice_in_ready;
  logic [3:0][90:0] slice_in_desc;
  logic [3:0]       slice_in_mark;

  ula_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .leg_valid(head_valid),
    .leg_ready(head_ready),
    .leg_desc(head_desc),
    .leg_mark(head_mark),
    .slice_valid(slice_in_valid),
    .slice_ready(slice_in_ready),
    .slice_desc(slice_in_desc),
    .mark_request(slice_mark_request),
    .mark_bearer(slice_mark_bearer),
    .slice_mark(slice_in_mark)
  );

  // Packets still in the top, by slice: any packet, and marked ones. A
  // slice holds back its pending expiry on these flags.
  logic [3:0] held_upstream;
  logic [3:0] marked_upstream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_upstream <= 4'b0000;
      marked_upstream <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        held_upstream[s] <= slice_in_valid[s] || leg_held[0][s] || leg_held[1][s]
                         || leg_held[2][s] || leg_held[3][s];
        marked_upstream[s] <= slice_in_mark[s] || leg_marked[0][s] || leg_marked[1][s]
                           || leg_marked[2][s] || leg_marked[3][s];
      end
    end
  end

  // register hub
  logic [4:0]       part_cfg_req;
  logic             part_cfg_write;
  logic [12:0]      part_cfg_addr;
  logic [31:0]      part_cfg_wdata;
  logic [4:0]       part_cfg_ack;
  logic [4:0]       part_cfg_err;
  logic [4:0][31:0] part_cfg_rdata;
  logic             egress_sent;
  logic             marker_seen;

  ula_register_hub u_register_hub (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .walk_done(walk_done),
    .leg_accepted(leg_accepted),
    .egress_sent(egress_sent),
    .marker_seen(marker_seen),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .part_req(part_cfg_req),
    .part_write(part_cfg_write),
    .part_addr(part_cfg_addr),
    .part_wdata(part_cfg_wdata),
    .part_ack(part_cfg_ack),
    .part_err(part_cfg_err),
    .part_rdata(part_cfg_rdata)
  );

  // slices
  logic [3:0]       slice_out_valid;
  logic [3:0]       slice_out_ready;
  logic [3:0][95:0] slice_out_desc;
  logic [3:0][91:0] merge_in_desc;

  ula_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .in_valid(slice_in_valid[0]),
    .in_ready(slice_in_ready[0]),
    .in_desc({4'b0000, slice_in_mark[0], slice_in_desc[0]}),
    .mark(slice_mark_request[0]),
    .mark_bearer(slice_mark_bearer[0]),
    .held_upstream(held_upstream[0]),
    .marked_upstream(marked_upstream[0]),
    .out_valid(slice_out_valid[0]),
    .out_ready(slice_out_ready[0]),
    .out_desc(slice_out_desc[0]),
    .out_init_done(slice_init_done[0]),
    .cfg_req(part_cfg_req[0]),
    .cfg_write(part_cfg_write),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[0]),
    .cfg_err(part_cfg_err[0]),
    .cfg_rdata(part_cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ula_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .in_valid(slice_in_valid[1]),
    .in_ready(slice_in_ready[1]),
    .in_desc({4'b0000, slice_in_mark[1], slice_in_desc[1]}),
    .mark(slice_mark_request[1]),
    .mark_bearer(slice_mark_bearer[1]),
    .held_upstream(held_upstream[1]),
    .marked_upstream(marked_upstream[1]),
    .out_valid(slice_out_valid[1]),
    .out_ready(slice_out_ready[1]),
    .out_desc(slice_out_desc[1]),
    .out_init_done(slice_init_done[1]),
    .cfg_req(part_cfg_req[1]),
    .cfg_write(part_cfg_write),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[1]),
    .cfg_err(part_cfg_err[1]),
    .cfg_rdata(part_cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ula_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .in_valid(slice_in_valid[2]),
    .in_ready(slice_in_ready[2]),
    .in_desc({4'b0000, slice_in_mark[2], slice_in_desc[2]}),
    .mark(slice_mark_request[2]),
    .mark_bearer(slice_mark_bearer[2]),
    .held_upstream(held_upstream[2]),
    .marked_upstream(marked_upstream[2]),
    .out_valid(slice_out_valid[2]),
    .out_ready(slice_out_ready[2]),
    .out_desc(slice_out_desc[2]),
    .out_init_done(slice_init_done[2]),
    .cfg_req(part_cfg_req[2]),
    .cfg_write(part_cfg_write),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[2]),
    .cfg_err(part_cfg_err[2]),
    .cfg_rdata(part_cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  ula_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .in_valid(slice_in_valid[3]),
    .in_ready(slice_in_ready[3]),
    .in_desc({4'b0000, slice_in_mark[3], slice_in_desc[3]}),
    .mark(slice_mark_request[3]),
    .mark_bearer(slice_mark_bearer[3]),
    .held_upstream(held_upstream[3]),
    .marked_upstream(marked_upstream[3]),
    .out_valid(slice_out_valid[3]),
    .out_ready(slice_out_ready[3]),
    .out_desc(slice_out_desc[3]),
    .out_init_done(slice_init_done[3]),
    .cfg_req(part_cfg_req[3]),
    .cfg_write(part_cfg_write),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[3]),
    .cfg_err(part_cfg_err[3]),
    .cfg_rdata(part_cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // merge
  logic        encap_in_valid;
  logic        encap_in_ready;
  logic [91:0] encap_in_desc;

  // Bits 95:92 are zero on the slice links, and bit 91 is the marker flag.
  for (genvar s = 0; s < 4; s++) begin : g_merge_in
    assign merge_in_desc[s] = slice_out_desc[s][91:0];
  end

  ula_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_out_valid),
    .slice_ready(slice_out_ready),
    .slice_desc(merge_in_desc),
    .out_valid(encap_in_valid),
    .out_ready(encap_in_ready),
    .out_desc(encap_in_desc)
  );

  // encapsulator
  logic         encap_out_valid;
  logic         encap_out_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0]  encap_out_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [351:0] encap_out_hdr;

  ula_encap u_encap (
    .clk(clk),
    .rst_n(partition_rst_n),
    .in_valid(encap_in_valid),
    .in_ready(encap_in_ready),
    .in_desc({4'b0000, encap_in_desc}),
    .out_valid(encap_out_valid),
    .out_ready(encap_out_ready),
    .out_desc(encap_out_desc),
    .out_hdr(encap_out_hdr),
    .out_init_done(encap_init_done),
    .cfg_req(part_cfg_req[4]),
    .cfg_write(part_cfg_write),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[4]),
    .cfg_err(part_cfg_err[4]),
    .cfg_rdata(part_cfg_rdata[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  // egress
  ula_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .encap_valid(encap_out_valid),
    .encap_ready(encap_out_ready),
    .encap_desc(encap_out_desc[91:0]),
    .encap_hdr(encap_out_hdr),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_desc(egr_desc),
    .egr_hdr(egr_hdr),
    .marker_seen(marker_seen),
    .sent(egress_sent)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[3:0] = 4'b0000;

endmodule
