// Leg receiver: two-entry buffer whose main entry is the leg register
module ula_leg_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_in,
  input  logic        leg_valid,
  output logic        leg_ready,
  input  logic [90:0] leg_desc,
  output logic        head_valid,
  input  logic        head_ready,
  output logic [90:0] head_desc,
  output logic        accepted
);

  ula_skid #(
    .WIDTH(91)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .open_in(open_in),
    .in_valid(leg_valid),
    .in_ready(leg_ready),
    .in_data(leg_desc),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head_desc)
  );

  // transfer count pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= leg_valid && leg_ready;
    end
  end

endmodule
