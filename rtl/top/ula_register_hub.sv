// Register hub: takes one access at a time from the register port, answers
// the top's own registers and forwards every other unit's access over the
// registered partition link. A slice COMMAND write that tears a bearer down
// is acknowledged only after the slice has accepted it and the egress stage
// has reported its marker, in either order.
module ula_register_hub (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            walk_done,
  input  logic [3:0]      leg_accepted,
  input  logic            egress_sent,
  input  logic            marker_seen,
  input  logic            cfg_req,
  input  logic            cfg_write,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic            cfg_err,
  output logic [31:0]     cfg_rdata,
  output logic [4:0]      part_req,
  output logic            part_write,
  output logic [12:0]     part_addr,
  output logic [31:0]     part_wdata,
  input  logic [4:0]      part_ack,
  input  logic [4:0]      part_err,
  input  logic [4:0][31:0] part_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h554C_4101;
  localparam logic [12:0] SLICE_COMMAND = 13'h003;

  logic        open;
  logic        decode;
  logic        waiting;
  logic        marker_wait;
  logic        marker_latched;
  logic        start;
  logic        request_clk;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  // access start
  assign start = cfg_req && !open && !cfg_ack && walk_done;

  ula_clock_gate u_request_gate (
    .clk(clk),
    .enable(start || !rst_n),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  // The held request drives the partitions' cfg pins directly, so it is
  // reset to keep those pins known before the first access.
  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= 16'h0000;
      wdata_q <= 32'h0000_0000;
    end else begin
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // unit decode
  logic [2:0]  unit;
  logic [12:0] local_addr;
  logic        top_unit;
  logic        partition_unit;
  logic [4:0]  partition_select;
  logic        teardown;

  assign unit = addr_q[15:13];
  assign local_addr = addr_q[12:0];
  assign top_unit = unit == 3'd0;
  assign partition_unit = (unit >= 3'd1) && (unit <= 3'd5);

  always_comb begin
    partition_select = 5'b00000;
    if (partition_unit) begin
      partition_select[unit - 3'd1] = 1'b1;
    end
  end

  assign teardown = write_q && (unit >= 3'd1) && (unit <= 3'd4) && (local_addr == SLICE_COMMAND) && wdata_q[9];

  // top registers
  logic [31:0]      scratch;
  logic [3:0][31:0] leg_packets;
  logic [31:0]      egress_packets;
  logic             is_id;
  logic             is_status;
  logic             is_scratch;
  logic             is_leg;
  logic             is_egress;
  logic             top_mapped;
  logic [31:0]      top_rdata;
  logic             top_err;
  logic             scratch_write;
  logic             scratch_clk;

  assign is_id = local_addr == 13'h000;
  assign is_status = local_addr == 13'h001;
  assign is_scratch = local_addr == 13'h002;
  assign is_leg = local_addr[12:2] == 11'h002;
  assign is_egress = local_addr == 13'h00C;
  assign top_mapped = is_id || is_status || is_scratch || is_leg || is_egress;

  always_comb begin
    top_rdata = 32'h0000_0000;
    if (top_unit && !write_q) begin
      if (is_id) begin
        top_rdata = ID_VALUE;
      end
      if (is_status) begin
        top_rdata = {31'b0, walk_done};
      end
      if (is_scratch) begin
        top_rdata = scratch;
      end
      if (is_leg) begin
        top_rdata = leg_packets[local_addr[1:0]];
      end
      if (is_egress) begin
        top_rdata = egress_packets;
      end
    end
  end

  // Units 6 and 7 answer here with an error, like an unmapped top address.
  assign top_err = !top_unit || !top_mapped || (write_q && !is_scratch);
  assign scratch_write = decode && top_unit && write_q && is_scratch;

  ula_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(scratch_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'h0000_0000;
    end else begin
      scratch <= wdata_q;
    end
  end

  // packet counters
  for (genvar l = 0; l < 4; l++) begin : g_leg_count
    logic        count_clk;
    logic [31:0] count;

    ula_clock_gate u_gate (
      .clk(clk),
      .enable(leg_accepted[l] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= 32'h0000_0000;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign leg_packets[l] = count;
  end

  logic egress_clk;

  ula_clock_gate u_egress_gate (
    .clk(clk),
    .enable(egress_sent || !rst_n),
    .scan_en(scan_en),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (!rst_n) begin
      egress_packets <= 32'h0000_0000;
    end else begin
      egress_packets <= egress_packets + 32'd1;
    end
  end

  // partition answer
  logic        partition_done;
  logic        partition_error;
  logic [31:0] partition_rdata;

  always_comb begin
    partition_rdata = 32'h0000_0000;
    for (int u = 0; u < 5; u++) begin
      partition_rdata = partition_rdata | (partition_select[u] ? part_rdata[u] : 32'h0000_0000);
    end
  end

  assign partition_done = waiting && ((part_ack & partition_select) != 5'b00000);
  assign partition_error = (part_err & partition_select) != 5'b00000;

  // top answer
  logic        marker_in;
  logic        respond_top;
  logic        respond_partition;
  logic        to_marker;
  logic        respond_marker;
  logic        respond;
  logic        respond_err;
  logic [31:0] respond_rdata;
  logic        rdata_clk;

  assign marker_in = marker_latched || marker_seen;
  assign respond_top = decode && !partition_unit;
  assign respond_partition = partition_done && !(teardown && !partition_error);
  assign to_marker = partition_done && teardown && !partition_error;
  assign respond_marker = (marker_wait || to_marker) && marker_in;
  assign respond = respond_top || respond_partition || respond_marker;

  always_comb begin
    respond_err = 1'b0;
    respond_rdata = 32'h0000_0000;
    if (respond_top) begin
      respond_err = top_err;
      respond_rdata = top_rdata;
    end
    if (respond_partition) begin
      respond_err = partition_error;
      respond_rdata = partition_rdata;
    end
  end

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      decode <= 1'b0;
      waiting <= 1'b0;
      marker_wait <= 1'b0;
      marker_latched <= 1'b0;
      part_req <= 5'b00000;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      if (start) begin
        open <= 1'b1;
      end else if (respond) begin
        open <= 1'b0;
      end
      decode <= start;
      if (decode && partition_unit) begin
        waiting <= 1'b1;
      end else if (partition_done) begin
        waiting <= 1'b0;
      end
      if (to_marker && !marker_in) begin
        marker_wait <= 1'b1;
      end else if (respond_marker) begin
        marker_wait <= 1'b0;
      end
      if (start) begin
        marker_latched <= 1'b0;
      end else if (open && marker_seen) begin
        marker_latched <= 1'b1;
      end
      part_req <= decode ? partition_select : 5'b00000;
      cfg_ack <= respond;
      cfg_err <= respond && respond_err;
    end
  end

  ula_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(respond || !rst_n),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'h0000_0000;
    end else begin
      cfg_rdata <= respond_rdata;
    end
  end

  // partition link
  assign part_write = write_q;
  assign part_addr = local_addr;
  assign part_wdata = wdata_q;

endmodule
