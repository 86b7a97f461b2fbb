// Distributor: each slice has its own round-robin arbiter over the four leg
// registers, choosing among the legs whose head descriptor carries that
// slice's number in bearer bits 90:89. The winner moves into the slice's
// distributor register, which is the sender of the slice's input link. A leg
// is popped in the cycle its slice's arbiter takes it.
module ula_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       leg_valid,
  output logic [3:0]       leg_ready,
  input  logic [3:0][90:0] leg_desc,
  input  logic [3:0]       leg_mark,
  output logic [3:0]       slice_valid,
  input  logic [3:0]       slice_ready,
  output logic [3:0][90:0] slice_desc,
  input  logic [3:0]       mark_request,
  input  logic [3:0][6:0]  mark_bearer,
  output logic [3:0]       slice_mark
);

  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;
  logic [3:0][3:0] take;
  logic [3:0]      load;
  logic [3:0]      fill;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        valid;
    logic        mark;
    logic [90:0] desc;
    logic [90:0] chosen;
    logic        gated_clk;

    // legs asking for this slice
    for (genvar l = 0; l < 4; l++) begin : g_leg
      assign request[s][l] = leg_valid[l] && (leg_desc[l][90:89] == 2'(s));
    end

    assign load[s] = !valid || slice_ready[s];
    assign fill[s] = load[s] && (request[s] != 4'b0000);

    ula_round_robin #(
      .PORTS(4)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[s]),
      .advance(load[s]),
      .grant(grant[s])
    );

    assign take[s] = load[s] ? grant[s] : 4'b0000;

    // winner select
    always_comb begin
      chosen = '0;
      for (int l = 0; l < 4; l++) begin
        chosen = chosen | (grant[s][l] ? leg_desc[l] : 91'b0);
      end
    end

    // distributor register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (load[s]) begin
        valid <= fill[s];
      end
    end

    ula_clock_gate u_gate (
      .clk(clk),
      .enable(fill[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      desc <= chosen;
    end

    // The expiry mark moves in with the winner, and the slice's request
    // marks a packet of its expiring bearer held or loaded in the request
    // cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark <= 1'b0;
      end else if (load[s]) begin
        mark <= fill[s] && ((grant[s] & leg_mark) != 4'b0000
                            || (mark_request[s] && chosen[88:82] == mark_bearer[s]));
      end else begin
        mark <= valid && (mark || (mark_request[s] && desc[88:82] == mark_bearer[s]));
      end
    end

    assign slice_valid[s] = valid;
    assign slice_desc[s] = desc;
    assign slice_mark[s] = mark;

  end

  // leg pops
  for (genvar l = 0; l < 4; l++) begin : g_pop
    assign leg_ready[l] = take[0][l] || take[1][l] || take[2][l] || take[3][l];
  end

endmodule
