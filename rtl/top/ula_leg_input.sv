// Leg receiver: two-entry buffer whose main entry is the leg register
module ula_leg_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            open_in,
  input  logic            leg_valid,
  output logic            leg_ready,
  input  logic [90:0]     leg_desc,
  output logic            head_valid,
  input  logic            head_ready,
  output logic [90:0]     head_desc,
  output logic            accepted,
  input  logic [3:0]      mark_request,
  input  logic [3:0][6:0] mark_bearer,
  output logic            head_mark,
  output logic [3:0]      held,
  output logic [3:0]      marked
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

  // Expiry marks beside the two entries. The spare's valid flag and bearer
  // are kept here as well, because the buffer does not show them. A mark
  // follows its packet to the head, and a slice's request marks every packet
  // of its expiring bearer that an entry holds or loads in the request cycle.
  logic       accept;
  logic       pop;
  logic       load_main;
  logic       load_spare;
  logic       spare_valid;
  logic       spare_valid_next;
  logic [8:0] spare_bearer;
  logic [8:0] spare_bearer_next;
  logic       spare_mark;
  logic       head_valid_next;
  logic [8:0] head_bearer_next;
  logic       head_carried;
  logic       head_requested;
  logic       spare_requested;

  assign accept = leg_valid && leg_ready;
  assign pop = head_valid && head_ready;
  assign load_main = (!head_valid || pop) && (spare_valid || accept);
  assign load_spare = accept && head_valid && !pop;

  assign head_valid_next = load_main || (head_valid && !pop);
  assign head_bearer_next = !load_main ? head_desc[90:82] : spare_valid ? spare_bearer : leg_desc[90:82];
  assign head_carried = load_main ? spare_valid && spare_mark : head_mark;
  assign spare_valid_next = load_spare || (spare_valid && !load_main);
  assign spare_bearer_next = load_spare ? leg_desc[90:82] : spare_bearer;

  assign head_requested = mark_request[head_bearer_next[8:7]]
                       && mark_bearer[head_bearer_next[8:7]] == head_bearer_next[6:0];
  assign spare_requested = mark_request[spare_bearer_next[8:7]]
                        && mark_bearer[spare_bearer_next[8:7]] == spare_bearer_next[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      head_mark <= 1'b0;
      spare_mark <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      head_mark <= head_valid_next && (head_carried || head_requested);
      spare_mark <= spare_valid_next && ((spare_mark && !load_spare) || spare_requested);
    end
  end

  always_ff @(posedge clk) begin
    spare_bearer <= spare_bearer_next;
  end

  // packets held and marked, by slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign held[s] = (head_valid && head_desc[90:89] == 2'(s)) || (spare_valid && spare_bearer[8:7] == 2'(s));
    assign marked[s] = (head_mark && head_desc[90:89] == 2'(s)) || (spare_mark && spare_bearer[8:7] == 2'(s));
  end

endmodule
