// Round-robin arbiter, one-hot grant
module ula_round_robin #(
  parameter int PORTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  input  logic             advance,
  output logic [PORTS-1:0] grant
);

  localparam int INDEX_W = $clog2(PORTS);

  logic [INDEX_W-1:0]            first;
  logic [PORTS-1:0][PORTS-1:0]   ahead;
  logic [INDEX_W-1:0]            granted;

  // Port j is ahead of port i when it comes earlier in the order that starts
  // at the pointer. The table depends on the pointer flops only, so a late
  // request passes through one AND-OR level to the grant.
  for (genvar i = 0; i < PORTS; i++) begin : g_ahead
    for (genvar j = 0; j < PORTS; j++) begin : g_port
      assign ahead[i][j] = ((j - int'(first) + PORTS) % PORTS) < ((i - int'(first) + PORTS) % PORTS);
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_grant
    assign grant[i] = request[i] && ((request & ahead[i]) == '0);
  end

  always_comb begin
    granted = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (grant[i]) begin
        granted = INDEX_W'(i);
      end
    end
  end

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (advance && (request != '0)) begin
      first <= INDEX_W'((int'(granted) + 1) % PORTS);
    end
  end

endmodule
