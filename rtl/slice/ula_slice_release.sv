// Release engine. It holds the stored packets of one bearer that an update
// has released, as a mask of SNs above a base, and reads one of them each
// cycle in SN order, skipping gaps, with a marker step after the last packet
// of a teardown. A delivery of the same bearer during the walk, with the run
// behind it, is stored and added to the mask, so it leaves after the walk.
// The engine also tells the two deferred-write entries whether they must
// wait for an older packet in the same slot, and whether a read must take
// its data from one of them.
module ula_slice_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        credit_ok,

  input  logic        load,
  input  logic [6:0]  load_bearer,
  input  logic [17:0] load_base,
  input  logic [15:0] load_mask,
  input  logic        load_marker,

  input  logic        append,
  input  logic [15:0] append_run,
  output logic        append_fits,

  input  logic [1:0]  held_valid,
  input  logic [1:0][6:0]  held_bearer,
  input  logic [1:0][17:0] held_sn,
  output logic [1:0]  held_blocked,
  input  logic [6:0]  store_bearer,
  input  logic [17:0] store_sn,
  output logic        store_blocked,

  output logic        busy,
  output logic [6:0]  bearer,
  output logic        finishing,
  output logic        free,

  output logic        read,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_row,
  output logic        step,
  output logic        step_marker,
  output logic [17:0] step_sn,
  output logic [1:0]  step_from_store
);

  logic [17:0] base;
  logic [15:0] mask;
  logic        marker;
  logic        has_read;
  logic [3:0]  index;
  logic [15:0] mask_after;
  logic        last;

  assign has_read = mask != 16'd0;

  always_comb begin
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
  end

  assign mask_after = mask & (mask - 16'd1);

  // step
  assign step = busy && credit_ok;
  assign read = step && has_read;
  assign step_marker = step && !has_read;
  assign step_sn = base + {14'd0, index};
  assign read_bank = step_sn[2:0];
  assign read_row = {bearer, step_sn[3]};
  assign last = has_read ? (mask_after == 16'd0 && !marker) : 1'b1;
  assign finishing = step && last;
  assign free = !busy || finishing;

  // A store waits while the engine still has to read an older packet of
  // its bearer in the same slot, which is the case when the pending SN of
  // that slot is not the store's own SN. These checks use flops only.
  for (genvar e = 0; e < 2; e++) begin : g_held
    logic [17:0] held_offset;
    logic        held_same;

    assign held_offset = held_sn[e] - base;
    assign held_same = busy && held_valid[e] && held_bearer[e] == bearer;
    assign held_blocked[e] = held_same && held_offset[17:4] != 14'd0 && mask[held_offset[3:0]];
    assign step_from_store[e] = read && held_same && held_offset[17:4] == 14'd0
                             && held_offset[3:0] == index;
  end

  logic [17:0] store_offset;

  assign store_offset = store_sn - base;
  assign store_blocked = busy && store_bearer == bearer && store_offset[17:4] != 14'd0
                      && mask[store_offset[3:0]];

  // The appended packet is the store's own SN, which lies just above the
  // walk, and its run follows it. They must all fit below base + 16.
  logic [31:0] append_shifted;

  assign append_shifted = {16'd0, append_run} << store_offset[3:0];
  assign append_fits = busy && store_offset[17:4] == 14'd0 && append_shifted[31:16] == 16'd0;

  logic [15:0] mask_stepped;

  assign mask_stepped = (step && has_read) ? mask_after : mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      marker <= 1'b0;
      mask <= 16'd0;
    end else if (load) begin
      busy <= load_mask != 16'd0 || load_marker;
      marker <= load_marker;
      mask <= load_mask;
    end else begin
      mask <= append ? mask_stepped | append_shifted[15:0] : mask_stepped;
      if (step) begin
        busy <= !last;
        if (!has_read) begin
          marker <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bearer <= load_bearer;
      base <= load_base;
    end
  end

endmodule
