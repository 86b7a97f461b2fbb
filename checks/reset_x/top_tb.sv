// Four-state reset check of ula_top
`timescale 1ns/1ps

module reset_x_top_tb;

  localparam int ResetCycles = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   leg_valid = '0;
  logic [95:0]  leg_desc = '0;
  logic         egr_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  wire  [3:0]   leg_ready;
  wire          egr_valid;
  wire  [95:0]  egr_desc;
  wire  [351:0] egr_hdr;
  wire          cfg_ack;
  wire          cfg_err;
  wire  [31:0]  cfg_rdata;
  wire  [23:0]  scan_out;

  always #0.556 clk = ~clk;

  ula_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .leg0_valid(leg_valid[0]),
    .leg0_ready(leg_ready[0]),
    .leg0_desc(leg_desc),
    .leg1_valid(leg_valid[1]),
    .leg1_ready(leg_ready[1]),
    .leg1_desc(leg_desc),
    .leg2_valid(leg_valid[2]),
    .leg2_ready(leg_ready[2]),
    .leg2_desc(leg_desc),
    .leg3_valid(leg_valid[3]),
    .leg3_ready(leg_ready[3]),
    .leg3_desc(leg_desc),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  wire [6:0] control = {leg_ready, egr_valid, cfg_ack, cfg_err};
  string names [7] = '{"leg3_ready", "leg2_ready", "leg1_ready", "leg0_ready", "egr_valid", "cfg_ack", "cfg_err"};

  int cycles = 400;
  int cycle = 0;
  int legs_open = -1;
  logic checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled mid-cycle, where every flop output has settled
  always @(negedge clk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (control[6 - bit_index] !== 1'b0 && control[6 - bit_index] !== 1'b1) begin
          $display("reset_x: FAIL %s is %b at %t, cycle %0d after reset", names[bit_index], control[6 - bit_index], $realtime, cycle - ResetCycles);
          $finish;
        end
      end
      if (legs_open < 0 && leg_ready === 4'b1111) begin
        legs_open = cycle - ResetCycles;
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    repeat (ResetCycles) @(posedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    $display("reset_x: legs ready %0d cycles after reset", legs_open);
    $display("reset_x: PASS no X or Z on 7 control outputs over %0d cycles after a %0d-cycle reset", cycles, ResetCycles);
    $finish;
  end

endmodule
