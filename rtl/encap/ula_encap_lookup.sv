// E1 of the encapsulator: the input buffer and the QoS and tunnel tables.
// The tables are read with the link's key at the edge at which a packet
// enters the buffer, into the E1 register or the spare entry. Each entry has
// a result slot that keeps the QoS check and chosen tunnel fields, because
// the macro outputs change with the next access. A packet that arrives while
// a register access holds the tables is read again from its stored key.
module ula_encap_lookup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         walk_done,
  input  logic [7:0]   walk_row,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [95:0]  in_desc,

  input  logic         advance,
  input  logic         e1_stall,
  output logic [95:0]  e1_desc,
  output logic         e1_pop,
  output logic         e1_qos_allowed,
  output logic         e1_tunnel_hit,
  output logic [31:0]  e1_teid,
  output logic [31:0]  e1_remote_ip,
  output logic [5:0]   e1_dscp,
  output logic [15:0]  e1_source_port,

  input  logic         table_access,
  input  logic         table_tunnel,
  input  logic         table_write,
  input  logic [8:0]   qos_bearer,
  input  logic [7:0]   tunnel_row,
  input  logic         tunnel_way,
  input  logic [63:0]  qos_stage,
  input  logic [127:0] tunnel_stage,
  output logic [63:0]  qos_read_data,
  output logic [127:0] tunnel_read_data
);

  import ula_pkg::*;

  function automatic logic [7:0] hash_way0(input logic [14:0] key);
    return key[7:0] ^ {1'b0, key[14:8]};
  endfunction

  function automatic logic [7:0] hash_way1(input logic [14:0] key);
    return key[14:7] ^ {key[0], key[1], key[2], key[3], key[4], key[5], key[6], 1'b1};
  endfunction

  logic         e1_valid;
  logic         e1_ready;
  logic         e1_marker;

  // Result slots. The E1 packet owns slot head, a packet in the spare entry
  // owns the other one.
  logic         head;
  logic [14:0]  slot_key [2];
  logic [1:0]   slot_looked_up;
  logic         fresh;
  logic         fresh_slot;
  logic [14:0]  fresh_key;

  logic         accept;
  logic         load;
  logic         load_spare;
  logic         spare_valid;
  logic         arrival_slot;
  logic [14:0]  in_key;

  logic         table_free;
  logic         reread_e1;
  logic         reread_spare;
  logic         reread;
  logic         reread_slot;
  logic [14:0]  reread_key;
  logic         input_select;
  logic         input_read;

  logic         table_write_enable;
  logic [1:0]   qos_enable;
  logic [7:0]   qos_stored_addr;
  logic [7:0]   qos_addr;
  logic [1:0]   way_enable;
  logic [7:0]   way_stored_addr [2];
  logic [7:0]   way_addr [2];
  logic [63:0]  qos_rdata [2];
  logic [63:0]  tunnel_rdata [4];

  logic [63:0]  qos_mask;
  logic [127:0] way_entry [2];
  logic [1:0]   way_hit;
  logic [111:26] chosen_fields;
  logic         fresh_qos_allowed;
  logic         fresh_tunnel_hit;
  logic         use_fresh;

  logic [87:0]  fresh_result;
  logic [87:0]  hold_result [2];
  logic [87:0]  e1_result;

  // input buffer, E1 register
  ula_skid #(
    .WIDTH(DESC_W)
  ) u_input (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .open_in(walk_done),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_desc),
    .out_valid(e1_valid),
    .out_ready(e1_ready),
    .out_data(e1_desc)
  );

  assign e1_marker = e1_desc[MARK_BIT];
  assign in_key = {in_desc[BEARER_LSB +: BEARER_W], in_desc[SDAP_LSB +: 6]};

  assign e1_ready = advance && (slot_looked_up[head] || e1_marker) && !table_access && !e1_stall;
  assign e1_pop = e1_valid && e1_ready;

  // Same load rules as the buffer, which does not show its spare entry
  assign accept = in_valid && in_ready;
  assign load = (!e1_valid || e1_pop) && (spare_valid || accept);
  assign load_spare = accept && e1_valid && !e1_pop;

  // An arriving packet takes the free slot. While E1 is full it goes to the
  // spare entry or, on a pop, into E1 after head has moved, so out_ready
  // stays out of the choice.
  assign arrival_slot = head ^ e1_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else if (load_spare) begin
      spare_valid <= 1'b1;
    end else if (load) begin
      spare_valid <= 1'b0;
    end
  end

  // Table read choice. A packet is looked up at the edge at which it arrives,
  // unless a register access or a repeated lookup holds the tables then. The
  // link key takes the last mux, so the input path stays short.
  assign table_free = walk_done && !table_access;
  assign reread_e1 = e1_valid && !slot_looked_up[head] && !e1_marker;
  assign reread_spare = spare_valid && !slot_looked_up[!head];
  assign reread = table_free && (reread_e1 || reread_spare);
  assign reread_slot = reread_e1 ? head : !head;
  assign reread_key = slot_key[reread_slot];
  assign input_select = table_free && !reread_e1 && !reread_spare;
  assign input_read = input_select && accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 1'b0;
      slot_looked_up <= '0;
      fresh <= 1'b0;
      fresh_slot <= 1'b0;
    end else begin
      if (e1_pop) begin
        head <= !head;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept && arrival_slot == 1'(i)) begin
          slot_looked_up[i] <= input_read;
        end else if (reread && reread_slot == 1'(i)) begin
          slot_looked_up[i] <= 1'b1;
        end
      end
      fresh <= reread || input_read;
      fresh_slot <= reread ? reread_slot : arrival_slot;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot_key
    always_ff @(posedge clk) begin
      if (accept && arrival_slot == 1'(i)) begin
        slot_key[i] <= in_key;
      end
    end
  end

  // Macro ports. The staging registers are zero during the walk, so they
  // also give the walk its clear data.
  assign table_write_enable = !walk_done || (table_access && table_write);

  assign qos_enable[0] = !walk_done
                      || (table_access && !table_tunnel && !qos_bearer[8])
                      || (reread && !reread_key[14])
                      || (input_read && !in_key[14]);
  assign qos_enable[1] = !walk_done
                      || (table_access && !table_tunnel && qos_bearer[8])
                      || (reread && reread_key[14])
                      || (input_read && in_key[14]);

  assign qos_stored_addr = !walk_done ? walk_row : table_access ? qos_bearer[7:0] : reread_key[13:6];
  assign qos_addr = input_select ? in_key[13:6] : qos_stored_addr;

  assign way_enable[0] = !walk_done || (table_access && table_tunnel && !tunnel_way) || reread || input_read;
  assign way_enable[1] = !walk_done || (table_access && table_tunnel && tunnel_way) || reread || input_read;

  assign way_stored_addr[0] = !walk_done ? walk_row : table_access ? tunnel_row : hash_way0(reread_key);
  assign way_stored_addr[1] = !walk_done ? walk_row : table_access ? tunnel_row : hash_way1(reread_key);
  assign way_addr[0] = input_select ? hash_way0(in_key) : way_stored_addr[0];
  assign way_addr[1] = input_select ? hash_way1(in_key) : way_stored_addr[1];

  // QoS table, macro bearer[8]
  ula_sram_1p256x64 u_qos0 (
    .clk(clk),
    .enable(qos_enable[0]),
    .write(table_write_enable),
    .addr(qos_addr),
    .wdata(qos_stage),
    .rdata(qos_rdata[0])
  );

  ula_sram_1p256x64 u_qos1 (
    .clk(clk),
    .enable(qos_enable[1]),
    .write(table_write_enable),
    .addr(qos_addr),
    .wdata(qos_stage),
    .rdata(qos_rdata[1])
  );

  // Tunnel table, macro 2w bits 63:0 and 2w+1 bits 127:64 of way w
  ula_sram_1p256x64 u_tunnel0 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(table_write_enable),
    .addr(way_addr[0]),
    .wdata(tunnel_stage[63:0]),
    .rdata(tunnel_rdata[0])
  );

  ula_sram_1p256x64 u_tunnel1 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(table_write_enable),
    .addr(way_addr[0]),
    .wdata(tunnel_stage[127:64]),
    .rdata(tunnel_rdata[1])
  );

  ula_sram_1p256x64 u_tunnel2 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(table_write_enable),
    .addr(way_addr[1]),
    .wdata(tunnel_stage[63:0]),
    .rdata(tunnel_rdata[2])
  );

  ula_sram_1p256x64 u_tunnel3 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(table_write_enable),
    .addr(way_addr[1]),
    .wdata(tunnel_stage[127:64]),
    .rdata(tunnel_rdata[3])
  );

  // QoS check and way compare for the packet just read, way 0 first
  assign fresh_key = slot_key[fresh_slot];
  assign qos_mask = fresh_key[14] ? qos_rdata[1] : qos_rdata[0];
  assign fresh_qos_allowed = qos_mask[fresh_key[5:0]];

  assign way_entry[0] = {tunnel_rdata[1], tunnel_rdata[0]};
  assign way_entry[1] = {tunnel_rdata[3], tunnel_rdata[2]};

  for (genvar w = 0; w < 2; w++) begin : g_way_hit
    assign way_hit[w] = way_entry[w][127] && way_entry[w][126:112] == fresh_key;
  end

  assign chosen_fields = way_hit[0] ? way_entry[0][111:26] : way_entry[1][111:26];
  assign fresh_tunnel_hit = |way_hit;

  // result {QoS allowed, tunnel hit, TEID, remote address, DSCP, port}
  assign fresh_result = {fresh_qos_allowed, fresh_tunnel_hit, chosen_fields[111:26]};

  // result hold, one per slot
  for (genvar i = 0; i < 2; i++) begin : g_hold
    logic        hold_clk;
    logic [87:0] result;

    ula_clock_gate u_gate (
      .clk(clk),
      .enable(fresh && fresh_slot == 1'(i)),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      result <= fresh_result;
    end

    assign hold_result[i] = result;
  end

  // E1 result
  assign use_fresh = fresh && fresh_slot == head;
  assign e1_result = use_fresh ? fresh_result : hold_result[head];
  assign e1_qos_allowed = e1_result[87];
  assign e1_tunnel_hit = e1_result[86];
  assign e1_teid = e1_result[85:54];
  assign e1_remote_ip = e1_result[53:22];
  assign e1_dscp = e1_result[21:16];
  assign e1_source_port = e1_result[15:0];

  // register reads of the tables
  assign qos_read_data = qos_bearer[8] ? qos_rdata[1] : qos_rdata[0];
  assign tunnel_read_data = tunnel_way ? way_entry[1] : way_entry[0];

endmodule
