// Simulation model of the kit's 256x64 single-port SRAM: a write replaces
// the word, and the output is unknown after any edge that does not read.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
