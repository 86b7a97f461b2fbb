// Descriptor window: eight single-port banks, bank SN[2:0] at row
// {local bearer, SN[3]}, and the deferred-write register in front of them.
// Every store enters the register and is written in a later cycle in which
// the release engine neither reads its bank nor still has to read an older
// packet in its slot. That wait is kept in a flop, set on entry from the
// store's own check (always for the packet of a forced advance) and then
// following the engine one cycle late, which can only delay a drain.
module ula_slice_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read,
  input  logic [2:0]  read_bank,
  input  logic [7:0]  read_row,

  input  logic        store,
  input  logic [6:0]  store_bearer,
  input  logic [17:0] store_sn,
  input  logic [63:0] store_data,
  input  logic        store_blocked,
  input  logic        held_blocked,
  output logic        store_ready,
  output logic        held_valid,
  output logic [6:0]  held_bearer,
  output logic [17:0] held_sn,

  input  logic [7:0]  capture_select,
  input  logic        capture_from_store,
  output logic [63:0] capture_data
);

  logic [63:0] held_data;
  logic        held_wait;
  logic        drain;
  logic        held_clk;

  assign drain = held_valid && !held_wait && !(read && read_bank == held_sn[2:0]);
  assign store_ready = !held_valid || drain;

  // deferred-write register
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_wait <= 1'b0;
    end else if (store) begin
      held_valid <= 1'b1;
      held_wait <= store_blocked;
    end else begin
      if (drain) begin
        held_valid <= 1'b0;
      end
      held_wait <= held_blocked;
    end
  end

  ula_clock_gate u_held_gate (
    .clk(clk),
    .enable(store),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bearer <= store_bearer;
    held_sn <= store_sn;
    held_data <= store_data;
  end

  // banks
  logic [63:0] bank_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read && read_bank == 3'(b);
    assign bank_write = drain && held_sn[2:0] == 3'(b);

    ula_sram_1p256x64 u_bank (
      .clk(clk),
      .enable(bank_read || bank_write),
      .write(bank_write),
      .addr(bank_read ? read_row : {held_bearer, held_sn[3]}),
      .wdata(held_data),
      .rdata(bank_data[b])
    );
  end

  // The data of a read comes from the deferred-write register when the
  // packet had not been written yet. The register cannot change in that
  // cycle, because its bank was busy with the read one cycle earlier. The
  // select is one-hot and all zero for a marker.
  always_comb begin
    capture_data = capture_from_store ? held_data : 64'd0;
    for (int b = 0; b < 8; b++) begin
      if (capture_select[b]) begin
        capture_data = capture_data | bank_data[b];
      end
    end
  end

endmodule
