// Merge: four slice links into the merge register, round robin
module ula_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,
  input  logic [3:0][91:0] slice_desc,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [91:0]      out_desc
);

  logic [3:0]       head_valid;
  logic [3:0][91:0] head_desc;
  logic [3:0]       grant;
  logic [3:0]       take;
  logic             load;
  logic             fill;
  logic [91:0]      chosen;
  logic             out_clk;

  // slice receivers
  for (genvar s = 0; s < 4; s++) begin : g_slice
    ula_merge_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(slice_valid[s]),
      .in_ready(slice_ready[s]),
      .in_desc(slice_desc[s]),
      .head_valid(head_valid[s]),
      .head_desc(head_desc[s]),
      .take(take[s])
    );
  end

  // arbitration
  assign load = !out_valid || out_ready;
  assign fill = load && (head_valid != 4'b0000);

  ula_round_robin #(
    .PORTS(4)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(load),
    .grant(grant)
  );

  assign take = load ? grant : 4'b0000;

  always_comb begin
    chosen = '0;
    for (int s = 0; s < 4; s++) begin
      chosen = chosen | (grant[s] ? head_desc[s] : 92'b0);
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= fill;
    end
  end

  ula_clock_gate u_gate (
    .clk(clk),
    .enable(fill),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_desc <= chosen;
  end

endmodule
