// Two-entry receiver buffer for a valid/ready link. The ready output comes
// straight from a flop, so the sender may launch one more transfer after the
// cycle in which ready falls; the spare entry catches it. Ready stays low
// while open_in is low, which holds the link shut during the reset walk.
module ula_skid #(
  parameter int WIDTH = 96,
  // 1 where in_valid comes late in the cycle
  parameter bit LATE_VALID = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open_in,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             pop;
  logic             load_main;
  logic             load_spare;
  logic             main_clk;
  logic             spare_clk;

  assign pop = out_valid && out_ready;

  if (LATE_VALID) begin : g_late
    // The loads are worked out for either value of in_valid, which picks
    // one of the two last. The pairs are indexed by that value, and their
    // keep attribute holds synthesis to this order.
    (* keep *) logic [1:0] pick_load_main;
    (* keep *) logic [1:0] pick_load_spare;

    assign pick_load_main[0] = (!out_valid || pop) && spare_valid;
    assign pick_load_main[1] = (!out_valid || pop) && (spare_valid || in_ready);
    assign pick_load_spare[0] = 1'b0;
    assign pick_load_spare[1] = in_ready && out_valid && !pop;
    assign load_main = pick_load_main[in_valid];
    assign load_spare = pick_load_spare[in_valid];
  end else begin : g_early
    logic accept;

    assign accept = in_valid && in_ready;
    assign load_main = (!out_valid || pop) && (spare_valid || accept);
    assign load_spare = accept && out_valid && !pop;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_main) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
      if (load_spare) begin
        spare_valid <= 1'b1;
      end else if (load_main) begin
        spare_valid <= 1'b0;
      end
      in_ready <= open_in && !(load_spare || (spare_valid && !load_main));
    end
  end

  // data
  ula_clock_gate u_main_gate (
    .clk(clk),
    .enable(load_main),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  ula_clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
