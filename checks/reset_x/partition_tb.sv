// Four-state reset check of one partition, ula_slice or ula_encap
`timescale 1ns/1ps

module reset_x_partition_tb;

  localparam int ResetCycles = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [95:0]  in_desc = '0;
  logic         out_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [12:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  wire          in_ready;
  wire          out_valid;
  wire  [95:0]  out_desc;
  wire          out_init_done;
  wire          cfg_ack;
  wire          cfg_err;
  wire  [31:0]  cfg_rdata;
  wire  [3:0]   scan_out;

  always #0.556 clk = ~clk;

`ifdef ENCAPSULATOR
  wire  [351:0] out_hdr;
  ula_encap dut (
    .out_hdr(out_hdr),
`else
  wire          mark;
  wire  [6:0]   mark_bearer;
  ula_slice dut (
    .mark(mark),
    .mark_bearer(mark_bearer),
    .held_upstream(1'b0),
    .marked_upstream(1'b0),
`endif
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_desc(out_desc),
    .out_init_done(out_init_done),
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
  wire [4:0] control = {in_ready, out_valid, cfg_ack, cfg_err, out_init_done};
  string names [5] = '{"in_ready", "out_valid", "cfg_ack", "cfg_err", "out_init_done"};

  int cycles = 400;
  int cycle = 0;
  int walk_end = -1;
  logic checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled mid-cycle, where every flop output has settled
  always @(negedge clk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (control[4 - bit_index] !== 1'b0 && control[4 - bit_index] !== 1'b1) begin
          $display("reset_x: FAIL %s is %b at %t, cycle %0d after reset", names[bit_index], control[4 - bit_index], $realtime, cycle - ResetCycles);
          $finish;
        end
      end
      if (walk_end < 0 && out_init_done === 1'b1) begin
        walk_end = cycle - ResetCycles;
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
    $display("reset_x: walk ended %0d cycles after reset", walk_end);
    $display("reset_x: PASS no X or Z on 5 control outputs over %0d cycles after a %0d-cycle reset", cycles, ResetCycles);
    $finish;
  end

endmodule
