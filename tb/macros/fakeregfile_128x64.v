// Simulation model of the kit's 128x64 two-port register file. A read and a
// write of one row at the same edge return the old word.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
