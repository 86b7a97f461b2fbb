// Per-bearer packet and octet counters in four two-port banks (bank
// bearer[8:7], row bearer[6:0]). An update reads its word at the edge into C1,
// adds the low fields in C1 and the high octet field in C2, and writes at the
// edge out of C2. An access that follows one of the same bearer takes the word
// from C2 or C3 instead of the macro. A register read enters the same
// pipeline in a cycle without a count request and adds nothing, so it sees
// every update in flight.
module ula_encap_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        walk_done,
  input  logic [6:0]  walk_row,

  input  logic        count_valid,
  input  logic [8:0]  count_bearer,
  input  logic [15:0] count_octets,

  input  logic        read_request,
  input  logic [8:0]  read_bearer,
  output logic        read_valid,
  output logic [63:0] read_value,
  output logic        e1_stall
);

  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  logic        request_valid;
  logic [8:0]  request_bearer;
  logic [15:0] request_octets;

  logic        read_busy;
  logic        serve_read;
  logic        waiting;
  logic [4:0]  wait_count;

  logic        entry_valid;
  logic [8:0]  entry_bearer;
  logic [15:0] entry_octets;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] bank_rdata [4];

  logic        c1_clk;
  logic        c1_valid;
  logic [8:0]  c1_bearer;
  logic [15:0] c1_octets;
  logic        c1_count;
  logic        c1_from_c2;
  logic        c1_from_c3;
  logic [63:0] c1_memory;
  logic [63:0] c1_base;
  logic [23:0] c1_packets;
  logic [19:0] c1_octets_low;
  logic        c1_carry;

  logic        c2_clk;
  logic        c2_valid;
  logic [8:0]  c2_bearer;
  logic        c2_count;
  logic [23:0] c2_packets;
  logic [19:0] c2_octets_low;
  logic        c2_carry;
  logic [19:0] c2_octets_high;
  logic [63:0] c2_value;

  logic        c3_clk;
  logic [63:0] c3_value;

  // request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bearer <= count_bearer;
    request_octets <= count_octets;
  end

  // Register read. It takes a cycle without a count request, and after
  // WAIT_LIMIT cycles without one it stalls E1 once, which frees a cycle
  // two edges later.
  assign serve_read = walk_done && read_request && !read_busy && !request_valid;
  assign waiting = read_request && !read_busy && !serve_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
      wait_count <= '0;
      e1_stall <= 1'b0;
    end else begin
      if (serve_read) begin
        read_busy <= 1'b1;
      end else if (read_valid) begin
        read_busy <= 1'b0;
      end
      if (!waiting) begin
        wait_count <= '0;
      end else if (wait_count != WAIT_LIMIT) begin
        wait_count <= wait_count + 5'd1;
      end
      e1_stall <= waiting && wait_count == WAIT_LIMIT - 5'd1;
    end
  end

  // bank read
  assign entry_valid = request_valid || serve_read;
  assign entry_bearer = request_valid ? request_bearer : read_bearer;
  assign entry_octets = request_valid ? request_octets : 16'd0;

  for (genvar k = 0; k < 4; k++) begin : g_bank_port
    assign bank_read[k] = entry_valid && entry_bearer[8:7] == 2'(k);
    assign bank_write[k] = !walk_done || (c2_valid && c2_count && c2_bearer[8:7] == 2'(k));
  end

  // The walk writes zero words.
  assign write_row = walk_done ? c2_bearer[6:0] : walk_row;
  assign write_data = walk_done ? c2_value : 64'd0;

  ula_sram_2p128x64 u_counter0 (
    .clk(clk),
    .read(bank_read[0]),
    .raddr(entry_bearer[6:0]),
    .rdata(bank_rdata[0]),
    .write(bank_write[0]),
    .waddr(write_row),
    .wdata(write_data)
  );

  ula_sram_2p128x64 u_counter1 (
    .clk(clk),
    .read(bank_read[1]),
    .raddr(entry_bearer[6:0]),
    .rdata(bank_rdata[1]),
    .write(bank_write[1]),
    .waddr(write_row),
    .wdata(write_data)
  );

  ula_sram_2p128x64 u_counter2 (
    .clk(clk),
    .read(bank_read[2]),
    .raddr(entry_bearer[6:0]),
    .rdata(bank_rdata[2]),
    .write(bank_write[2]),
    .waddr(write_row),
    .wdata(write_data)
  );

  ula_sram_2p128x64 u_counter3 (
    .clk(clk),
    .read(bank_read[3]),
    .raddr(entry_bearer[6:0]),
    .rdata(bank_rdata[3]),
    .write(bank_write[3]),
    .waddr(write_row),
    .wdata(write_data)
  );

  // C1, word read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= entry_valid;
    end
  end

  ula_clock_gate u_c1_gate (
    .clk(clk),
    .enable(entry_valid),
    .scan_en(scan_en),
    .gated_clk(c1_clk)
  );

  // Matches are taken against the accesses that move into C2 and C3 at the
  // same edge. A word written at the edge of this read is not in the macro's
  // output, so C3 keeps it.
  always_ff @(posedge c1_clk) begin
    c1_bearer <= entry_bearer;
    c1_octets <= entry_octets;
    c1_count <= request_valid;
    c1_from_c2 <= c1_valid && c1_bearer == entry_bearer;
    c1_from_c3 <= c2_valid && c2_bearer == entry_bearer;
  end

  // forward and low add
  assign c1_memory = bank_rdata[c1_bearer[8:7]];
  assign c1_base = c1_from_c2 ? c2_value : c1_from_c3 ? c3_value : c1_memory;
  assign c1_packets = c1_base[23:0] + 24'(c1_count);
  assign {c1_carry, c1_octets_low} = 21'(c1_base[43:24]) + 21'(c1_octets);

  // C2, high add and write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  ula_clock_gate u_c2_gate (
    .clk(clk),
    .enable(c1_valid),
    .scan_en(scan_en),
    .gated_clk(c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_bearer <= c1_bearer;
    c2_count <= c1_count;
    c2_packets <= c1_packets;
    c2_octets_low <= c1_octets_low;
    c2_carry <= c1_carry;
    c2_octets_high <= c1_base[63:44];
  end

  assign c2_value = {c2_octets_high + 20'(c2_carry), c2_octets_low, c2_packets};

  assign read_valid = c2_valid && !c2_count;
  assign read_value = c2_value;

  // C3, word written at the last edge
  ula_clock_gate u_c3_gate (
    .clk(clk),
    .enable(c2_valid),
    .scan_en(scan_en),
    .gated_clk(c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_value <= c2_value;
  end

endmodule
