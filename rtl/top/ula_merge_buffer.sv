// Receiver of one slice output link. It holds up to two descriptors in a
// small FIFO behind a ready flop, like the project's skid buffer, and offers
// the incoming descriptor to the merge arbiter in the cycle it arrives when
// nothing is stored, so an idle link adds no cycle. Every arriving descriptor
// is written into the free entry whether or not the arbiter takes it at once,
// which keeps the arbiter out of the entries' clock-gate enables.
module ula_merge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [91:0] in_desc,
  output logic        head_valid,
  output logic [91:0] head_desc,
  input  logic        take
);

  logic [1:0]       count;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0][91:0] entry;
  logic             stored;
  logic             accept;
  logic             bypass;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  assign accept = in_valid && in_ready;
  assign stored = count != 2'd0;
  assign head_valid = stored || accept;
  assign head_desc = stored ? entry[read_pointer] : in_desc;

  // occupancy
  assign bypass = take && !stored;
  assign push = accept && !bypass;
  assign pop = take && stored;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      in_ready <= count_next != 2'd2;
    end
  end

  // entries
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic        entry_clk;
    logic [91:0] desc;

    ula_clock_gate u_gate (
      .clk(clk),
      .enable(accept && (write_pointer == 1'(k))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      desc <= in_desc;
    end

    assign entry[k] = desc;
  end

endmodule
