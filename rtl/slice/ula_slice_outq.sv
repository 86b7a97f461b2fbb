// Output queue and S5 output register. Up to two items arrive per cycle, the
// release step first, and both are written into the three-entry queue even
// when the output register takes the first of them at once, so out_ready
// only moves the output register, the head pointer and the count.
module ula_slice_outq
  import ula_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              first_valid,
  input  logic [ITEM_W-1:0] first_item,
  input  logic              second_valid,
  input  logic [ITEM_W-1:0] second_item,
  input  logic              out_ready,
  output logic              out_valid,
  output logic [ITEM_W-1:0] out_item,
  output logic [1:0]        count
);

  logic [ITEM_W-1:0] entry [3];
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [1:0]        tail_next;
  logic              any_in;
  logic              both_in;
  logic              take;
  logic [ITEM_W-1:0] take_item;

  function automatic logic [1:0] following(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  assign any_in = first_valid || second_valid;
  assign both_in = first_valid && second_valid;
  assign tail_next = following(tail);

  // output register
  assign take = (!out_valid || out_ready) && (count != 2'd0 || any_in);

  always_comb begin
    if (count != 2'd0) begin
      take_item = entry[head];
    end else if (first_valid) begin
      take_item = first_item;
    end else begin
      take_item = second_item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  ula_clock_gate u_out_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_item <= take_item;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 2'd0;
    end else begin
      if (take) begin
        head <= following(head);
      end
      if (both_in) begin
        tail <= following(tail_next);
      end else if (any_in) begin
        tail <= tail_next;
      end
      count <= count + {1'b0, first_valid} + {1'b0, second_valid} - {1'b0, take};
    end
  end

  // entries
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = any_in && tail == 2'(e);
    assign write_second = both_in && tail_next == 2'(e);

    ula_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_first || write_second),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ITEM_W-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      if (write_first) begin
        entry_q <= first_valid ? first_item : second_item;
      end else begin
        entry_q <= second_item;
      end
    end

    assign entry[e] = entry_q;
  end

endmodule
