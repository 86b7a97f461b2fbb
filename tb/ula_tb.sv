// Self-checking testbench of ula_top, run with +test=NAME
module ula_tb;
  import ula_tb_pkg::*;
  import ula_tb_env_pkg::*;

  // clock
  real  period_ns;
  real  high_ns;
  real  low_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // design under test
  logic         rst_n;
  logic [3:0]   leg_valid;
  logic [3:0]   leg_ready;
  logic [95:0]  leg_desc [4];
  logic         egr_valid;
  logic         egr_ready;
  logic [95:0]  egr_desc;
  logic [351:0] egr_hdr;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic [23:0]  scan_out;

  ula_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .leg0_valid(leg_valid[0]),
    .leg0_ready(leg_ready[0]),
    .leg0_desc(leg_desc[0]),
    .leg1_valid(leg_valid[1]),
    .leg1_ready(leg_ready[1]),
    .leg1_desc(leg_desc[1]),
    .leg2_valid(leg_valid[2]),
    .leg2_ready(leg_ready[2]),
    .leg2_desc(leg_desc[2]),
    .leg3_valid(leg_valid[3]),
    .leg3_ready(leg_ready[3]),
    .leg3_desc(leg_desc[3]),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_desc(egr_desc),
    .egr_hdr(egr_hdr),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  ula_tb_env env;

  // bench cycle at the falling edge
  always @(negedge clk) begin
    env.leg_ready = leg_ready;
    env.egr_valid = egr_valid;
    env.egr_desc = egr_desc;
    env.egr_hdr = egr_hdr;
    env.cfg_ack = cfg_ack;
    env.cfg_err = cfg_err;
    env.cfg_rdata = cfg_rdata;
    env.cycle();
    rst_n = env.rst_n;
    leg_valid = env.leg_valid;
    for (int l = 0; l < 4; l++) begin
      leg_desc[l] = env.leg_desc[l];
    end
    egr_ready = env.egr_ready;
    cfg_req = env.cfg_req;
    cfg_write = env.cfg_write;
    cfg_addr = env.cfg_addr;
    cfg_wdata = env.cfg_wdata;
  end

  // ready sampled again late in the cycle, after the inputs changed
  always @(negedge clk) begin
    #(low_ns * 0.8);
    env.check_ready(leg_ready);
  end

  initial begin
    env = new();
    rst_n = env.rst_n;
    leg_valid = 4'd0;
    for (int l = 0; l < 4; l++) begin
      leg_desc[l] = 96'd0;
    end
    egr_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;
    env.run();
  end

endmodule
