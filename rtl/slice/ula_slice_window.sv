// Descriptor window: eight single-port banks, bank SN[2:0] at row
// {local bearer, SN[3]}, and two deferred-write entries in front of them.
// Every store enters a free entry, and one entry a cycle is written, in a
// cycle in which the release engine neither reads its bank nor still has to
// read an older packet in its slot. That wait is kept in a flop per entry,
// set on entry from the store's own check (always for the packet of a forced
// advance) and then following the engine one cycle late, which can only
// delay a write. An entry that a release read takes is dropped instead of
// written.
module ula_slice_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read,
  input  logic [2:0]  read_bank,
  input  logic [7:0]  read_row,
  input  logic [1:0]  read_take,

  input  logic        store,
  input  logic [6:0]  store_bearer,
  input  logic [17:0] store_sn,
  input  logic [63:0] store_data,
  input  logic        store_blocked,
  input  logic [1:0]  held_blocked,
  output logic        store_ready,
  output logic [1:0]  held_valid,
  output logic [1:0][6:0]  held_bearer,
  output logic [1:0][17:0] held_sn,

  input  logic [7:0]  capture_select,
  input  logic [1:0]  capture_from_store,
  output logic [63:0] capture_data
);

  logic [1:0][63:0] held_data;
  logic [1:0]  held_wait;
  logic [1:0]  ready;
  logic [1:0]  drain;
  logic [1:0]  free;
  logic [1:0]  fill;

  // A newer packet of a slot waits until the walk has taken the older one,
  // so the order in which the two entries are written never matters.
  for (genvar e = 0; e < 2; e++) begin : g_ready
    assign ready[e] = held_valid[e] && !held_wait[e] && !(read && read_bank == held_sn[e][2:0]);
  end

  // The second entry drains only while the first is empty or waits, so the
  // write bus is chosen by flops alone. Chosen by the drain order, it put the
  // walk's bank compare in front of every write-data pin.
  assign drain[0] = ready[0];
  assign drain[1] = ready[1] && !(held_valid[0] && !held_wait[0]);

  // An entry that a read takes stays unused in that cycle, because its
  // data goes to S4 one cycle later.
  assign free = ~held_valid | drain;
  assign store_ready = free != 2'b00;
  assign fill[0] = store && free[0];
  assign fill[1] = store && !free[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 2'b00;
      held_wait <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (fill[e]) begin
          held_valid[e] <= 1'b1;
          held_wait[e] <= store_blocked;
        end else begin
          if (drain[e] || read_take[e]) begin
            held_valid[e] <= 1'b0;
          end
          held_wait[e] <= held_blocked[e];
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic held_clk;

    ula_clock_gate u_held_gate (
      .clk(clk),
      .enable(fill[e]),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_bearer[e] <= store_bearer;
      held_sn[e] <= store_sn;
      held_data[e] <= store_data;
    end
  end

  // banks
  logic [63:0] bank_data [8];
  logic [6:0]  write_bearer;
  logic [17:0] write_sn;
  logic [63:0] write_data;
  logic        write;

  assign write = drain != 2'b00;
  assign write_bearer = held_valid[0] && !held_wait[0] ? held_bearer[0] : held_bearer[1];
  assign write_sn = held_valid[0] && !held_wait[0] ? held_sn[0] : held_sn[1];
  assign write_data = held_valid[0] && !held_wait[0] ? held_data[0] : held_data[1];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read && read_bank == 3'(b);
    assign bank_write = write && write_sn[2:0] == 3'(b);

    ula_sram_1p256x64 u_bank (
      .clk(clk),
      .enable(bank_read || bank_write),
      .write(bank_write),
      .addr(bank_read ? read_row : {write_bearer, write_sn[3]}),
      .wdata(write_data),
      .rdata(bank_data[b])
    );
  end

  // The data of a read comes from a deferred entry when the packet had not
  // been written yet. The entry cannot change in that cycle, because a read
  // that takes it keeps it from being filled again. The selects are one-hot
  // and all zero for a marker.
  always_comb begin
    capture_data = 64'd0;
    for (int e = 0; e < 2; e++) begin
      if (capture_from_store[e]) begin
        capture_data = capture_data | held_data[e];
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (capture_select[b]) begin
        capture_data = capture_data | bank_data[b];
      end
    end
  end

endmodule
