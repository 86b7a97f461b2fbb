// Egress stage: receiver of the encapsulator link and the egress register.
// Teardown markers are taken off the link without entering the buffer and are
// reported to the register hub. The late egr_ready reaches only the buffer's
// own control, and the packet count uses a registered copy of the transfer.
module ula_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         encap_valid,
  output logic         encap_ready,
  input  logic [91:0]  encap_desc,
  input  logic [351:0] encap_hdr,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [95:0]  egr_desc,
  output logic [351:0] egr_hdr,
  output logic         marker_seen,
  output logic         sent
);

  logic         marker;
  logic [442:0] egress_data;

  assign marker = encap_desc[ula_pkg::MARK_BIT];

  // egress register and its spare entry
  ula_skid #(
    .WIDTH(443)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .open_in(1'b1),
    .in_valid(encap_valid && !marker),
    .in_ready(encap_ready),
    .in_data({encap_hdr, encap_desc[90:0]}),
    .out_valid(egr_valid),
    .out_ready(egr_ready),
    .out_data(egress_data)
  );

  assign egr_desc = {5'b00000, egress_data[90:0]};
  assign egr_hdr = egress_data[442:91];

  // marker and packet pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      sent <= 1'b0;
    end else begin
      marker_seen <= encap_valid && encap_ready && marker;
      sent <= egr_valid && egr_ready;
    end
  end

endmodule
