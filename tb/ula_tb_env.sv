// Bench state, reference model, drivers and runs of the ula_top testbench
package ula_tb_env_pkg;
  import ula_tb_pkg::*;

  class ula_tb_env;

    // design ports as the bench sees and drives them
    logic         rst_n;
    logic [3:0]   leg_valid;
    logic [3:0]   leg_ready;
    logic [95:0]  leg_desc [4];
    logic         egr_valid;
    logic         egr_ready;
    logic [95:0]  egr_desc;
    logic [351:0] egr_hdr;
    logic         cfg_req;
    logic         cfg_write;
    logic [15:0]  cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic         cfg_err;
    logic [31:0]  cfg_rdata;

    // bench state
    localparam int WALK_LIMIT = 310;
    localparam int CFG_LIMIT = 4000;
    localparam int POWER_ON_GRACE = 8;

    // The slice's state cache as built, 8 to 32 entries. The directed cases
    // that move one bearer out of the cache use it to fill the cache.
    localparam int CACHE_ENTRIES = 32;

    string  test_name;
    longint now;
    longint watchdog_limit;
    int     fail_count;
    bit     checks_on;
    bit     finished;
    event   monitor_done;

    // reset driver
    int     reset_left;
    bit     reset_prev_low;
    bit     walk_done;
    int     walk_count;
    longint walk_end_edge;
    bit     walk_reported;
    bit     egress_blocked;
    longint first_transfer_edge;

    // leg drivers
    leg_item_t leg_q [4][$];
    leg_item_t leg_cur [4];
    bit        leg_hold [4];
    bit        leg_ready_seen [4];
    int        leg_idle_percent [4];
    bit        leg_random;

    // egress sink
    int     egress_mode;
    int     egress_percent;
    int     egress_burst;
    int     egress_period;
    int     egress_run;
    bit     egress_state;
    bit     egress_hold_prev;
    logic [95:0]  egress_prev_desc;
    logic [351:0] egress_prev_hdr;
    longint measure_from;
    longint measure_to;
    int     measure_count;
    bit     latency_on;
    int     latency_max;
    int     latency_count;

    // register driver
    cfg_op_t     cfg_q [$];
    cfg_op_t     cfg_cur;
    int          cfg_state;
    bit          cfg_started;
    longint      cfg_start_edge;
    int          cfg_next_id;
    int          cfg_done_id;
    logic [31:0] cfg_result_data [int];
    bit          cfg_result_err [int];
    bit          cfg_result_lost [int];
    longint      cfg_result_edge [int];
    bit          cfg_random;

    // expected read of the open access
    int          read_kind;
    logic [31:0] read_value;
    logic [31:0] read_mask;
    longint      read_low;
    longint      read_range;
    int          read_index;
    bit          expect_err;
    int          command_bearer;
    bit          command_teardown;

    // reference model: slices
    logic [15:0] m_t_reorder [4];
    logic [15:0] m_prescale [4];
    logic [17:0] m_setup_sn [4];
    logic [31:0] m_stale [4];
    logic [31:0] m_duplicate [4];
    logic [31:0] m_overflow [4];
    logic [31:0] m_inactive [4];
    logic [31:0] m_expiry [4];

    // reference model: bearers
    bit          m_active [512];
    logic [17:0] m_next [512];
    bit          m_full [512][16];
    logic [95:0] m_slot [512][16];
    bit          m_timer [512];
    logic [17:0] m_reorder_point [512];
    longint      m_expire_low [512];
    longint      m_expire_high [512];
    bit          m_command_open [512];
    int          timers_running;
    longint      m_arrived [512];

    // reference model: outcomes that the timing decides
    bit          m_race [512];
    int          m_stale_or_duplicate [4];
    bit          m_either_allowed [512];
    bit          m_either_open [512];
    logic [95:0] m_either_desc [512];

    // Packets of a torn-down bearer may still wait in the egress stage at the
    // acknowledge, and must be among the next two egress transfers.
    int          tail_transfers [512];
    int          tail_bearers [$];

    // reference model: encapsulator
    logic [31:0]  m_local_ip;
    logic [7:0]   m_ttl;
    logic [31:0]  m_drop [4];
    logic [31:0]  m_qos_lo;
    logic [31:0]  m_qos_hi;
    logic [31:0]  m_tun_word [4];
    logic [31:0]  m_tun_word_mask [4];
    logic [63:0]  m_qos [512];
    logic [127:0] m_tun [2][256];
    bit           m_tun_known [2][256];
    logic [23:0]  m_packets [512];
    logic [39:0]  m_octets [512];
    logic [39:0]  m_cumulative [512][$];
    int           m_egressed [512];
    logic [31:0]  m_held;
    bit           m_held_known;
    bit           tun_open;
    int           tun_open_way;
    int           tun_open_row;
    logic [127:0] tun_open_old;
    bit           qos_open;
    int           qos_open_bearer;
    logic [63:0]  qos_open_old;
    bit           new_seen [512];

    // reference model: top
    logic [31:0] m_scratch;
    logic [31:0] m_leg_count [4];
    logic [31:0] m_egress_count;
    logic [31:0] snap_leg_count [4];
    logic [31:0] snap_egress_count;
    int          snap_egressed_bearer;
    int          snap_egressed_value;

    // expected egress
    expect_t expq [512][$];
    int      expect_total;
    longint  last_arrival;
    longint  last_egress;
    longint  last_out_edge [512];
    int      total_accepted;
    int      total_egress;
    int      total_accesses;
    int      drain_tail;

    // one bearer's egress order, judged by its own case
    int          watch_bearer;
    logic [17:0] watch_sn [$];
    bit          read_unchecked;

    // run options
    int      s3_slack;
    int      prompt_slack;
    bit      strict_expiry;
    bit      tables_held;
    int      table_reads;
    int      bearer_qfi [512];
    int      bearer_leg [512];
    logic [17:0] send_sn [512];

    // failures
    function void fail(input string message);
      $display("BENCH FAIL: edge %0d: %s", now, message);
      fail_count++;
      if (fail_count >= 6) begin
        $display("BENCH FAIL: %0d failures, stopping", fail_count);
        $finish;
      end
    endfunction

    // register addresses
    function logic [15:0] top_reg(input int address);
      return {3'd0, 13'(address)};
    endfunction

    function logic [15:0] slice_reg(input int slice, input int address);
      return {3'(slice + 1), 13'(address)};
    endfunction

    function logic [15:0] encap_reg(input int address);
      return {3'd5, 13'(address)};
    endfunction

    // ---------------------------------------------------------------- model

    function bit m_lookup(input logic [14:0] key, input bit use_old, output logic [127:0] entry);
      logic [127:0] way0;
      logic [127:0] way1;
      way0 = m_tun[0][hash0(key)];
      way1 = m_tun[1][hash1(key)];
      if (use_old && tun_open) begin
        if (tun_open_way == 0 && tun_open_row == int'(hash0(key))) way0 = tun_open_old;
        if (tun_open_way == 1 && tun_open_row == int'(hash1(key))) way1 = tun_open_old;
      end
      entry = 128'd0;
      if (way0[127] && way0[126:112] == key) begin
        entry = way0;
        return 1'b1;
      end
      if (way1[127] && way1[126:112] == key) begin
        entry = way1;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Drop reason of the encapsulator: 0 forward, 1 control, 2 length, 3 QoS flow, 4 tunnel
    function int m_check(input logic [95:0] desc, input bit use_old, output logic [127:0] entry);
      int          bearer;
      logic [5:0]  qfi;
      logic [15:0] length;
      logic [63:0] mask;
      bearer = int'(desc[90:82]);
      qfi = desc[61:56];
      length = desc[55:40];
      mask = m_qos[bearer];
      if (use_old && qos_open && qos_open_bearer == bearer) mask = qos_open_old;
      entry = 128'd0;
      if (!desc[63]) return 1;
      if (length < 16'd2 || length > 16'(MAX_LENGTH)) return 2;
      if (!mask[qfi]) return 3;
      if (!m_lookup({desc[90:82], qfi}, use_old, entry)) return 4;
      return 0;
    endfunction

    function void m_deliver(input logic [95:0] desc, input int arrive, input bit in_order,
                                      input longint not_before, input longint not_after);
      int           bearer;
      int           reason;
      int           old_reason;
      logic [127:0] entry;
      logic [127:0] old_entry;
      logic [15:0]  payload;
      expect_t      item;
      bearer = int'(desc[90:82]);
      reason = m_check(desc, 1'b0, entry);
      old_entry = entry;
      if (tun_open || qos_open) begin
        old_reason = m_check(desc, 1'b1, old_entry);
        if (old_reason != reason) fail($sformatf("bench: table access meets a packet of bearer %0d whose drop it changes", bearer));
      end
      if (reason != 0) begin
        m_drop[reason-1]++;
        return;
      end
      payload = desc[55:40] - 16'd1;
      item.desc = egress_desc(desc);
      item.hdr = build_header(entry, m_local_ip, m_ttl, desc[61:56], payload);
      item.other_hdr = build_header(old_entry, m_local_ip, m_ttl, desc[61:56], payload);
      item.either = tun_open && (item.other_hdr != item.hdr);
      item.in_order = in_order;
      item.arrive = arrive;
      item.not_before = not_before;
      item.not_after = not_after;
      expq[bearer].push_back(item);
      expect_total++;
      m_packets[bearer] = m_packets[bearer] + 24'd1;
      m_octets[bearer] = m_octets[bearer] + {24'd0, payload};
      m_cumulative[bearer].push_back(m_octets[bearer]);
    endfunction

    function int m_window_count(input int bearer);
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        if (m_full[bearer][i]) count++;
      end
      return count;
    endfunction

    function logic [17:0] m_highest(input int bearer);
      logic [17:0] highest;
      highest = m_next[bearer];
      for (int i = 1; i < 16; i++) begin
        logic [17:0] sn;
        sn = sn_add(m_next[bearer], i);
        if (m_full[bearer][sn[3:0]]) highest = sn;
      end
      return highest;
    endfunction

    // Release takes up to 32 cycles after the tick, and a parked bearer up to
    // 70 more for each bearer of the slice that may be parked with it. Every
    // other bearer holding packets is taken as parked.
    function longint m_release_slack(input int bearer);
      int slice;
      int holding;
      slice = bearer >> 7;
      holding = 0;
      for (int i = slice * 128; i < slice * 128 + 128; i++) begin
        if (i != bearer && m_window_count(i) != 0) holding++;
      end
      return 32 + 70 * (holding + 1);
    endfunction

    function void m_timer_start(input int bearer, input longint low, input longint high);
      int     slice;
      longint ticks;
      longint prescale;
      slice = bearer >> 7;
      ticks = (m_t_reorder[slice] == 16'd0) ? 1 : longint'(m_t_reorder[slice]);
      prescale = longint'(m_prescale[slice]);
      if (!m_timer[bearer]) timers_running++;
      m_timer[bearer] = 1'b1;
      m_reorder_point[bearer] = sn_add(m_highest(bearer), 1);
      m_expire_low[bearer] = low - prescale + ticks * (prescale + 1);
      m_expire_high[bearer] = high + ticks * (prescale + 1) + m_release_slack(bearer);

      // one more bearer that may be parked delays every pending expiry of the slice
      for (int i = slice * 128; i < slice * 128 + 128; i++) begin
        if (i != bearer && m_timer[i]) m_expire_high[i] += 70;
      end
    endfunction

    function void m_timer_stop(input int bearer);
      if (m_timer[bearer]) timers_running--;
      m_timer[bearer] = 1'b0;
    endfunction

    // Timer rules after next-to-deliver moved or a packet was stored
    function void m_timer_update(input int bearer, input longint low, input longint high);
      bit empty;
      empty = (m_window_count(bearer) == 0);
      if (m_timer[bearer]) begin
        if (sn_distance(m_next[bearer], m_reorder_point[bearer]) < SN_HALF) begin
          m_timer_stop(bearer);
          if (!empty) m_timer_start(bearer, low, high);
        end else if (empty) begin
          m_timer_stop(bearer);
        end
      end else if (!empty) begin
        m_timer_start(bearer, low, high);
      end
    endfunction

    function void m_release_slot(input int bearer, input int arrive, input longint not_before,
                                           input longint not_after);
      logic [3:0] slot;
      slot = m_next[bearer][3:0];
      if (m_full[bearer][slot]) begin
        if (m_slot[bearer][slot][81:64] != m_next[bearer]) fail($sformatf("bench: slot of bearer %0d holds SN %0d at next %0d",
                                                                           bearer, m_slot[bearer][slot][81:64], m_next[bearer]));
        m_deliver(m_slot[bearer][slot], arrive, 1'b0, not_before, not_after);
        m_full[bearer][slot] = 1'b0;
      end
    endfunction

    // Stored run from next-to-deliver
    function void m_run(input int bearer, input int arrive, input longint not_before, input longint not_after);
      int index;
      index = 1;
      while (m_full[bearer][m_next[bearer][3:0]]) begin
        m_release_slot(bearer, arrive, not_before, (not_after == NEVER) ? NEVER : not_after + index);
        m_next[bearer] = sn_add(m_next[bearer], 1);
        index++;
      end
    endfunction

    function void m_arrival(input logic [95:0] desc, input int leg, input longint at);
      int          bearer;
      int          slice;
      logic [17:0] sn;
      int          distance;
      longint      low;
      longint      high;
      longint      not_after;
      bearer = int'(desc[90:82]);
      slice = bearer >> 7;
      sn = desc[81:64];
      low = at + 1;
      high = at + 1 + s3_slack;
      not_after = (prompt_slack >= 0) ? at + 17 + prompt_slack : NEVER;
      m_leg_count[leg]++;
      total_accepted++;
      last_arrival = at;
      egress_blocked = 1'b0;
      if (first_transfer_edge < 0) first_transfer_edge = at;
      m_arrived[bearer] = at;

      // a packet between the request and the acknowledge of a teardown
      if (m_command_open[bearer] && m_either_allowed[bearer] && !m_either_open[bearer]) begin
        m_either_open[bearer] = 1'b1;
        m_either_desc[bearer] = desc;
        return;
      end
      if (m_command_open[bearer]) fail($sformatf("bench: packet of bearer %0d sent during its command", bearer));
      if (m_timer[bearer] && high >= m_expire_low[bearer] && !m_race[bearer])
        fail($sformatf("bench: packet of bearer %0d SN %0d meets its timer expiry (%0d to %0d)", bearer, sn,
                       m_expire_low[bearer], m_expire_high[bearer]));
      if (!m_active[bearer]) begin
        m_inactive[slice]++;
        return;
      end
      distance = sn_distance(sn, m_next[bearer]);
      if (distance == 0 && m_full[bearer][sn[3:0]]) begin
        m_duplicate[slice]++;
      end else if (distance == 0) begin
        m_deliver(desc, int'(at), 1'b1, 0, latency_on ? at + 17 : (prompt_slack >= 0) ? at + 33 + prompt_slack : NEVER);
        m_next[bearer] = sn_add(m_next[bearer], 1);
        m_run(bearer, int'(at), 0, not_after);
        m_timer_update(bearer, low, high);
      end else if (distance >= SN_HALF) begin
        if (m_race[bearer]) m_stale_or_duplicate[slice]++;
        else m_stale[slice]++;
      end else if (distance <= 15) begin
        if (m_full[bearer][sn[3:0]]) begin
          if (m_race[bearer]) m_stale_or_duplicate[slice]++;
          else m_duplicate[slice]++;
        end else begin
          m_full[bearer][sn[3:0]] = 1'b1;
          m_slot[bearer][sn[3:0]] = desc;
          m_timer_update(bearer, low, high);
        end
      end else begin
        logic [17:0] new_next;
        int          shift;
        new_next = sn_add(sn, -15);
        shift = sn_distance(new_next, m_next[bearer]);
        m_overflow[slice]++;
        for (int i = 0; i < 16 && i < shift; i++) begin
          m_release_slot(bearer, int'(at), 0, not_after);
          m_next[bearer] = sn_add(m_next[bearer], 1);
        end
        m_next[bearer] = new_next;
        m_full[bearer][sn[3:0]] = 1'b1;
        m_slot[bearer][sn[3:0]] = desc;
        m_run(bearer, int'(at), 0, not_after);
        m_timer_update(bearer, low, high);
      end
    endfunction

    function void m_expire(input int bearer);
      longint low;
      longint high;
      longint not_after;
      low = m_expire_low[bearer];
      high = m_expire_high[bearer];
      not_after = strict_expiry ? high + 24 : NEVER;
      m_expiry[bearer >> 7]++;
      while (m_next[bearer] != m_reorder_point[bearer]) begin
        m_release_slot(bearer, 0, low + 1, not_after);
        m_next[bearer] = sn_add(m_next[bearer], 1);
      end
      m_run(bearer, 0, low + 1, not_after);
      m_timer_stop(bearer);
      if (m_window_count(bearer) != 0) m_timer_start(bearer, low, high);
    endfunction

    function void m_teardown(input int bearer);
      for (int i = 0; i < 16; i++) begin
        m_release_slot(bearer, 0, 0, NEVER);
        m_next[bearer] = sn_add(m_next[bearer], 1);
      end
      m_active[bearer] = 1'b0;
      m_timer_stop(bearer);
    endfunction

    function void m_clear_bearer(input int bearer);
      m_active[bearer] = 1'b0;
      m_next[bearer] = 18'd0;
      for (int i = 0; i < 16; i++) begin
        m_full[bearer][i] = 1'b0;
      end
      m_timer[bearer] = 1'b0;
      m_command_open[bearer] = 1'b0;
      m_race[bearer] = 1'b0;
      m_either_allowed[bearer] = 1'b0;
      m_either_open[bearer] = 1'b0;
      tail_transfers[bearer] = 0;
      m_arrived[bearer] = 0;
      m_qos[bearer] = 64'd0;
      m_packets[bearer] = 24'd0;
      m_octets[bearer] = 40'd0;
      m_cumulative[bearer].delete();
      m_cumulative[bearer].push_back(40'd0);
      m_egressed[bearer] = 0;
      expq[bearer].delete();
      new_seen[bearer] = 1'b0;
    endfunction

    // Reset clears everything but the held high half of the counter word
    function void m_reset();
      for (int b = 0; b < 512; b++) begin
        m_clear_bearer(b);
      end
      timers_running = 0;
      expect_total = 0;
      tail_bearers.delete();
      for (int s = 0; s < 4; s++) begin
        m_t_reorder[s] = 16'h0100;
        m_prescale[s] = 16'd0;
        m_setup_sn[s] = 18'd0;
        m_stale[s] = 0;
        m_duplicate[s] = 0;
        m_overflow[s] = 0;
        m_inactive[s] = 0;
        m_expiry[s] = 0;
        m_stale_or_duplicate[s] = 0;
        m_leg_count[s] = 0;
        m_drop[s] = 0;
      end
      for (int w = 0; w < 2; w++) begin
        for (int r = 0; r < 256; r++) begin
          m_tun[w][r] = 128'd0;
          m_tun_known[w][r] = 1'b0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        m_tun_word[i] = 32'd0;
        m_tun_word_mask[i] = 32'hFFFF_FFFF;
      end
      m_local_ip = 32'd0;
      m_ttl = 8'd64;
      m_qos_lo = 32'd0;
      m_qos_hi = 32'd0;
      m_scratch = 32'd0;
      m_egress_count = 32'd0;
      tun_open = 1'b0;
      qos_open = 1'b0;
      egress_blocked = 1'b1;
    endfunction

    // A quiet block: nothing in flight and no timer near its expiry
    function bit quiet();
      for (int l = 0; l < 4; l++) begin
        if (leg_hold[l] || leg_q[l].size() != 0) return 1'b0;
      end
      if (expect_total != 0) return 1'b0;
      if (now - last_arrival < 64 || now - last_egress < 16) return 1'b0;
      if (timers_running != 0) begin
        for (int b = 0; b < 512; b++) begin
          if (m_timer[b] && m_expire_low[b] <= now + 100) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void read_exact(input logic [31:0] value, input logic [31:0] mask);
      read_kind = 0;
      read_value = value;
      read_mask = mask;
    endfunction

    function void read_counter(input logic [31:0] value);
      if (quiet()) read_exact(value, 32'hFFFF_FFFF);
      else read_kind = 3;
    endfunction

    // A drop that may count as stale or as duplicate
    function void read_counter_range(input logic [31:0] value, input int range);
      read_counter(value);
      if (read_kind == 0 && range != 0) begin
        read_kind = 5;
        read_low = longint'(value);
        read_range = range;
      end
    endfunction

    // Mark queued packets that a tunnel write may reach before they do. In
    // a run that holds in-order packets past the encapsulator's input, those
    // keep the old entry.
    function void m_mark_either();
      logic [127:0] entry;
      logic [127:0] old_entry;
      logic [95:0]  desc;
      int           reason;
      int           old_reason;
      if (expect_total == 0) return;
      for (int b = 0; b < 512; b++) begin
        for (int i = 0; i < expq[b].size(); i++) begin
          if (tables_held && expq[b][i].in_order) continue;
          desc = expq[b][i].desc;
          desc[55:40] = desc[55:40] + 16'd1;
          reason = m_check(desc, 1'b0, entry);
          old_reason = m_check(desc, 1'b1, old_entry);
          if (reason != old_reason) begin
            fail($sformatf("bench: table access changes the drop of a queued packet of bearer %0d", b));
          end else if (reason == 0) begin
            logic [351:0] new_hdr;
            new_hdr = build_header(entry, m_local_ip, m_ttl, desc[61:56], desc[55:40] - 16'd1);
            if (new_hdr != expq[b][i].hdr) begin
              expq[b][i].other_hdr = expq[b][i].hdr;
              expq[b][i].hdr = new_hdr;
              expq[b][i].either = 1'b1;
              new_seen[b] = 1'b0;
            end
          end
        end
      end
    endfunction

    // Decode and apply an access at the edge where it starts
    function void m_cfg_start(input cfg_op_t op);
      int          unit;
      int          address;
      logic [31:0] data;
      unit = int'(op.addr[15:13]);
      address = int'(op.addr[12:0]);
      data = op.wdata;
      if (unit == 5 && op.write && (address == 10 || address == 20) && now + 1 >= measure_from && now + 1 < measure_to)
        table_reads++;
      expect_err = 1'b0;
      read_kind = 3;
      command_bearer = -1;
      command_teardown = 1'b0;
      case (unit)
        0: begin
          if (!op.write) begin
            case (address)
              0: read_exact(ID_VALUE, 32'hFFFF_FFFF);
              1: read_exact(32'd1, 32'd1);
              2: read_exact(m_scratch, 32'hFFFF_FFFF);
              8, 9, 10, 11: begin
                read_kind = 1;
                read_index = address - 8;
                read_low = longint'(snap_leg_count[address-8]);
              end
              12: begin
                read_kind = 2;
                read_low = longint'(snap_egress_count);
              end
              default: expect_err = 1'b1;
            endcase
          end else begin
            if (address == 2) m_scratch = data;
            else expect_err = 1'b1;
          end
        end
        1, 2, 3, 4: begin
          int slice;
          slice = unit - 1;
          if (!op.write) begin
            case (address)
              0: read_exact({16'd0, m_t_reorder[slice]}, 32'hFFFF_FFFF);
              1: read_exact({16'd0, m_prescale[slice]}, 32'hFFFF_FFFF);
              2: read_exact({14'd0, m_setup_sn[slice]}, 32'hFFFF_FFFF);
              3: read_exact(32'd0, 32'hFFFF_FFFF);
              8: read_counter_range(m_stale[slice], m_stale_or_duplicate[slice]);
              9: read_counter_range(m_duplicate[slice], m_stale_or_duplicate[slice]);
              10: read_counter(m_overflow[slice]);
              11: read_counter(m_inactive[slice]);
              12: read_counter(m_expiry[slice]);
              default: expect_err = 1'b1;
            endcase
          end else begin
            case (address)
              0: m_t_reorder[slice] = {1'b0, data[14:0]};
              1: m_prescale[slice] = data[15:0];
              2: m_setup_sn[slice] = data[17:0];
              3: begin
                int bearer;
                bearer = slice * 128 + int'(data[6:0]);
                if (data[9:8] == 2'b01) begin
                  if (m_active[bearer]) begin
                    expect_err = 1'b1;
                  end else begin
                    if (m_window_count(bearer) != 0) fail("bench: setup of a bearer with stored packets");
                    m_active[bearer] = 1'b1;
                    m_next[bearer] = m_setup_sn[slice];
                    m_timer_stop(bearer);
                    m_command_open[bearer] = 1'b1;
                    command_bearer = bearer;
                  end
                end else if (data[9:8] == 2'b10) begin
                  if (m_active[bearer]) m_teardown(bearer);
                  m_command_open[bearer] = 1'b1;
                  command_bearer = bearer;
                  command_teardown = 1'b1;
                end else begin
                  expect_err = 1'b1;
                end
              end
              default: expect_err = 1'b1;
            endcase
          end
        end
        5: begin
          if (!op.write) begin
            if (address >= 'h400 && address <= 'h7FF) begin
              int bearer;
              bearer = (address - 'h400) >> 1;
              if (address[0] == 1'b0) begin
                read_kind = 4;
                read_index = bearer;
                read_low = (snap_egressed_bearer == bearer) ? snap_egressed_value : m_egressed[bearer];
              end else if (m_held_known) begin
                read_exact(m_held, 32'hFFFF_FFFF);
              end
            end else begin
              case (address)
                0: read_exact(m_local_ip, 32'hFFFF_FFFF);
                1: read_exact({24'd0, m_ttl}, 32'hFFFF_FFFF);
                2, 3, 4, 5: read_counter(m_drop[address-2]);
                8: read_exact(m_qos_lo, 32'hFFFF_FFFF);
                9: read_exact(m_qos_hi, 32'hFFFF_FFFF);
                10: read_exact(32'd0, 32'hFFFF_FFFF);
                16, 17, 18, 19: read_exact(m_tun_word[address-16], m_tun_word_mask[address-16]);
                20: read_exact(32'd0, 32'hFFFF_FFFF);
                default: expect_err = 1'b1;
              endcase
            end
          end else begin
            case (address)
              0: m_local_ip = data;
              1: m_ttl = data[7:0];
              8: m_qos_lo = data;
              9: m_qos_hi = data;
              10: begin
                int bearer;
                bearer = int'(data[8:0]);
                if (!data[31]) begin
                  qos_open = 1'b1;
                  qos_open_bearer = bearer;
                  qos_open_old = m_qos[bearer];
                  m_qos[bearer] = {m_qos_hi, m_qos_lo};
                  for (int i = 0; i < expq[bearer].size(); i++) begin
                    if (!m_qos[bearer][expq[bearer][i].desc[61:56]])
                      fail($sformatf("bench: QoS write meets a queued packet of bearer %0d", bearer));
                  end
                end else begin
                  m_qos_lo = m_qos[bearer][31:0];
                  m_qos_hi = m_qos[bearer][63:32];
                end
              end
              16, 17, 18, 19: begin
                m_tun_word[address-16] = data;
                m_tun_word_mask[address-16] = 32'hFFFF_FFFF;
              end
              20: begin
                int way;
                int row;
                way = int'(data[8]);
                row = int'(data[7:0]);
                if (!data[31]) begin
                  tun_open = 1'b1;
                  tun_open_way = way;
                  tun_open_row = row;
                  tun_open_old = m_tun[way][row];
                  m_tun[way][row] = {m_tun_word[3], m_tun_word[2], m_tun_word[1], m_tun_word[0]};
                  m_tun_known[way][row] = (m_tun_word_mask[0] & m_tun_word_mask[1] & m_tun_word_mask[2] & m_tun_word_mask[3]) == 32'hFFFF_FFFF;
                  m_mark_either();
                end else begin
                  for (int i = 0; i < 4; i++) begin
                    m_tun_word[i] = m_tun[way][row][32*i +: 32];
                    m_tun_word_mask[i] = m_tun_known[way][row] ? 32'hFFFF_FFFF : 32'h0;
                  end
                  if (!m_tun_known[way][row]) m_tun_word_mask[3] = 32'h8000_0000;
                end
              end
              default: expect_err = 1'b1;
            endcase
          end
        end
        default: expect_err = 1'b1;
      endcase
      if (read_unchecked) read_kind = 3;
    endfunction

    // Check an access at the edge where its acknowledge is seen
    function void m_cfg_done(input cfg_op_t op, input logic [31:0] rdata, input bit err, input longint at);
      if (err !== expect_err)
        fail($sformatf("access %s 0x%04h data 0x%08h: cfg_err %0b, expected %0b", op.write ? "write" : "read",
                       op.addr, op.wdata, err, expect_err));
      if (!op.write && !expect_err) begin
        case (read_kind)
          0: begin
            if (((rdata ^ read_value) & read_mask) != 32'd0)
              fail($sformatf("read 0x%04h returned 0x%08h, expected 0x%08h (mask 0x%08h)", op.addr, rdata,
                             read_value, read_mask));
          end
          1, 2: begin
            longint high;
            high = (read_kind == 1) ? longint'(m_leg_count[read_index]) : longint'(m_egress_count);
            if (longint'(rdata) < read_low || longint'(rdata) > high)
              fail($sformatf("read 0x%04h returned %0d, outside %0d to %0d", op.addr, rdata, read_low, high));
          end
          5: begin
            if (longint'(rdata) < read_low || longint'(rdata) > read_low + read_range)
              fail($sformatf("read 0x%04h returned %0d, outside %0d to %0d", op.addr, rdata, read_low, read_low + read_range));
          end
          4: begin
            longint packets;
            longint high;
            packets = longint'(rdata[23:0]);
            high = longint'(m_packets[read_index]);
            m_held_known = 1'b0;
            if (packets < read_low || packets > high) begin
              fail($sformatf("counter of bearer %0d: %0d packets, outside %0d to %0d", read_index, packets, read_low, high));
            end else if (m_cumulative[read_index][packets][7:0] != rdata[31:24]) begin
              fail($sformatf("counter of bearer %0d: octet bits 7:0 0x%02h after %0d packets, expected 0x%02h", read_index,
                             rdata[31:24], packets, m_cumulative[read_index][packets][7:0]));
            end else begin
              m_held = m_cumulative[read_index][packets][39:8];
              m_held_known = 1'b1;
            end
          end
          default: ;
        endcase
      end
      if (command_bearer >= 0) begin
        m_command_open[command_bearer] = 1'b0;
        if (command_teardown) begin
          if (expq[command_bearer].size() > 2)
            fail($sformatf("teardown of bearer %0d acknowledged with %0d of its packets still to leave (SN %0d next)",
                           command_bearer, expq[command_bearer].size(), expq[command_bearer][0].desc[81:64]));
          if (expq[command_bearer].size() != 0 || m_either_open[command_bearer]) begin
            tail_transfers[command_bearer] = 2;
            tail_bearers.push_back(command_bearer);
          end
        end else if (m_either_open[command_bearer]) begin
          m_either_open[command_bearer] = 1'b0;
          m_inactive[command_bearer >> 7]++;
        end
      end
      tun_open = 1'b0;
      qos_open = 1'b0;
    endfunction

    // A packet that may go before or after its bearer's teardown, seen on egress
    function void m_either_egress(input int bearer, input logic [351:0] hdr);
      logic [95:0]  desc;
      logic [127:0] entry;
      logic [15:0]  payload;
      desc = m_either_desc[bearer];
      m_either_open[bearer] = 1'b0;
      if (!m_command_open[bearer] && tail_transfers[bearer] == 0)
        fail($sformatf("bearer %0d SN %0d, sent during its teardown, left after the acknowledge", bearer, desc[81:64]));
      if (expq[bearer].size() != 0)
        fail($sformatf("bearer %0d SN %0d, sent during its teardown, left ahead of SN %0d", bearer, desc[81:64],
                       expq[bearer][0].desc[81:64]));
      if (m_check(desc, 1'b0, entry) != 0) fail("bench: the packet sent during a teardown is not forwarded");
      payload = desc[55:40] - 16'd1;
      if (hdr !== build_header(entry, m_local_ip, m_ttl, desc[61:56], payload))
        fail($sformatf("bearer %0d SN %0d: wrong header", bearer, desc[81:64]));
      snap_egressed_bearer = bearer;
      snap_egressed_value = m_egressed[bearer];
      m_egressed[bearer]++;
      m_packets[bearer] = m_packets[bearer] + 24'd1;
      m_octets[bearer] = m_octets[bearer] + {24'd0, payload};
      m_cumulative[bearer].push_back(m_octets[bearer]);
    endfunction

    // Compare one egress transfer with the bearer's expected queue
    function void m_egress(input logic [95:0] desc, input logic [351:0] hdr, input longint at);
      int      bearer;
      int      index;
      expect_t item;
      bearer = int'(desc[90:82]);
      m_egress_count++;
      total_egress++;
      last_egress = at;
      if (egress_blocked) fail($sformatf("egress packet of bearer %0d SN %0d after reset before any arrival", bearer, desc[81:64]));
      if (desc[95:91] != 5'd0) fail($sformatf("egress descriptor bits 95:91 are 0x%02h", desc[95:91]));
      if (expq[bearer].size() == 0 && m_timer[bearer] && at > m_expire_low[bearer]) m_expire(bearer);

      // the packet sent during a teardown, handled before it
      if (m_either_open[bearer] && desc === egress_desc(m_either_desc[bearer]) &&
          (expq[bearer].size() == 0 || expq[bearer][0].desc !== desc)) begin
        m_either_egress(bearer, hdr);
        return;
      end
      if (expq[bearer].size() == 0) begin
        if (bearer == watch_bearer) watch_sn.push_back(desc[81:64]);
        else fail($sformatf("unexpected egress packet: bearer %0d SN %0d handle 0x%010h length %0d", bearer, desc[81:64],
                            desc[39:0], desc[55:40]));
        return;
      end
      index = 0;
      if (bearer == watch_bearer) begin
        watch_sn.push_back(desc[81:64]);
        foreach (expq[bearer][i]) begin
          if (expq[bearer][i].desc === desc) begin
            index = i;
            break;
          end
        end
      end
      item = expq[bearer][index];
      expq[bearer].delete(index);
      expect_total--;
      snap_egressed_bearer = bearer;
      snap_egressed_value = m_egressed[bearer];
      m_egressed[bearer]++;
      last_out_edge[bearer] = at;
      if (desc !== item.desc) begin
        string where;
        where = "";
        for (int i = 0; i < expq[bearer].size(); i++) begin
          if (expq[bearer][i].desc == desc) where = $sformatf(" (expected %0d places later)", i + 1);
        end
        fail($sformatf("bearer %0d: egress SN %0d handle 0x%010h length %0d, expected SN %0d handle 0x%010h length %0d%s",
                       bearer, desc[81:64], desc[39:0], desc[55:40], item.desc[81:64], item.desc[39:0],
                       item.desc[55:40], where));
        return;
      end
      if (hdr !== item.hdr) begin
        if (item.either && hdr === item.other_hdr) begin
          if (new_seen[bearer]) fail($sformatf("bearer %0d SN %0d: old tunnel data after a packet with the new", bearer, desc[81:64]));
        end else begin
          for (int i = 0; i < 44; i++) begin
            if (hdr[351-8*i -: 8] !== item.hdr[351-8*i -: 8]) begin
              fail($sformatf("bearer %0d SN %0d: header octet %0d is 0x%02h, expected 0x%02h", bearer, desc[81:64], i,
                             hdr[351-8*i -: 8], item.hdr[351-8*i -: 8]));
              break;
            end
          end
        end
      end else if (item.either) begin
        new_seen[bearer] = 1'b1;
      end
      if (at < item.not_before)
        fail($sformatf("bearer %0d SN %0d released at %0d, before its timer allows (%0d)", bearer, desc[81:64], at, item.not_before));
      if (at > item.not_after)
        fail($sformatf("bearer %0d SN %0d left at %0d, later than %0d", bearer, desc[81:64], at, item.not_after));
      if (item.in_order && latency_on) begin
        int latency;
        latency = int'(at) - item.arrive;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > 17) fail($sformatf("bearer %0d SN %0d: latency %0d cycles", bearer, desc[81:64], latency));
      end
    endfunction

    // A packet of a torn-down bearer that is not among the two egress
    // transfers after the acknowledge fails. One sent during the teardown and
    // not seen by then went after it, and so did one that an empty egress
    // stage no longer holds. A watched bearer is left to its own case.
    function void tail_close(input int bearer);
      if (expq[bearer].size() != 0 && bearer != watch_bearer)
        fail($sformatf("teardown of bearer %0d: SN %0d not among the two egress transfers after the acknowledge", bearer,
                       expq[bearer][0].desc[81:64]));
      if (m_either_open[bearer]) begin
        m_either_open[bearer] = 1'b0;
        m_inactive[bearer >> 7]++;
      end
      tail_transfers[bearer] = 0;
    endfunction

    function void tail_step(input bit transfer);
      for (int i = tail_bearers.size() - 1; i >= 0; i--) begin
        int bearer;
        bearer = tail_bearers[i];
        if (transfer) tail_transfers[bearer]--;
        if (tail_transfers[bearer] == 0 || (!transfer && expq[bearer].size() == 0)) begin
          tail_close(bearer);
          tail_bearers.delete(i);
        end
      end
    endfunction

    // ---------------------------------------------------------------- drivers

    // An access open at reset ends without an acknowledge
    function void cfg_lose();
      cfg_result_lost[cfg_cur.id] = 1'b1;
      cfg_result_err[cfg_cur.id] = 1'b0;
      cfg_result_data[cfg_cur.id] = 32'd0;
      cfg_done_id = cfg_cur.id;
      cfg_state = 0;
      tun_open = 1'b0;
      qos_open = 1'b0;
      if (command_bearer >= 0) m_command_open[command_bearer] = 1'b0;
    endfunction

    function bit egress_choice();
      case (egress_mode)
        0: return 1'b1;
        1: return ($urandom % 100) < egress_percent;
        2: return 1'b0;
        3: begin
          if (egress_run <= 0) begin
            egress_state = !egress_state;
            egress_run = 1 + int'($urandom % egress_burst);
          end
          egress_run--;
          return egress_state;
        end
        default: return (now % egress_period) == 0;
      endcase
    endfunction

    // One cycle of the bench at the falling edge: sample, check, drive
    function void cycle();
      bit          reset_now_low;
      bit          ready;
      logic [95:0] desc;

      now++;
      for (int l = 0; l < 4; l++) begin
        snap_leg_count[l] = m_leg_count[l];
      end
      snap_egress_count = m_egress_count;
      snap_egressed_bearer = -1;

      // watchdog
      if (now > watchdog_limit && !finished) begin
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
        $finish;
      end

      // reset: outputs quiet while rst_n is seen at 0
      if (checks_on && reset_prev_low) begin
        if (leg_ready !== 4'd0) fail($sformatf("leg ready 0x%0h while rst_n is 0", leg_ready));
        if (egr_valid !== 1'b0) fail("egr_valid while rst_n is 0");
        if (cfg_ack !== 1'b0) fail("cfg_ack while rst_n is 0");
      end
      if (reset_prev_low) begin
        walk_done = 1'b0;
        walk_count = 0;
        walk_reported = 1'b0;
      end else if (!walk_done) begin
        walk_count++;
        if (leg_ready != 4'd0) begin
          walk_done = 1'b1;
          walk_end_edge = now;
        end else if (checks_on && walk_count > WALK_LIMIT && !walk_reported) begin
          fail($sformatf("legs not ready %0d cycles after reset", walk_count));
          walk_reported = 1'b1;
        end
        if (checks_on && cfg_ack === 1'b1) fail("cfg_ack before the reset walk ended");
      end

      // egress sink
      ready = egress_choice();
      if (!checks_on) ready = $urandom % 2;
      egr_ready = ready;
      if (checks_on && egress_hold_prev) begin
        if (egr_valid !== 1'b1) fail("egr_valid fell without a transfer");
        else if (egr_desc !== egress_prev_desc || egr_hdr !== egress_prev_hdr) fail("egress data changed without a transfer");
      end
      egress_hold_prev = egr_valid && !ready && reset_left == 0;
      egress_prev_desc = egr_desc;
      egress_prev_hdr = egr_hdr;
      if (checks_on && egr_valid === 1'b1 && ready) begin
        m_egress(egr_desc, egr_hdr, now + 1);
        if (now + 1 >= measure_from && now + 1 < measure_to) measure_count++;
        tail_step(1'b1);
      end else if (checks_on && egr_valid !== 1'b1 && tail_bearers.size() != 0) begin
        tail_step(1'b0);
      end

      // timer expiries
      if (checks_on && timers_running > 0) begin
        for (int b = 0; b < 512; b++) begin
          if (m_timer[b] && m_expire_high[b] <= now + 1) m_expire(b);
        end
      end

      // late packets
      if (checks_on && expect_total > 0 && now % 16 == 0) begin
        for (int b = 0; b < 512; b++) begin
          if (expq[b].size() != 0 && expq[b][0].not_after < now) begin
            fail($sformatf("bearer %0d SN %0d has not left by %0d", b, expq[b][0].desc[81:64], expq[b][0].not_after));
            expq[b][0].not_after = NEVER;
          end
        end
      end

      // legs
      for (int l = 0; l < 4; l++) begin
        if (!checks_on) begin
          leg_valid[l] = leg_random ? 1'($urandom) : 1'b0;
          leg_desc[l] = {$urandom, $urandom, $urandom};
          continue;
        end
        if (!leg_hold[l] && leg_q[l].size() != 0 && leg_q[l][0].not_before <= now + 1 &&
            ($urandom % 100) >= leg_idle_percent[l]) begin
          leg_cur[l] = leg_q[l].pop_front();
          leg_hold[l] = 1'b1;
        end
        leg_ready_seen[l] = leg_ready[l];
        leg_valid[l] = leg_hold[l];
        leg_desc[l] = leg_hold[l] ? leg_cur[l].desc : {$urandom, $urandom, $urandom};
        if (leg_hold[l] && leg_ready[l] === 1'b1) begin
          m_arrival(leg_cur[l].desc, l, now + 1);
          leg_hold[l] = 1'b0;
        end
      end

      // register port
      if (!checks_on) begin
        cfg_req = cfg_random ? 1'($urandom) : 1'b0;
        cfg_write = 1'($urandom);
        cfg_addr = 16'($urandom);
        cfg_wdata = $urandom;
      end else begin
        if (cfg_state == 2) begin
          if (cfg_ack === 1'b1) fail("cfg_ack longer than one cycle");
          cfg_state = 0;
        end
        if (cfg_state == 1 && !cfg_started) begin
          if (reset_left > 0) begin
            cfg_lose();
          end else if (walk_done) begin
            cfg_started = 1'b1;
            cfg_start_edge = now + 1;
            m_cfg_start(cfg_cur);
          end
        end else if (cfg_state == 1) begin
          if (cfg_ack === 1'b1) begin
            cfg_result_data[cfg_cur.id] = cfg_rdata;
            cfg_result_err[cfg_cur.id] = cfg_err;
            cfg_result_lost[cfg_cur.id] = 1'b0;
            cfg_result_edge[cfg_cur.id] = now + 1;
            if (now + 1 - cfg_start_edge > cfg_cur.max_latency)
              fail($sformatf("access 0x%04h acknowledged after %0d cycles, bound %0d", cfg_cur.addr, now + 1 - cfg_start_edge,
                             cfg_cur.max_latency));
            m_cfg_done(cfg_cur, cfg_rdata, cfg_err, now + 1);
            total_accesses++;
            cfg_done_id = cfg_cur.id;
            cfg_state = 2;
          end else if (reset_left > 0) begin
            cfg_lose();
          end else if (now + 1 - cfg_start_edge == CFG_LIMIT) begin
            fail($sformatf("access 0x%04h not acknowledged within %0d cycles", cfg_cur.addr, CFG_LIMIT));
          end
        end else if (cfg_state == 0 && cfg_ack === 1'b1) begin
          if (walk_done) fail("cfg_ack without an open access");
        end
        if (cfg_state == 0) begin
          if (cfg_q.size() != 0 && reset_left == 0 && !reset_prev_low) begin
            cfg_cur = cfg_q.pop_front();
            cfg_state = 1;
            cfg_started = walk_done;
            cfg_start_edge = now + 1;
            cfg_req = 1'b1;
            cfg_write = cfg_cur.write;
            cfg_addr = cfg_cur.addr;
            cfg_wdata = cfg_cur.wdata;
            if (walk_done) m_cfg_start(cfg_cur);
          end else begin
            cfg_req = 1'b0;
            cfg_write = 1'($urandom);
            cfg_addr = 16'($urandom);
            cfg_wdata = $urandom;
          end
        end
      end

      // reset
      reset_now_low = (reset_left > 0);
      if (reset_now_low) begin
        reset_left--;
        if (checks_on) m_reset();
        for (int l = 0; l < 4; l++) begin
          if (!leg_hold[l] && leg_q[l].size() == 0) leg_valid[l] = 1'b0;
        end
      end
      rst_n = !reset_now_low;
      reset_prev_low = reset_now_low;

      -> monitor_done;
    endfunction

    // legN_ready must not follow legN_valid within a cycle
    function void check_ready(input logic [3:0] ready_late);
      if (checks_on && !finished) begin
        for (int l = 0; l < 4; l++) begin
          if (ready_late[l] !== leg_ready_seen[l] && reset_left == 0 && !reset_prev_low)
            fail($sformatf("leg%0d_ready changed within the cycle after leg%0d_valid changed", l, l));
        end
      end
    endfunction

    // ---------------------------------------------------------------- test steps

    task wait_cycles(input int count);
      repeat (count) @(monitor_done);
    endtask

    task cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int max_latency,
                              output logic [31:0] rdata, output bit err, output bit lost);
      cfg_op_t op;
      op.id = cfg_next_id;
      cfg_next_id++;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      op.max_latency = max_latency;
      cfg_q.push_back(op);
      wait (cfg_done_id >= op.id);
      rdata = cfg_result_data[op.id];
      err = cfg_result_err[op.id];
      lost = cfg_result_lost[op.id];
    endtask

    task cfg_wr(input logic [15:0] addr, input logic [31:0] wdata);
      logic [31:0] rdata;
      bit          err;
      bit          lost;
      cfg_access(1'b1, addr, wdata, CFG_LIMIT, rdata, err, lost);
    endtask

    task cfg_rd(input logic [15:0] addr, output logic [31:0] rdata);
      bit err;
      bit lost;
      cfg_access(1'b0, addr, 32'd0, (addr[15:13] == 3'd5 && addr[12:10] == 3'd1) ? 64 : CFG_LIMIT, rdata, err, lost);
    endtask

    // A read whose value the caller judges
    task cfg_rd_unchecked(input logic [15:0] addr, output logic [31:0] rdata);
      read_unchecked = 1'b1;
      cfg_rd(addr, rdata);
      read_unchecked = 1'b0;
    endtask

    task cfg_check(input logic [15:0] addr);
      logic [31:0] rdata;
      cfg_rd(addr, rdata);
    endtask

    task apply_reset(input int cycles);
      reset_left = cycles;
      wait (reset_left == 0);
      wait (walk_done);
    endtask

    task slice_timer(input int slice, input int ticks, input int prescale);
      cfg_wr(slice_reg(slice, 0), ticks);
      cfg_wr(slice_reg(slice, 1), prescale);
    endtask

    function logic [127:0] tunnel_entry(input logic [14:0] key, input int variant);
      logic [31:0] teid;
      logic [31:0] remote;
      teid = {key, 1'b1, 16'(16'h3A00 + variant * 16'h0111)};
      remote = {8'd10, 8'(variant), 16'h0107 + 16'(variant)};
      return make_entry(1'b1, key, teid, remote, 6'(10 + variant * 7), 16'(16'hC350 + variant * 3))
           | {102'd0, 26'h155_5555 ^ 26'({key, 11'(variant)})};
    endfunction

    task tunnel_write(input int way, input int row, input logic [127:0] entry);
      for (int i = 0; i < 4; i++) begin
        logic [31:0] word;
        word = entry[32*i +: 32];
        if (m_tun_word[i] != word || m_tun_word_mask[i] != 32'hFFFF_FFFF) cfg_wr(encap_reg(16 + i), word);
      end
      cfg_wr(encap_reg(20), {23'd0, 1'(way), 8'(row)});
    endtask

    task tunnel_add(input int bearer, input int qfi, input int variant);
      logic [14:0] key;
      key = {9'(bearer), 6'(qfi)};
      if (!m_tun[0][hash0(key)][127] || m_tun[0][hash0(key)][126:112] == key) begin
        tunnel_write(0, int'(hash0(key)), tunnel_entry(key, variant));
      end else if (!m_tun[1][hash1(key)][127] || m_tun[1][hash1(key)][126:112] == key) begin
        tunnel_write(1, int'(hash1(key)), tunnel_entry(key, variant));
      end else begin
        fail($sformatf("bench: no free tunnel row for bearer %0d QFI %0d", bearer, qfi));
      end
    endtask

    // A QoS flow whose tunnel key has a free row in either way
    function int free_qfi(input int bearer);
      for (int i = 0; i < 64; i++) begin
        logic [14:0] key;
        key = {9'(bearer), 6'((bearer * 7 + i) % 64)};
        if (!m_tun[0][hash0(key)][127] || !m_tun[1][hash1(key)][127]) return (bearer * 7 + i) % 64;
      end
      fail($sformatf("bench: no free tunnel row for bearer %0d", bearer));
      return 0;
    endfunction

    task qos_allow(input int bearer, input logic [63:0] mask);
      if (m_qos_lo != mask[31:0]) cfg_wr(encap_reg(8), mask[31:0]);
      if (m_qos_hi != mask[63:32]) cfg_wr(encap_reg(9), mask[63:32]);
      cfg_wr(encap_reg(10), 32'(bearer));
    endtask

    task bearer_setup(input int bearer, input int first_sn);
      int slice;
      slice = bearer >> 7;
      if (m_setup_sn[slice] != 18'(first_sn)) cfg_wr(slice_reg(slice, 2), first_sn);
      cfg_wr(slice_reg(slice, 3), 32'h100 | (bearer & 127));
      send_sn[bearer] = 18'(first_sn);
    endtask

    task bearer_teardown(input int bearer);
      cfg_wr(slice_reg(bearer >> 7, 3), 32'h200 | (bearer & 127));
    endtask

    // Allowed QoS flow and tunnel of a bearer that is set up
    task bearer_route(input int bearer, input int qfi, input int leg);
      qos_allow(bearer, 64'd1 << qfi);
      tunnel_add(bearer, qfi, 0);
      bearer_qfi[bearer] = qfi;
      bearer_leg[bearer] = leg;
    endtask

    // Setup, allowed QoS flow and tunnel of a bearer, as software does it
    task bearer_up(input int bearer, input int first_sn, input int qfi, input int leg);
      if (qfi < 0) qfi = free_qfi(bearer);
      bearer_setup(bearer, first_sn);
      qos_allow(bearer, 64'd1 << qfi);
      tunnel_add(bearer, qfi, 0);
      bearer_qfi[bearer] = qfi;
      bearer_leg[bearer] = leg;
    endtask

    // A bearer set up and routed, whatever an earlier step left
    task bearer_ready(input int bearer, input int leg);
      if (!m_active[bearer]) bearer_setup(bearer, 0);
      if (!m_qos[bearer][bearer_qfi[bearer]]) bearer_route(bearer, free_qfi(bearer), leg);
      bearer_leg[bearer] = leg;
    endtask

    function logic [95:0] packet(input int bearer, input int sn, input int length, input int qfi);
      logic [95:0] desc;
      desc[39:0] = {8'($urandom), $urandom};
      desc[55:40] = 16'(length);
      desc[63] = 1'b1;
      desc[62] = 1'($urandom);
      desc[61:56] = 6'(qfi);
      desc[81:64] = 18'(sn);
      desc[90:82] = 9'(bearer);
      desc[95:91] = 5'($urandom);
      return desc;
    endfunction

    function void send_desc(input int leg, input logic [95:0] desc, input longint not_before);
      leg_item_t item;
      item.desc = desc;
      item.not_before = not_before;
      leg_q[leg].push_back(item);
    endfunction

    // A packet of a configured bearer on its own leg
    function void send(input int bearer, input int sn);
      send_desc(bearer_leg[bearer], packet(bearer, sn, 64 + int'($urandom % 1400), bearer_qfi[bearer]), 0);
    endfunction

    // The bearer's next packet in order
    function void send_next(input int bearer);
      send(bearer, int'(send_sn[bearer]));
      send_sn[bearer] = sn_add(send_sn[bearer], 1);
    endfunction

    function bit legs_idle();
      for (int l = 0; l < 4; l++) begin
        if (leg_hold[l] || leg_q[l].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    task wait_leg(input int leg, input int limit);
      int waited;
      waited = 0;
      while ((leg_hold[leg] || leg_q[leg].size() != 0) && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      if (leg_hold[leg] || leg_q[leg].size() != 0) fail($sformatf("leg %0d still busy", leg));
    endtask

    task wait_legs(input int limit);
      int waited;
      waited = 0;
      while (!legs_idle() && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      if (!legs_idle()) fail("legs still busy");
    endtask

    // Wait until every expected packet has left; stored packets may remain if allowed
    task drain(input int limit, input bit allow_stored);
      int waited;
      waited = 0;
      while (waited < limit && !(legs_idle() && expect_total == 0 && (allow_stored || timers_running == 0))) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("drain: %0d packets still expected, legs idle %0b, timers %0d", expect_total, legs_idle(),
                       timers_running));
        for (int b = 0; b < 512; b++) begin
          if (expq[b].size() != 0)
            $display("  bearer %0d waits for SN %0d (%0d queued)", b, expq[b][0].desc[81:64], expq[b].size());
        end
      end
      wait_cycles(drain_tail);
    endtask

    task wait_quiet();
      int waited;
      waited = 0;
      while (!quiet() && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      if (!quiet()) fail("block never became quiet");
    endtask

    // Every counter of the listed slices, the encapsulator and the top, at quiet
    task check_counters(input logic [3:0] slices);
      wait_quiet();
      for (int s = 0; s < 4; s++) begin
        if (slices[s]) begin
          logic [31:0] stale;
          logic [31:0] duplicate;
          for (int a = 8; a <= 12; a++) begin
            cfg_check(slice_reg(s, a));
          end

          // drops that could go either way add up
          if (m_stale_or_duplicate[s] != 0) begin
            cfg_rd(slice_reg(s, 8), stale);
            cfg_rd(slice_reg(s, 9), duplicate);
            if (stale + duplicate != m_stale[s] + m_duplicate[s] + 32'(m_stale_or_duplicate[s]))
              fail($sformatf("slice %0d: %0d stale and %0d duplicate drops, expected %0d together", s, stale, duplicate,
                             m_stale[s] + m_duplicate[s] + 32'(m_stale_or_duplicate[s])));
          end
        end
      end
      for (int a = 2; a <= 5; a++) begin
        cfg_check(encap_reg(a));
      end
      for (int a = 8; a <= 12; a++) begin
        cfg_check(top_reg(a));
      end
    endtask

    task check_bearer_counter(input int bearer);
      cfg_check(encap_reg('h400 + 2 * bearer));
      cfg_check(encap_reg('h401 + 2 * bearer));
    endtask

    // A value that a task set itself is read back through a function, because
    // the simulator may keep the task's own write across a wait.
    function longint first_transfer();
      return first_transfer_edge;
    endfunction

    function int measured();
      return measure_count;
    endfunction

    function int table_read_count();
      return table_reads;
    endfunction

    function longint last_egress_edge();
      return last_egress;
    endfunction

    function longint last_access_edge();
      return cfg_result_edge[cfg_next_id - 1];
    endfunction

    task measure(input longint from, input longint length, output real rate);
      measure_from = from;
      measure_to = from + length;
      measure_count = 0;
      while (now < measure_to + 2) wait_cycles(1);
      rate = $itor(measured()) / $itor(length);
      measure_from = NEVER;
      measure_to = NEVER;
    endtask

    // The first reset starts from an unknown state, so the outputs are judged
    // only once the reset pipeline has acted.
    task start_run(input longint limit);
      watchdog_limit = limit;
      reset_left = 20;
      wait_cycles(POWER_ON_GRACE);
      checks_on = 1'b1;
      m_reset();
      wait (reset_left == 0);
      wait (walk_done);
    endtask

    // A pattern such as "A2 A1 A0 A3" of bearers a and b, repeated on one leg
    // for about the given number of packets, with each number counted from
    // the bearer's next SN at the start of its repetition, and its rate over
    // a window in steady state. A floor below 1.0 marks a measurement.
    task send_pattern(input int a, input int b, input int leg, input string pattern, input int packets,
                      input int window, input real floor, output real rate);
      int who [$];
      int offset [$];
      int span [2];
      int repeats;
      int i;

      span[0] = 0;
      span[1] = 0;
      i = 0;
      while (i < pattern.len()) begin
        if (pattern.getc(i) == "A" || pattern.getc(i) == "B") begin
          int value;
          who.push_back((pattern.getc(i) == "B") ? 1 : 0);
          value = 0;
          i++;
          while (i < pattern.len() && pattern.getc(i) >= "0" && pattern.getc(i) <= "9") begin
            value = value * 10 + int'(pattern.getc(i) - "0");
            i++;
          end
          offset.push_back(value);
          if (value + 1 > span[who[$]]) span[who[$]] = value + 1;
        end else begin
          i++;
        end
      end

      repeats = (packets + who.size() - 1) / who.size();
      for (int r = 0; r < repeats; r++) begin
        for (int k = 0; k < who.size(); k++) begin
          int bearer;
          bearer = (who[k] == 1) ? b : a;
          send_desc(leg, packet(bearer, int'(sn_add(send_sn[bearer], offset[k])), 100 + k, bearer_qfi[bearer]), 0);
        end
        send_sn[a] = sn_add(send_sn[a], span[0]);
        send_sn[b] = sn_add(send_sn[b], span[1]);
      end
      measure(now + 40, window, rate);
      drain(4000, 1'b0);
      if (floor < 1.0) $display("workload: pattern %s %0.3f, measured, floor %0.3f", pattern, rate, floor);
      else $display("workload: pattern %s %0.3f", pattern, rate);
      if (rate < floor) fail($sformatf("pattern %s: %0.3f packets per cycle, below %0.3f", pattern, rate, floor));
    endtask

    // "A4 A3 A2 A1" for name A from 4 to 1, counting up or down
    function string run_of(input string name, input int from, input int to);
      string text;
      text = $sformatf("%s%0d", name, from);
      for (int n = from; n != to; ) begin
        n += (to > from) ? 1 : -1;
        text = {text, $sformatf(" %s%0d", name, n)};
      end
      return text;
    endfunction

    // ---------------------------------------------------------------- runs

    // Sustained workload: the DR-2 interleave, a 128-bearer rotation with parked bearers, all legs,
    // multi-packet releases against in-order packets
    task run_workload();
      real rate_interleave;
      real rate_rotation;
      real rate_all;
      real rate_release;
      real rate_pattern;
      real rate_scan;
      real rate_timers;
      real rate_runs;
      real rate;
      string patterns [$];
      int  turns [5];
      int  turn_windows [5];
      int  a;
      int  b;
      int  pair;

      start_run(60000);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 0);
      end
      for (int i = 0; i < 16; i++) begin
        bearer_up(i, 0, -1, (i < 2) ? 0 : 3);
      end
      for (int i = 128; i < 256; i++) begin
        bearer_up(i, 0, -1, (i < 136) ? 1 : (i & 1));
      end
      for (int i = 256; i < 272; i++) begin
        bearer_up(i, 0, -1, 2);
      end
      for (int i = 384; i < 400; i++) begin
        bearer_up(i, 0, -1, 2 + (i & 1));
      end

      // interleave of two bearers into slice 0: A1 B0 A0 B1 A3 B2 A2 B3
      a = 0;
      b = 1;
      pair = 0;
      for (int i = 0; i < 300; i++) begin
        send(a, pair + 1);
        send(b, pair);
        send(a, pair);
        send(b, pair + 1);
        pair += 2;
      end
      send_sn[a] = 18'(pair);
      send_sn[b] = 18'(pair);
      measure(now + 120, 900, rate_interleave);
      drain(3000, 1'b0);

      // slice 1: eight parked bearers with a gap, 120 bearers in rotation on two legs
      for (int i = 128; i < 136; i++) begin
        send(i, 1);
      end
      wait_cycles(40);
      for (int round = 0; round < 10; round++) begin
        for (int i = 136; i < 256; i++) begin
          send_desc(i & 1, packet(i, round, 64 + int'($urandom % 1400), bearer_qfi[i]), 0);
        end
      end
      for (int i = 136; i < 256; i++) begin
        send_sn[i] = 18'd10;
      end
      measure(now + 120, 900, rate_rotation);
      drain(3000, 1'b1);

      // every leg offering: all 128 bearers of slice 1 rotate, parked ones store
      for (int i = 128; i < 136; i++) begin
        send_sn[i] = 18'd2;
      end
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 128; i++) begin
          send_next(128 + i);
          if (i % 4 == 0) begin
            send(a, int'(send_sn[a]) + 1);
            send(a, int'(send_sn[a]));
            send_sn[a] = sn_add(send_sn[a], 2);
          end
          if (i % 4 == 2) begin
            send(b, int'(send_sn[b]) + 1);
            send(b, int'(send_sn[b]));
            send_sn[b] = sn_add(send_sn[b], 2);
          end
          send_next(256 + (i % 16));
          send_next(384 + (i % 16));
          send_next(2 + (i % 14));
          send_next(384 + ((i + 7) % 16));
        end
      end
      measure(now + 150, 900, rate_all);
      wait_legs(6000);

      // close the parked bearers' gaps
      for (int i = 128; i < 136; i++) begin
        send(i, 0);
      end
      drain(4000, 1'b0);

      // the same interleave into each of the other slices
      for (int s = 1; s < 4; s++) begin
        a = s * 128 + 2;
        b = s * 128 + 3;
        bearer_leg[a] = s;
        bearer_leg[b] = s;
        for (int i = 0; i < 200; i++) begin
          send(a, int'(send_sn[a]) + 1);
          send(b, int'(send_sn[b]));
          send(a, int'(send_sn[a]));
          send(b, int'(send_sn[b]) + 1);
          send_sn[a] = sn_add(send_sn[a], 2);
          send_sn[b] = sn_add(send_sn[b], 2);
        end
        measure(now + 100, 600, rate);
        if (rate < rate_interleave) rate_interleave = rate;
        drain(2000, 1'b0);
      end

      // two-packet releases against in-order packets of another bearer
      rate_release = 1.0;
      rate_pattern = 1.0;
      for (int s = 0; s < 4; s++) begin
        a = (s == 0) ? 0 : s * 128 + 2;
        b = (s == 0) ? 1 : s * 128 + 3;
        for (int i = 0; i < 100; i++) begin
          send_desc(s, packet(a, int'(sn_add(send_sn[a], 2)), 130, bearer_qfi[a]), 0);
          send_desc(s, packet(a, int'(sn_add(send_sn[a], 1)), 131, bearer_qfi[a]), 0);
          send_desc(s, packet(b, int'(send_sn[b]), 132, bearer_qfi[b]), 0);
          send_desc(s, packet(a, int'(send_sn[a]), 133, bearer_qfi[a]), 0);
          send_desc(s, packet(b, int'(sn_add(send_sn[b], 1)), 134, bearer_qfi[b]), 0);
          send_sn[a] = sn_add(send_sn[a], 3);
          send_sn[b] = sn_add(send_sn[b], 2);
        end
        measure(now + 60, 400, rate);
        if (rate < rate_release) rate_release = rate;
        drain(2000, 1'b0);
        for (int i = 0; i < 80; i++) begin
          send_desc(s, packet(a, int'(sn_add(send_sn[a], 2)), 120, bearer_qfi[a]), 0);
          send_desc(s, packet(a, int'(sn_add(send_sn[a], 1)), 121, bearer_qfi[a]), 0);
          send_desc(s, packet(b, int'(send_sn[b]), 122, bearer_qfi[b]), 0);
          send_desc(s, packet(a, int'(send_sn[a]), 123, bearer_qfi[a]), 0);
          send_desc(s, packet(b, int'(sn_add(send_sn[b], 1)), 124, bearer_qfi[b]), 0);
          send_desc(s, packet(b, int'(sn_add(send_sn[b], 2)), 125, bearer_qfi[b]), 0);
          send_sn[a] = sn_add(send_sn[a], 3);
          send_sn[b] = sn_add(send_sn[b], 3);
        end
        measure(now + 60, 420, rate);
        if (rate < rate_pattern) rate_pattern = rate;
        drain(2000, 1'b0);
      end
      if (rate_release < 1.0)
        fail($sformatf("pattern A2 A1 B0 A0 B1: %0.3f packets per cycle, below 1.0", rate_release));
      if (rate_pattern < 1.0)
        fail($sformatf("pattern A2 A1 B0 A0 B1 B2: %0.3f packets per cycle, below 1.0", rate_pattern));

      // 40 bearers of every slice in rotation, more than the largest cache,
      // so that each packet misses it, after a scan of parked bearers has
      // ended. The scan also reads a parked bearer whose timer runs on, so
      // the next scan waits for it.
      for (int i = 16; i < 40; i++) begin
        bearer_up(i, 0, -1, 0);
        bearer_up(256 + i, 0, -1, 2);
        bearer_up(384 + i, 0, -1, 3);
      end
      for (int s = 0; s < 4; s++) begin
        if (!m_active[s * 128 + 100]) bearer_setup(s * 128 + 100, 0);
        send_desc(s, packet(s * 128 + 100, int'(sn_add(m_next[s * 128 + 100], 1)), 91, 0), 0);
      end
      wait_legs(100);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 200, 0);
      end
      for (int i = 0; i < 40; i++) begin
        for (int s = 0; s < 4; s++) begin
          send_desc(s, packet(s * 128 + i, int'(sn_add(m_next[s * 128 + i], 1)), 90, bearer_qfi[s * 128 + i]), 0);
        end
      end
      wait_legs(500);
      drain(4000, 1'b1);
      wait_cycles(300);
      rate_scan = 1.0;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 40; i++) begin
          send_sn[s * 128 + i] = m_next[s * 128 + i];
        end
        for (int round = 0; round < 10; round++) begin
          for (int i = 0; i < 40; i++) begin
            send_desc((s + (i & 1)) % 4, packet(s * 128 + i, int'(send_sn[s * 128 + i]), 64 + int'($urandom % 1400),
                                               bearer_qfi[s * 128 + i]), 0);
            send_sn[s * 128 + i] = sn_add(send_sn[s * 128 + i], 1);
          end
        end
        measure(now + 60, 300, rate);
        if (rate < rate_scan) rate_scan = rate;
        drain(2000, 1'b1);
      end

      rate_timers = 1.0;

      // In-order traffic while the timers of every cached bearer have just
      // started with the longest time, at 101 cycles a tick. Each of 32
      // bearers stores SN next + 15 and then takes next to next + 13, which
      // leaves its timer running.
      for (int s = 0; s < 4; s++) begin
        send_desc(s, packet(s * 128 + 100, int'(m_next[s * 128 + 100]), 92, 0), 0);
      end
      drain(200, 1'b0);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 100);
        for (int i = 0; i < 32; i++) begin
          send_desc(s, packet(s * 128 + i, int'(sn_add(send_sn[s * 128 + i], 15)), 93, bearer_qfi[s * 128 + i]), 0);
        end
        wait_legs(200);
        for (int round = 0; round < 14; round++) begin
          for (int i = 0; i < 32; i++) begin
            send_desc((s + (i & 1)) % 4, packet(s * 128 + i, int'(send_sn[s * 128 + i]), 64 + int'($urandom % 1400),
                                               bearer_qfi[s * 128 + i]), 0);
            send_sn[s * 128 + i] = sn_add(send_sn[s * 128 + i], 1);
          end
        end
        measure(now + 40, 250, rate);
        if (rate < rate_timers) rate_timers = rate;
        drain(2000, 1'b1);
        for (int i = 0; i < 32; i++) begin
          send_next(s * 128 + i);
          send_sn[s * 128 + i] = sn_add(send_sn[s * 128 + i], 1);
        end
        drain(500, 1'b0);
        slice_timer(s, 16'h7FFF, 0);
      end

      // Longer releases in slice 0, one leg, with the timers out of the way.
      // Those of A meet in-order packets of B, of A itself, or both, in
      // consecutive cycles.
      slice_timer(0, 16'h7FFF, 16'hFFFF);
      send_sn[0] = m_next[0];
      send_sn[1] = m_next[1];
      patterns = '{"A3 A2 A1 B0 A0 B1 B2 B3",
                   "A4 A3 A2 A1 B0 A0 B1 B2 B3 B4",
                   "A6 A5 A4 A3 A2 A1 B0 A0 B1 B2 B3 B4 B5 B6",
                   "A8 A7 A6 A5 A4 A3 A2 A1 B0 A0 B1 B2 B3 B4 B5 B6 B7 B8",
                   "A5 A4 A3 A2 A1 B0 A0 B1",
                   "A8 A7 A6 A5 A4 A3 A2 A1 B0 A0",
                   "A2 A1 A0 A3",
                   "A4 A3 A2 A1 A0 A5",
                   "A4 A3 A2 A1 A0 A5 A6 A7 A8",
                   "A4 A3 A2 A1 B0 A0 A5 B1 A6 B2 B3"};
      turns = '{2, 3, 4, 6, 8};
      turn_windows = '{168, 160, 975, 190, 200};
      rate_runs = 1.0;
      foreach (patterns[k]) begin
        send_pattern(0, 1, 0, patterns[k], 240, 160, 1.0, rate);
        if (rate < rate_runs) rate_runs = rate;
      end

      // Rates for the documents, kept out of the figure. Each floor lies a
      // little under the rate that the design moves now, so the run fails if
      // the rate falls further. A release of k packets followed by 16 or 20
      // in-order packets of B takes one cycle more than its k + 18 or k + 22
      // packets (none more for k = 1), and A's run of 16 followed by 1, 4 or
      // 8 in-order packets of its own moves 17 in 30, 20 in 34 and 24 in 38
      // cycles. Every window holds whole repetitions.
      send_pattern(0, 1, 0, "A2 A1 B0 A0 B1 B2 B3 B4 B5 B6 B7 B8 B9 B10 B11 B12 B13 B14 B15 B16 B17 B18 B19 B20",
                   1200, 975, 0.95, rate);
      send_pattern(0, 1, 0, "A2 A1 B0 A0 B1 B2", 1200, 975, 1.0, rate);
      send_pattern(0, 1, 0, {"A1 B0 A0 ", run_of("B", 1, 16)}, 1000, 760, 0.99, rate);
      send_pattern(0, 1, 0, {"A1 B0 A0 ", run_of("B", 1, 20)}, 1000, 805, 0.99, rate);
      send_pattern(0, 1, 0, {"A2 A1 B0 A0 ", run_of("B", 1, 16)}, 1000, 840, 0.95, rate);
      send_pattern(0, 1, 0, {run_of("A", 4, 1), " B0 A0 ", run_of("B", 1, 16)}, 1100, 920, 0.95, rate);
      send_pattern(0, 1, 0, {run_of("A", 4, 1), " B0 A0 ", run_of("B", 1, 20)}, 1000, 810, 0.96, rate);
      send_pattern(0, 1, 0, {run_of("A", 8, 1), " B0 A0 ", run_of("B", 1, 16)}, 1000, 810, 0.96, rate);
      send_pattern(0, 1, 0, {run_of("A", 8, 1), " B0 A0 ", run_of("B", 1, 20)}, 1100, 930, 0.96, rate);
      send_pattern(0, 1, 0, {run_of("A", 15, 0), " A16"}, 400, 600, 0.56, rate);
      send_pattern(0, 1, 0, {run_of("A", 15, 0), " ", run_of("A", 16, 19)}, 460, 612, 0.58, rate);
      send_pattern(0, 1, 0, {run_of("A", 15, 0), " ", run_of("A", 16, 23)}, 480, 608, 0.62, rate);

      // Two bearers that release in turn, A(k) ... A1 B(k) ... B1 A0 B0,
      // which count in the figure. Each window is a whole number of the
      // periods in which the design now repeats the pattern (7, 10, 13, 19
      // and 25 cycles for k = 2, 3, 4, 6 and 8).
      foreach (turns[i]) begin
        int k;
        k = turns[i];
        send_pattern(0, 1, 0, {run_of("A", k, 1), " ", run_of("B", k, 1), " A0 B0"}, (k == 4) ? 1350 : 240,
                     turn_windows[i], 1.0, rate);
        if (rate < rate_runs) rate_runs = rate;
      end

      check_counters(4'hF);
      for (int i = 0; i < 4; i++) begin
        check_bearer_counter(i * 130);
      end

      $display("workload: interleave %0.3f, rotation with parked bearers %0.3f, all legs %0.3f, rotation after a scan %0.3f",
               rate_interleave, rate_rotation, rate_all, rate_scan);
      $display("workload: pattern A2 A1 B0 A0 B1 %0.3f, pattern A2 A1 B0 A0 B1 B2 %0.3f, longer releases %0.3f, with long timers %0.3f",
               rate_release, rate_pattern, rate_runs, rate_timers);
      rate = rate_interleave;
      if (rate_release < rate) rate = rate_release;
      if (rate_pattern < rate) rate = rate_pattern;
      if (rate_runs < rate) rate = rate_runs;
      if (rate_rotation < rate) rate = rate_rotation;
      if (rate_all < rate) rate = rate_all;
      if (rate_scan < rate) rate = rate_scan;
      if (rate_timers < rate) rate = rate_timers;
      $display("FIGURE throughput_ppc %0.3f", rate);
      if (rate < 1.0) fail($sformatf("throughput %0.3f packets per cycle, below 1.0", rate));
    endtask

    // Unloaded in-order latency, cache hits and misses
    task run_latency();
      start_run(40000);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 0);
      end
      latency_on = 1'b1;
      drain_tail = 3;
      bearer_up(0, 0, 1, 0);
      bearer_up(1, 0, 1, 1);
      bearer_up(128, 0, 2, 1);
      bearer_up(384, 100, 3, 3);
      for (int i = 0; i < 40; i++) begin
        bearer_up(256 + i, 0, 4, i % 4);
      end

      // misses: 40 bearers of slice 2 in turn, one packet at a time
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 40; i++) begin
          send_next(256 + i);
          drain(100, 1'b0);
        end
      end

      // hits: one bearer again and again, from every leg
      for (int i = 0; i < 16; i++) begin
        bearer_leg[0] = i % 4;
        send_next(0);
        drain(100, 1'b0);
      end

      // back-to-back on one leg
      for (int i = 0; i < 12; i++) begin
        send_next(128);
      end
      drain(200, 1'b0);
      for (int i = 0; i < 12; i++) begin
        send_next(1);
        send_next(1);
        wait_cycles(3);
      end
      drain(200, 1'b0);

      // first packets after setup
      for (int i = 0; i < 4; i++) begin
        send_next(384);
        drain(100, 1'b0);
      end
      bearer_up(2, 0, 1, 2);
      send_next(2);
      drain(100, 1'b0);
      drain_tail = 40;
      check_counters(4'hF);
      $display("latency: %0d in-order packets measured", latency_count);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_count < 150) fail("too few packets measured for latency");
    endtask

    // Reordering within the timer, and expiry past a lost SN
    task run_reorder();
      int     holding [$];
      int     order [$];
      longint base;
      timed_t items [$];
      timed_t one;

      start_run(60000);
      s3_slack = 24;
      slice_timer(0, 32, 1);
      slice_timer(1, 64, 1);
      slice_timer(2, 64, 1);
      slice_timer(3, 64, 1);
      bearer_up(5, 0, 3, 0);
      bearer_up(130, 0, 3, 0);
      bearer_up(131, 0, 3, 1);
      bearer_up(260, 0, 3, 2);
      bearer_up(390, 0, 3, 3);
      bearer_up(300, 0, 3, 2);

      // one leg, each even number two places late: 1 3 0 5 2 7 4 ...
      order.push_back(1);
      for (int k = 1; k < 200; k++) begin
        order.push_back(2 * k + 1);
        order.push_back(2 * k - 2);
      end
      order.push_back(398);
      base = now + 4;
      foreach (order[i]) begin
        one.at = base + 3 * i;
        one.leg = 0;
        one.desc = packet(5, order[i], 200, 3);
        items.push_back(one);
      end

      // two legs per bearer, every packet late by at most 20 cycles
      for (int i = 0; i < 300; i++) begin
        for (int k = 0; k < 4; k++) begin
          int bearer;
          bearer = (k == 0) ? 130 : (k == 1) ? 131 : (k == 2) ? 260 : 390;
          one.at = base + 16 + 6 * i + longint'($urandom % 21);
          one.leg = (bearer < 256) ? int'($urandom % 2) : 2 + int'($urandom % 2);
          one.desc = packet(bearer, i, 100 + i, 3);
          items.push_back(one);
        end
      end
      items.sort() with (item.at);
      foreach (items[i]) begin
        send_desc(items[i].leg, items[i].desc, items[i].at);
      end
      wait_legs(4000);
      drain(2000, 1'b0);
      check_counters(4'hF);

      // SN 5 lost: the expiry releases 6 to 9 and skips 5
      s3_slack = 12;
      strict_expiry = 1'b1;
      base = now + 2;
      for (int sn = 0; sn < 10; sn++) begin
        if (sn != 5) send_desc(2, packet(300, sn, 300, 3), base + 2 * sn);
      end
      wait_cycles(420);
      send(300, 5);
      send(300, 10);
      send(300, 11);
      drain(200, 1'b0);

      // SN 13 and 17 lost: two expiries, the second from the restart
      base = now + 2;
      send_desc(2, packet(300, 12, 300, 3), base);
      for (int sn = 14; sn <= 16; sn++) begin
        send_desc(2, packet(300, sn, 300, 3), base + 2 * (sn - 12));
      end
      wait_cycles(60);
      send(300, 18);
      send(300, 19);
      wait_cycles(700);
      send(300, 20);
      send(300, 21);
      drain(1000, 1'b0);

      // T_REORDER 0 is taken as one tick
      slice_timer(1, 0, 0);
      bearer_up(135, 0, 3, 1);
      send(135, 1);
      wait_cycles(200);
      send(135, 0);
      send(135, 2);
      drain(200, 1'b0);

      // a new T_REORDER applies to timers started after it
      bearer_up(301, 0, 3, 2);
      send(301, 1);
      wait_cycles(20);
      cfg_wr(slice_reg(2, 0), 300);
      wait_cycles(300);
      send(301, 3);
      wait_cycles(800);
      send(301, 4);
      drain(300, 1'b0);
      check_counters(4'hF);

      // in every slice more bearers hold packets than the cache has entries, so
      // some are parked when their timers expire; they are spread over the
      // slice so that a bearer and its neighbours are not all among them
      slice_timer(0, 50, 2);
      slice_timer(1, 150, 0);
      slice_timer(2, 150, 0);
      slice_timer(3, 150, 0);
      for (int i = 0; holding.size() < 36; i++) begin
        int local_bearer;
        local_bearer = (11 + 37 * i) % 128;
        if (local_bearer >= 8 && local_bearer != 44 && local_bearer != 45) holding.push_back(local_bearer);
      end
      for (int s = 0; s < 4; s++) begin
        foreach (holding[i]) begin
          bearer_up(s * 128 + holding[i], 0, -1, i % 4);
        end
      end
      foreach (holding[i]) begin
        for (int s = 0; s < 4; s++) begin
          send(s * 128 + holding[i], 1);
          if (i % 2 == 0) send(s * 128 + holding[i], 5);
        end
      end
      wait_cycles(400);
      drain(10000, 1'b0);
      foreach (holding[i]) begin
        for (int s = 0; s < 4; s++) begin
          send(s * 128 + holding[i], (i % 2 == 0) ? 6 : 2);
        end
      end
      drain(500, 1'b0);
      check_counters(4'hF);

      // every bearer of every slice holds a packet in rising order, then the
      // upper 48 in falling order, so that each one is parked at some point
      for (int b = 0; b < 512; b++) begin
        if (!m_active[b]) bearer_setup(b, 0);
      end
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < ((round == 0) ? 128 : 48); i++) begin
          for (int s = 0; s < 4; s++) begin
            int bearer;
            bearer = s * 128 + ((round == 0) ? i : 127 - i);
            send_desc(s, packet(bearer, int'(sn_add(m_next[bearer], 1)), 80, bearer_qfi[bearer]), 0);
          end
        end
        wait_legs(2000);
        drain(12000, 1'b0);
      end
      check_counters(4'hF);
      check_bearer_counter(300);
      reorder_parked();
      reorder_parked_busy(1, 1'b0);
      reorder_parked_busy(1, 1'b1);
      reorder_parked_kept();
      check_counters(4'hF);
      reorder_read_held();
      reorder_deadline_held();
      check_counters(4'hF);
    endtask

    // A packet that misses the cache reads the state memory while S2 waits
    // behind a forced advance in S3, which holds for the 14 packets it
    // releases. B's state must survive the wait. B's packet follows A's 1 to
    // 8 cycles behind, one offset in each slice and round.
    task reorder_read_held();
      int a [4];
      int b [4];
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 4000, 0);
        a[s] = s * 128 + 60;
        b[s] = s * 128 + 61;
      end
      for (int round = 0; round < 2; round++) begin
        longint base;

        // B once, A's run behind a gap, then 40 others so that B leaves the cache
        for (int s = 0; s < 4; s++) begin
          send_desc(s, packet(b[s], int'(m_next[b[s]]), 80, bearer_qfi[b[s]]), 0);
          for (int k = 1; k <= 14; k++) begin
            send_desc(s, packet(a[s], int'(sn_add(m_next[a[s]], k)), 81, bearer_qfi[a[s]]), 0);
          end
          for (int k = 0; k < 40; k++) begin
            send_desc(s, packet(s * 128 + k, int'(m_next[s * 128 + k]), 82, bearer_qfi[s * 128 + k]), 0);
          end
        end
        wait_legs(500);
        drain(300, 1'b1);
        base = now + 4;
        for (int s = 0; s < 4; s++) begin
          send_desc(s, packet(a[s], int'(sn_add(m_next[a[s]], 30)), 83, bearer_qfi[a[s]]), base);
          send_desc(s, packet(b[s], int'(sn_add(m_next[b[s]], 1)), 84, bearer_qfi[b[s]]), base + 1 + 4 * round + s);
          send_desc(s, packet(b[s], int'(m_next[b[s]]), 85, bearer_qfi[b[s]]), 0);
        end
        wait_legs(500);
        drain(300, 1'b1);

        // A's gap below its new packet
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < 15; k++) begin
            send_desc(s, packet(a[s], int'(sn_add(m_next[a[s]], k)), 86, bearer_qfi[a[s]]), 0);
          end
        end
        wait_legs(500);
        drain(300, 1'b0);
      end
    endtask

    // B's timer runs when it leaves the cache, and its next store misses the
    // cache behind A's forced advance as above. That store keeps the
    // deadline set when the timer started. In each slice 30 holders with the
    // longest timer, A and B hold packets, so that one in-order packet of
    // another bearer must move a bearer with packets out of the cache, and B
    // is the one used longest ago. The holders and A then empty their
    // windows, so B alone holds packets when its timer expires, and its
    // release must begin within 32 cycles of the tick, plus 70 in case it
    // has left the cache again. At PRESCALE 255 the timer starts in the
    // middle of a tick period, counted from the PRESCALE write, and the
    // second round starts it 6 ticks after the first, so that the two
    // deadlines differ in their low bits and a deadline off by a tick or two
    // shows in one of them.
    task reorder_deadline_held();
      int          a [4];
      int          b [4];
      int          holders [$];
      longint      written [4];
      longint      start [4];
      logic [17:0] next_a [4];
      logic [17:0] next_b [4];
      int          ticks;
      int          period;

      ticks = 3;
      period = 256;
      for (int l = 64; holders.size() < CACHE_ENTRIES - 2; l++) holders.push_back(l);
      for (int s = 0; s < 4; s++) begin
        a[s] = s * 128 + 62;
        b[s] = s * 128 + 63;
        bearer_ready(a[s], s);
        bearer_ready(b[s], s);
      end
      drain(500, 1'b0);
      s3_slack = 12;
      strict_expiry = 1'b1;
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, period - 1);
        written[s] = last_access_edge();
      end

      for (int round = 0; round < 2; round++) begin
        int waited;

        // holders with the longest timer
        if (round != 0) begin
          for (int s = 0; s < 4; s++) cfg_wr(slice_reg(s, 0), 16'h7FFF);
        end
        foreach (holders[i]) begin
          for (int s = 0; s < 4; s++) begin
            int holder;
            holder = s * 128 + holders[i];
            send_desc(s, packet(holder, int'(sn_add(m_next[holder], 1)), 71, bearer_qfi[holder]), 0);
          end
        end
        wait_legs(500);
        for (int s = 0; s < 4; s++) cfg_wr(slice_reg(s, 0), ticks);

        // B starts its timer with 1, A stores 1 to 14, the holders are
        // touched, and one in-order packet takes a cache entry
        for (int s = 0; s < 4; s++) begin
          if (round == 0) start[s] = written[s] + period / 2 - 8 + period * ((now + 64 - written[s]) / period + 1);
          else start[s] += 6 * period;
          next_a[s] = m_next[a[s]];
          next_b[s] = m_next[b[s]];
          send_desc(s, packet(b[s], int'(sn_add(next_b[s], 1)), 84, bearer_qfi[b[s]]), start[s]);
          for (int k = 1; k <= 14; k++) begin
            send_desc(s, packet(a[s], int'(sn_add(next_a[s], k)), 81, bearer_qfi[a[s]]), 0);
          end
          foreach (holders[i]) begin
            int holder;
            holder = s * 128 + holders[i];
            send_desc(s, packet(holder, int'(sn_add(m_next[holder], 1)), 72, bearer_qfi[holder]), 0);
          end
          send_desc(s, packet(s * 128 + 100 + round, int'(m_next[s * 128 + 100 + round]), 82,
                              bearer_qfi[s * 128 + 100 + round]), 0);

          // A's forced advance with B's store right behind it, then the gaps
          send_desc(s, packet(a[s], int'(sn_add(next_a[s], 30)), 83, bearer_qfi[a[s]]), start[s] + 100);
          send_desc(s, packet(b[s], int'(sn_add(next_b[s], 2)), 85, bearer_qfi[b[s]]), start[s] + 101);
          for (int k = 15; k < 30; k++) begin
            send_desc(s, packet(a[s], int'(sn_add(next_a[s], k)), 86, bearer_qfi[a[s]]), 0);
          end
          foreach (holders[i]) begin
            int holder;
            holder = s * 128 + holders[i];
            send_desc(s, packet(holder, int'(m_next[holder]), 73, bearer_qfi[holder]), 0);
          end
        end
        wait_legs(2000);

        // B's bound, once the other timers have stopped
        for (int s = 0; s < 4; s++) begin
          if (!m_timer[b[s]] || m_expire_low[b[s]] != start[s] + 1 - (period - 1) + ticks * period ||
              m_window_count(b[s]) != 2 || m_timer[a[s]])
            fail($sformatf("bench: bearer %0d did not start its timer at %0d or holds other than SN 1 and 2", b[s], start[s]));
          m_expire_high[b[s]] = start[s] + 1 + s3_slack + ticks * period + 32 + 70;
        end
        if (timers_running != 4) fail($sformatf("bench: %0d timers run besides those of B", timers_running - 4));
        waited = 0;
        while (waited < 3000 && (expect_total != 0 || m_timer[b[0]] || m_timer[b[1]] || m_timer[b[2]] ||
                                 m_timer[b[3]])) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(10);
        for (int s = 0; s < 4; s++) begin
          $display("reorder: deadline kept through a held state read, round %0d, slice %0d: SN %0d left at start + %0d, bound %0d",
                   round, s, sn_add(next_b[s], 2), last_out_edge[b[s]] - start[s], m_expire_high[b[s]] + 24 - start[s]);
        end
      end
      strict_expiry = 1'b0;
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 4000, 0);
      end
    endtask

    // One bearer of every slice is moved out of the cache with a stored
    // packet, and nothing more is sent to it. Its partner one bit 2 apart
    // holds nothing, and every other bearer of the slice has passed the cache
    // before, so the scan alone must release it within the bound for one
    // parked bearer. The eviction comes a few cycles before to a few cycles
    // after the deadline, and once more while traffic of other bearers
    // misses the cache in every cycle, so that the scan must steal its read.
    task reorder_parked();
      int     holders [$];
      int     evictors [$];
      int     rotation [$];
      int     locals [2];
      int     ticks;
      longint base;

      locals = '{120, 127};
      ticks = 80;
      for (int l = 48; holders.size() < CACHE_ENTRIES - 1; l++) begin
        holders.push_back(l);
      end
      for (int l = 88; l < 96; l++) begin
        evictors.push_back(l);
      end
      for (int l = 0; l < 12; l++) begin
        rotation.push_back(l);
      end
      s3_slack = 12;
      strict_expiry = 1'b1;
      for (int s = 0; s < 4; s++) begin
        foreach (locals[i]) begin
          if (!m_active[s * 128 + locals[i]]) bearer_setup(s * 128 + locals[i], 0);
          bearer_route(s * 128 + locals[i], free_qfi(s * 128 + locals[i]), s);
        end
      end

      // every bearer passes the cache once
      for (int l = 0; l < 128; l++) begin
        for (int s = 0; s < 4; s++) begin
          send_desc(s, packet(s * 128 + l, int'(m_next[s * 128 + l]), 70, bearer_qfi[s * 128 + l]), 0);
        end
      end
      wait_legs(1000);
      drain(1000, 1'b0);

      // holders with long timers fill the cache but for one entry
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 4000, 0);
      end
      foreach (holders[i]) begin
        for (int s = 0; s < 4; s++) begin
          send_desc(s, packet(s * 128 + holders[i], int'(sn_add(m_next[s * 128 + holders[i]], 1)), 71, 0), 0);
        end
      end
      wait_legs(500);
      for (int s = 0; s < 4; s++) begin
        cfg_wr(slice_reg(s, 0), ticks);
      end

      // The bearer stores, the holders are touched by duplicates, and an
      // in-order packet of another bearer evicts it near the tick at which
      // its timer expires, about 84 cycles after it arrived. In the last
      // round four holders empty their windows behind the eviction, and
      // twelve other bearers follow in turn.
      for (int round = 0; round <= evictors.size(); round++) begin
        int waited;
        int bearer [4];
        base = now + 4;
        for (int s = 0; s < 4; s++) begin
          int evictor;
          bearer[s] = s * 128 + locals[round % 2];
          send_desc(s, packet(bearer[s], int'(sn_add(m_next[bearer[s]], 1)), 300 + round, bearer_qfi[bearer[s]]), base);
          foreach (holders[i]) begin
            send_desc(s, packet(s * 128 + holders[i], int'(sn_add(m_next[s * 128 + holders[i]], 1)), 72, 0), 0);
          end
          if (round < evictors.size()) begin
            evictor = s * 128 + evictors[round];
            send_desc(s, packet(evictor, int'(m_next[evictor]), 73, bearer_qfi[evictor]), base + 78 + round);
          end else begin
            evictor = s * 128 + 119;
            send_desc(s, packet(evictor, int'(m_next[evictor]), 73, bearer_qfi[evictor]), base + 30);
            for (int i = 0; i < 4; i++) begin
              send_desc(s, packet(s * 128 + holders[i], int'(m_next[s * 128 + holders[i]]), 74, 0), 0);
            end
            for (int n = 0; n < 200; n++) begin
              int other;
              other = s * 128 + rotation[n % rotation.size()];
              send_desc(s, packet(other, int'(sn_add(m_next[other], n / rotation.size())), 75, bearer_qfi[other]), 0);
            end
          end
        end
        while (now < base + 4) wait_cycles(1);
        for (int s = 0; s < 4; s++) begin
          if (!m_timer[bearer[s]]) fail($sformatf("bench: bearer %0d holds nothing", bearer[s]));
          m_expire_high[bearer[s]] = m_arrived[bearer[s]] + 1 + s3_slack + ticks + 32 + 70;
        end
        waited = 0;
        while (waited < 1000 && (!legs_idle() || expect_total != 0 || m_timer[bearer[0]] || m_timer[bearer[1]] ||
                                 m_timer[bearer[2]] || m_timer[bearer[3]])) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(10);
      end

      // close the holders' gaps
      for (int i = 4; i < holders.size(); i++) begin
        for (int s = 0; s < 4; s++) begin
          send_desc(s, packet(s * 128 + holders[i], int'(m_next[s * 128 + holders[i]]), 76, 0), 0);
        end
      end
      wait_legs(500);
      drain(1000, 1'b0);
    endtask

    // Eight bearers of one slice are parked with 15 packets each, and their
    // timers expire while 40 others send in-order packets on all four legs,
    // each of which misses the cache, so every scan read is a stolen cycle.
    // With others set, the other slices fill egress too. 28 holders with the
    // longest timer leave four cache entries to the traffic, so that only
    // the eight are out of the cache with packets stored. Each release must
    // begin within 32 cycles plus 70 for each of the eight after its tick,
    // with 12 cycles of the bench's slack before the tick and 24 after for
    // the way to egress.
    task reorder_parked_busy(input int slice, input bit others);
      int     rotation [$];
      int     parked [$];
      int     holders [$];
      longint tick_edge [$];
      longint first_edge [$];
      int     egressed [$];
      int     ticks;
      longint bound;
      longint worst;

      ticks = 300;
      for (int l = 0; l < 40; l++) rotation.push_back(slice * 128 + l);
      for (int l = 40; l < 48; l++) parked.push_back(slice * 128 + l);
      for (int l = 127; holders.size() < CACHE_ENTRIES - 4; l--) holders.push_back(slice * 128 + l);
      foreach (rotation[i]) bearer_ready(rotation[i], i % 4);
      foreach (parked[i]) bearer_ready(parked[i], i % 4);
      foreach (holders[i]) bearer_ready(holders[i], i % 4);
      if (others) begin
        for (int s = 0; s < 4; s++) begin
          for (int l = 0; l < 8 && s != slice; l++) bearer_ready(s * 128 + l, 0);
        end
      end
      drain(2000, 1'b0);
      s3_slack = 12;
      strict_expiry = 1'b0;

      // holders with the longest timer, then the eight with a short one
      slice_timer(slice, 16'h7FFF, 0);
      foreach (holders[i]) begin
        send_desc(i % 4, packet(holders[i], int'(sn_add(m_next[holders[i]], 1)), 71, bearer_qfi[holders[i]]), 0);
      end
      wait_legs(500);
      wait_cycles(30);
      cfg_wr(slice_reg(slice, 0), ticks);
      foreach (parked[i]) begin
        send_desc(i % 4, packet(parked[i], int'(sn_add(m_next[parked[i]], 1)), 201, bearer_qfi[parked[i]]), 0);
      end
      wait_legs(500);
      foreach (parked[i]) begin
        tick_edge.push_back(m_arrived[parked[i]] + 1 + ticks);
        first_edge.push_back(-1);
        for (int k = 2; k <= 15; k++) begin
          send_desc(i % 4, packet(parked[i], int'(sn_add(m_next[parked[i]], k)), 200 + k, bearer_qfi[parked[i]]), 0);
        end
      end
      wait_legs(500);

      // duplicates of the holders push the eight out of the cache
      foreach (holders[i]) begin
        send_desc(i % 4, packet(holders[i], int'(sn_add(m_next[holders[i]], 1)), 72, bearer_qfi[holders[i]]), 0);
      end
      wait_legs(500);
      foreach (parked[i]) begin
        egressed.push_back(m_egressed[parked[i]]);
      end

      // in-order traffic on every leg until well after the last bound
      foreach (rotation[i]) send_sn[rotation[i]] = m_next[rotation[i]];
      for (int n = 0; n < ticks + 200 + 80 * parked.size(); n++) begin
        int bearer;
        bearer = rotation[n % rotation.size()];
        send_desc(n % 4, packet(bearer, int'(send_sn[bearer]), 64 + int'($urandom % 1400), bearer_qfi[bearer]), 0);
        send_sn[bearer] = sn_add(send_sn[bearer], 1);
        for (int s = 0; s < 4 && others; s++) begin
          if (s == slice) continue;
          bearer = s * 128 + (n % 8);
          if (n < 8) send_sn[bearer] = m_next[bearer];
          send_desc(n % 4, packet(bearer, int'(send_sn[bearer]), 64 + int'($urandom % 1400), bearer_qfi[bearer]), 0);
          send_sn[bearer] = sn_add(send_sn[bearer], 1);
        end
      end
      bound = 12 + 32 + 70 * parked.size() + 24;
      while (!legs_idle() || expect_total != 0) begin
        wait_cycles(1);
        foreach (parked[i]) begin
          if (first_edge[i] < 0 && m_egressed[parked[i]] != egressed[i]) first_edge[i] = now;
          if (first_edge[i] < 0 && now == tick_edge[i] + bound + 1)
            fail($sformatf("parked bearer %0d: no release %0d cycles after its tick at %0d", parked[i], bound,
                           tick_edge[i]));
        end
      end

      worst = 0;
      foreach (parked[i]) begin
        if (first_edge[i] - tick_edge[i] > worst) worst = first_edge[i] - tick_edge[i];
      end
      $display("reorder: eight parked releases under full traffic in %0s, the last %0d cycles after its tick, bound %0d",
               others ? "every slice" : "one slice", worst, bound);

      // close the holders' gaps
      foreach (holders[i]) begin
        send_desc(i % 4, packet(holders[i], int'(m_next[holders[i]]), 73, bearer_qfi[holders[i]]), 0);
      end
      drain(3000, 1'b0);
    endtask

    // Two bearers of slice 0 are parked with one packet each, the lower one
    // with a deadline 60 ticks after the other's. 40 holders with the
    // longest timer take turns in the cache through duplicates, so that
    // every packet misses it and every scan read is a stolen cycle. The scan
    // that the earlier deadline starts reads the later bearer before it is
    // due, so its deadline must start the next scan, and its release must
    // come within the bound for the bearers of the slice that hold packets.
    task reorder_parked_kept();
      int holders [$];
      int early;
      int late;

      early = 70;
      late = 60;
      for (int l = 88; l < 128; l++) holders.push_back(l);
      foreach (holders[i]) bearer_ready(holders[i], i % 4);
      bearer_ready(early, 0);
      bearer_ready(late, 1);
      drain(2000, 1'b0);
      s3_slack = 12;
      strict_expiry = 1'b1;
      slice_timer(0, 16'h7FFF, 0);
      foreach (holders[i]) begin
        send_desc(i % 4, packet(holders[i], int'(sn_add(m_next[holders[i]], 1)), 71, bearer_qfi[holders[i]]), 0);
      end
      wait_legs(500);
      wait_cycles(30);
      cfg_wr(slice_reg(0, 0), 150);
      for (int round = 0; round < 2; round++) begin
        longint base;
        base = now + 2;
        send_desc(0, packet(early, int'(sn_add(m_next[early], 1)), 300 + round, bearer_qfi[early]), base);
        send_desc(1, packet(late, int'(sn_add(m_next[late], 1)), 310 + round, bearer_qfi[late]), base + 60);
        for (int n = 0; n < 1000; n++) begin
          int holder;
          holder = holders[n % holders.size()];
          send_desc(n % 4, packet(holder, int'(sn_add(m_next[holder], 1)), 72, bearer_qfi[holder]), base + 64);
        end
        wait_legs(3000);
        while (m_timer[early] || m_timer[late] || expect_total != 0) wait_cycles(1);
        wait_cycles(10);
      end

      // close the holders' gaps
      foreach (holders[i]) begin
        send_desc(i % 4, packet(holders[i], int'(m_next[holders[i]]), 73, bearer_qfi[holders[i]]), 0);
      end
      drain(1000, 1'b0);
      strict_expiry = 1'b0;
      slice_timer(0, 32, 1);
    endtask

    // Window edges: wrap, duplicates, stale, forced advances, and a random mix
    task run_window();
      int bearer;
      int cursor [8];

      start_run(40000);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 0);
      end
      prompt_slack = 10;

      // in order across the wrap of 2^18
      bearer_up(10, SN_MODULUS - 20, 7, 0);
      for (int i = 0; i < 30; i++) begin
        send_next(10);
      end
      drain(300, 1'b0);

      // duplicates: the first copy stays
      send(10, 12);
      send(10, 12);
      send(10, 10);
      send(10, 11);
      drain(200, 1'b0);

      // stale: behind by one and by exactly 2^17
      send(10, 5);
      send(10, 12);
      send(10, 13 + SN_HALF);
      drain(200, 1'b0);

      // farthest ahead with stored packets below it
      send(10, 15);
      send(10, 17);
      send(10, 20);
      send(10, 13 + SN_HALF - 1);
      drain(200, 1'b1);
      for (int i = 15; i > 0; i--) begin
        send(10, 13 + SN_HALF - 1 - i);
      end
      drain(300, 1'b0);

      // forced advance across the wrap
      bearer_up(11, SN_MODULUS - 4, 7, 1);
      send(11, SN_MODULUS - 2);
      send(11, 1);
      send(11, 20);
      drain(200, 1'b1);
      for (int sn = 5; sn < 20; sn++) begin
        send(11, sn);
      end
      drain(300, 1'b0);

      // SN 0 lost, 1 to 15 stored, 16 releases 1 to 16 at once
      bearer_up(12, 0, 7, 2);
      for (int sn = 1; sn <= 15; sn++) begin
        send(12, sn);
      end
      drain(200, 1'b1);
      send(12, 16);
      send(12, 17);
      send(12, 18);
      drain(200, 1'b0);

      // SN 1 stored, then 17: 1 leaves, 17 waits for 2 to 16
      bearer_up(13, 0, 7, 3);
      send(13, 1);
      send(13, 17);
      drain(200, 1'b1);
      for (int sn = 2; sn <= 16; sn++) begin
        send(13, sn);
      end
      drain(300, 1'b0);

      // next 100 with 102 and 105 stored, then 120 and 121
      bearer_up(14, 100, 7, 0);
      send(14, 102);
      send(14, 105);
      send(14, 120);
      send(14, 121);
      drain(200, 1'b1);
      for (int sn = 106; sn < 120; sn++) begin
        send(14, sn);
      end
      drain(300, 1'b0);

      // A forced advance reads the slot that its own packet will take. Next
      // 0 with 1 to 3 stored, then 19: 1 to 3 leave with their own data and
      // 19 waits for 4 to 18.
      bearer_up(15, 0, 7, 1);
      send(15, 1);
      send(15, 2);
      send(15, 3);
      send(15, 19);
      drain(200, 1'b1);
      for (int sn = 4; sn < 19; sn++) begin
        send(15, sn);
      end
      drain(300, 1'b0);

      // two forced advances back to back onto the same slot: 17 releases 1,
      // then 33 releases 17 and takes its slot
      bearer_up(16, 0, 7, 2);
      send(16, 1);
      drain(200, 1'b1);
      send(16, 17);
      send(16, 33);
      drain(200, 1'b1);
      for (int sn = 18; sn < 33; sn++) begin
        send(16, sn);
      end
      drain(300, 1'b0);
      check_counters(4'h1);

      // A forced advance that empties the window before it stores. Next 0
      // with 1 stored, the timer runs to 2. SN 20 releases 1, moves next to
      // 5 and is stored alone, so highest-received is 20 and the timer
      // restarts to 21, and the expiry releases 20. With 1 and 3 stored, SN
      // 17 releases 1 and leaves 3 and 17, which the expiry releases.
      slice_timer(3, 100, 0);
      s3_slack = 12;
      strict_expiry = 1'b1;
      bearer_up(400, 0, 7, 3);
      send(400, 1);
      drain(100, 1'b1);
      send(400, 20);
      drain(600, 1'b0);
      send(400, 21);
      send(400, 22);
      drain(100, 1'b0);
      bearer_up(401, 0, 7, 3);
      send(401, 1);
      send(401, 3);
      drain(100, 1'b1);
      send(401, 17);
      drain(600, 1'b0);
      send(401, 18);
      drain(100, 1'b0);
      slice_timer(3, 16'h7FFF, 0);
      s3_slack = 400;
      strict_expiry = 1'b0;
      check_counters(4'h8);

      // random mix over two bearers of every slice
      prompt_slack = -1;
      for (int i = 0; i < 8; i++) begin
        bearer = (i % 4) * 128 + 40 + i;
        bearer_up(bearer, int'($urandom % SN_MODULUS), 7, (i + i / 4) % 4);
        cursor[i] = int'(send_sn[bearer]);
      end
      for (int n = 0; n < 3200; n++) begin
        int i;
        int roll;
        int sn;
        i = int'($urandom % 8);
        bearer = (i % 4) * 128 + 40 + i;
        roll = int'($urandom % 100);
        if (roll < 60) begin
          sn = cursor[i];
          cursor[i] = cursor[i] + 1;
        end else if (roll < 70) begin
          sn = cursor[i] + 1 + int'($urandom % 6);
        end else if (roll < 78) begin
          sn = cursor[i] - int'($urandom % 8);
        end else if (roll < 81) begin
          sn = cursor[i] - 16 - int'($urandom % (SN_HALF - 16));
        end else if (roll < 82) begin
          sn = cursor[i] + SN_HALF;
        end else if (roll < 85) begin
          int jump;
          jump = (roll == 84) ? 16 + int'($urandom % (SN_HALF - 16)) : 16 + int'($urandom % 40);
          sn = cursor[i] + jump;
          cursor[i] = sn - 15 + int'($urandom % 16);
        end else begin
          send(bearer, (cursor[i] + 1) & (SN_MODULUS - 1));
          sn = cursor[i];
          cursor[i] = cursor[i] + 2;
        end
        send(bearer, sn & (SN_MODULUS - 1));
        if (n % 64 == 0) wait_cycles(8);
      end
      wait_legs(8000);
      drain(2000, 1'b1);
      for (int i = 0; i < 8; i++) begin
        bearer_teardown((i % 4) * 128 + 40 + i);
      end
      drain(500, 1'b0);
      window_late_at_expiry(1'b0);
      check_counters(4'hF);
      check_bearer_counter(41);
      window_late_stalled(1'b0, 1'b0, 1, 3);
      window_late_stalled(1'b1, 1'b0, 1, 3);
      for (int s = 0; s < 4; s++) begin
        window_late_stalled(1'b1, 1'b1, (s + 1) % 4, (s + 3) % 4);
      end
      check_counters(4'hF);
      window_late_at_expiry(1'b1);
    endtask

    // A late packet that arrives less than T_REORDER ticks after the first
    // packet with a higher SN is never stale. Legs 0 to 2 fill slice 2 with
    // in-order packets of four other bearers, and leg 3 brings SN next + 1
    // of the bearer and then SN next 1 to 12 cycles before T_REORDER ticks
    // have passed at PRESCALE 0, with egress ready. With stalled set, the
    // late packet comes 4 cycles before, and egr_ready is held at 0 from
    // before it until after the tick, in one round.
    task window_late_at_expiry(input bit stalled);
      int     bearer;
      int     others [4];
      int     ticks;
      longint first;

      bearer = 2 * 128 + 100;
      others = '{2 * 128 + 101, 2 * 128 + 102, 2 * 128 + 103, 2 * 128 + 104};
      ticks = 60;
      bearer_ready(bearer, 3);
      foreach (others[i]) bearer_ready(others[i], i % 3);
      slice_timer(2, ticks, 0);
      prompt_slack = -1;
      s3_slack = 0;
      for (int early = stalled ? 4 : 1; early <= (stalled ? 4 : 12); early++) begin
        drain(500, 1'b0);
        send_desc(3, packet(bearer, int'(sn_add(m_next[bearer], 1)), 110, bearer_qfi[bearer]), 0);
        wait_leg(3, 100);
        first = m_arrived[bearer];
        foreach (others[i]) send_sn[others[i]] = m_next[others[i]];

        // Egress ready: the late packet waits on leg 3 behind others, and
        // each leg takes about one packet in four cycles. Stalled: leg 3
        // carries the late packet alone.
        for (int n = 0; n < 4 * (ticks + 40); n++) begin
          int other;
          if (stalled && n % 4 == 3) continue;
          other = others[n % 4];
          send_desc(n % 4, packet(other, int'(send_sn[other]), 64 + int'($urandom % 1400), bearer_qfi[other]),
                    first + 10);
          send_sn[other] = sn_add(send_sn[other], 1);
          if (!stalled && n == 4 * ((ticks - 10 - early) / 4) + 3)
            send_desc(3, packet(bearer, int'(m_next[bearer]), 111, bearer_qfi[bearer]), first + ticks - early);
        end
        if (stalled) begin
          while (now < first + 20) wait_cycles(1);
          egress_mode = 2;
          send_desc(3, packet(bearer, int'(m_next[bearer]), 111, bearer_qfi[bearer]), first + ticks - early);
        end
        while (m_arrived[bearer] == first && now < first + ticks) wait_cycles(1);
        if (m_arrived[bearer] == first || m_arrived[bearer] >= first + ticks)
          fail($sformatf("bench: late packet of bearer %0d not sent before edge %0d", bearer, first + ticks));
        while (now < first + ticks + 40) wait_cycles(1);
        egress_mode = 0;
        wait_legs(4000);
      end

      // a late packet already reported missing on egress is not waited for
      if (stalled) begin
        wait_cycles(300);
        if (expq[bearer].size() != 0) begin
          expect_total -= expq[bearer].size();
          expq[bearer].delete();
        end
      end
      drain(1000, 1'b0);
      s3_slack = 400;
      prompt_slack = 10;
      slice_timer(2, 16'h7FFF, 0);
    endtask

    function int others_egressed(input int others [12]);
      int sum;
      sum = 0;
      foreach (others[i]) sum += m_egressed[others[i]];
      return sum;
    endfunction

    function int watched_count();
      return watch_sn.size();
    endfunction

    function logic [17:0] watched(input int index);
      return watch_sn[index];
    endfunction

    // A late packet that transfers on its leg before T_REORDER ticks have
    // passed since SN next + 1, with egr_ready held at 0 across the tick, must
    // leave first, and STALE and EXPIRY must not move. X's slice runs at
    // PRESCALE 0 and T_REORDER 100. Below, slice 1 and leg 3 stand for X's
    // slice and leg, slice 0 and leg 2 for the slice and leg before them, and
    // legs 0 to 2 for the other three legs. Bearer X takes SN next + 1 on
    // leg 3 at edge t, legs 0 to 2 each offer 40 in-order packets of twelve
    // other bearers of the slice from t, egr_ready is 0 from t + 20 to
    // t + 139, and SN next comes alone on leg 3 at t + 100 - early.
    //
    // With behind set, legs 0 and 1 alone carry slice 1's traffic. Leg 2
    // brings slice 0 eight packets from t + 16 that each release a stored run
    // of 15, and leg 3 takes a slice 0 packet at t + 50. The stalled slice 0
    // cannot take it, so SN next transfers into the spare entry behind it and
    // waits there until slice 0 has walked the run it started just before
    // the stall. That is about 17 packets of slice 1 after egress returns, so
    // an expiry that gives way to a fixed number of packets taken by the
    // slice still overtakes it.
    //
    // With idle set as well, no other packet is offered to slice 1, so its
    // input buffer is empty when the expiry becomes pending and SN next in
    // the leg buffer is the only packet of the slice upstream. The run takes
    // this case once for every slice, each time on another leg.
    //
    // Each round is judged on its own: X's egress order is recorded rather
    // than failed at once, and the model takes the design's STALE and EXPIRY
    // after a round, so that every early value is tried and reported.
    task window_late_stalled(input bit behind, input bit idle, input int slice, input int leg);
      int     bearer;
      int     others [12];
      int     runs [8];
      int     head;
      int     early [$];
      int     block;
      int     run_leg;
      int     other_legs [$];
      string  failed;

      // the slice and leg before X's own carry the stalled runs
      block = (slice + 3) % 4;
      run_leg = (leg + 3) % 4;
      for (int l = 0; l < 4; l++) begin
        if (l != leg) other_legs.push_back(l);
      end
      bearer = slice * 128 + 110;
      foreach (others[i]) others[i] = slice * 128 + 111 + i;
      foreach (runs[i]) runs[i] = block * 128 + 70 + i;
      head = block * 128 + 80;
      bearer_ready(bearer, leg);
      foreach (others[i]) bearer_ready(others[i], other_legs[i % 3]);
      if (behind) begin
        foreach (runs[i]) bearer_ready(runs[i], run_leg);
        bearer_ready(head, leg);
        if (idle) early = '{1, 12, 31};
        else early = '{1, 4, 8, 12, 15, 23, 31, 47};
      end else begin
        for (int e = 1; e <= 15; e++) early.push_back(e);
        early.push_back(23);
        early.push_back(31);
        early.push_back(47);
        early.push_back(63);
        early.push_back(75);
      end
      slice_timer(slice, 100, 0);
      prompt_slack = -1;
      s3_slack = 0;
      failed = "";
      watch_bearer = bearer;

      foreach (early[k]) begin
        longint      t;
        longint      late_edge;
        longint      freed;
        logic [17:0] next;
        logic [31:0] stale [2];
        logic [31:0] expiry [2];
        string       order;
        bit          held;
        bit          good;
        int          waited;
        int          passed;
        string       where;
        string       wait_note;

        drain(1000, 1'b0);
        wait_quiet();
        cfg_rd_unchecked(slice_reg(slice, 8), stale[0]);
        cfg_rd_unchecked(slice_reg(slice, 12), expiry[0]);

        // stored runs of the slice before
        if (behind) begin
          foreach (runs[i]) begin
            for (int sn = 1; sn < 16; sn++) begin
              send_desc(run_leg, packet(runs[i], int'(sn_add(m_next[runs[i]], sn)), 60 + sn, bearer_qfi[runs[i]]), 0);
            end
          end
          wait_legs(500);
          drain(500, 1'b1);
        end

        // the round's traffic, queued ahead
        next = m_next[bearer];
        watch_sn.delete();
        t = now + 4;
        late_edge = t + 100 - early[k];
        send_desc(leg, packet(bearer, int'(sn_add(next, 1)), 110, bearer_qfi[bearer]), t);
        foreach (others[i]) send_sn[others[i]] = m_next[others[i]];
        for (int n = 0; n < 40; n++) begin
          for (int l = 0; l < 3; l++) begin
            int other;
            if ((behind && other_legs[l] == run_leg) || idle) continue;
            other = others[l + 3 * (n % 4)];
            send_desc(other_legs[l], packet(other, int'(send_sn[other]), 64 + int'($urandom % 1400), bearer_qfi[other]), t);
            send_sn[other] = sn_add(send_sn[other], 1);
          end
        end
        if (behind) begin
          foreach (runs[i]) begin
            send_desc(run_leg, packet(runs[i], int'(m_next[runs[i]]), 90, bearer_qfi[runs[i]]), t + 16);
          end
          send_desc(leg, packet(head, int'(m_next[head]), 92, bearer_qfi[head]), t + 50);
        end
        send_desc(leg, packet(bearer, int'(next), 111, bearer_qfi[bearer]), late_edge);

        // Egress is driven for the edge after the next bench cycle, hence
        // the changes two cycles ahead of t + 20 and t + 140.
        while (now < t + 18) wait_cycles(1);
        egress_mode = 2;
        held = 1'b1;
        while (now < t + 138) begin
          wait_cycles(1);
          if (behind && now >= late_edge && leg_ready[leg] !== 1'b0) held = 1'b0;
        end
        egress_mode = 0;
        if (m_arrived[bearer] != late_edge)
          fail($sformatf("bench: SN %0d of bearer %0d transferred at %0d, not at %0d", next, bearer, m_arrived[bearer],
                         late_edge));
        if (behind && !held)
          fail($sformatf("bench: SN %0d of bearer %0d did not wait behind the slice %0d head on leg %0d", next, bearer,
                         block, leg));

        // the rest of the traffic, then anything of X still to come
        freed = -1;
        passed = others_egressed(others);
        waited = 0;
        while (waited < 3000 && !(legs_idle() && expect_total == expq[bearer].size())) begin
          wait_cycles(1);
          waited++;
          if (freed < 0 && leg_ready[leg] === 1'b1) begin
            freed = now;
            passed = others_egressed(others) - passed;
          end
        end
        wait_cycles(100);

        // verdict of the round
        order = "";
        for (int i = 0; i < watched_count(); i++) begin
          order = {order, (i == 0) ? "" : " ", $sformatf("%0d", watched(i))};
        end
        if (watched_count() == 0) order = "nothing";
        if (expq[bearer].size() != 0) begin
          expect_total -= expq[bearer].size();
          expq[bearer].delete();
        end
        wait_quiet();
        cfg_rd_unchecked(slice_reg(slice, 8), stale[1]);
        cfg_rd_unchecked(slice_reg(slice, 12), expiry[1]);
        m_stale[slice] = stale[1];
        m_expiry[slice] = expiry[1];
        good = watched_count() == 2 && watched(0) == next && watched(1) == sn_add(next, 1) && stale[1] == stale[0] &&
               expiry[1] == expiry[0];
        where = "";
        wait_note = "";
        if (behind) begin
          where = $sformatf(", behind a slice %0d head on leg %0d%s", block, leg, idle ? $sformatf(", slice %0d idle", slice) : "");
          wait_note = $sformatf(", out of the leg buffer at t + %0d after %0d packets of slice %0d left", freed - t, passed,
                                slice);
        end
        $display("window: late SN %0d %0d cycles before the tick, egress stalled%s: egress SN %s, STALE +%0d, EXPIRY +%0d%s%s",
                 next, early[k], where, order, stale[1] - stale[0], expiry[1] - expiry[0], wait_note,
                 good ? "" : ", FAILED");
        if (!good) failed = {failed, $sformatf(" %0d", early[k])};
      end

      if (failed != "") begin
        string where;
        where = !behind ? "" : idle ? ", behind another slice's head on its leg with its own slice idle," :
                ", behind another slice's head on its leg,";
        fail($sformatf("late packet of bearer %0d under a stalled egress%s not delivered first at%s cycles before the tick",
                       bearer, where, failed));
      end
      watch_bearer = -1;
      drain(1000, 1'b0);
      s3_slack = 400;
      prompt_slack = 10;
      slice_timer(slice, 16'h7FFF, 0);
    endtask

    // Lengths, control PDUs, QoS flows and both ways of the tunnel table
    task run_lengths();
      int          bearer;
      int          other;
      logic [14:0] key;
      logic [14:0] alias_key;
      int          lengths [$];

      start_run(30000);
      slice_timer(1, 16'h7FFF, 0);
      slice_timer(2, 16'h7FFF, 0);
      cfg_wr(encap_reg(0), 32'hC0A8_0A01);
      cfg_wr(encap_reg(1), 32'h0000_013F);
      bearer = 200;

      // a key of a slice 2 bearer that shares the way 0 row of {bearer, 5}
      key = {9'(bearer), 6'd5};
      alias_key = 15'd0;
      for (int probe = 256 * 64; probe < 512 * 64 && alias_key == 15'd0; probe++) begin
        if (hash0(15'(probe)) == hash0(key)) alias_key = 15'(probe);
      end
      if (alias_key == 15'd0) fail("bench: no alias key found");
      other = int'(alias_key[14:6]);
      bearer_setup(bearer, 0);
      bearer_setup(other, 0);
      bearer_leg[bearer] = 2;
      bearer_leg[other] = 0;
      qos_allow(bearer, (64'd1 << 1) | (64'd1 << 5) | (64'd1 << 7) | (64'd1 << 9) | (64'd1 << 63));
      qos_allow(other, 64'hFFFF_FFFF_FFFF_FFFF);

      // QFI 1 in way 0, with extreme field values
      key = {9'(bearer), 6'd1};
      tunnel_write(0, int'(hash0(key)), make_entry(1'b1, key, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 6'h3F, 16'hFFFF));

      // QFI 5 in way 1, its way 0 row held by the other bearer's key
      key = {9'(bearer), 6'd5};
      tunnel_write(0, int'(hash0(key)), tunnel_entry(alias_key, 11));
      tunnel_write(1, int'(hash1(key)), tunnel_entry(key, 12));

      // QFI 63 in both ways: way 0 wins
      key = {9'(bearer), 6'd63};
      tunnel_write(0, int'(hash0(key)), tunnel_entry(key, 13));
      tunnel_write(1, int'(hash1(key)), tunnel_entry(key, 14));

      // QFI 9: way 0 holds the key but invalid, way 1 valid
      key = {9'(bearer), 6'd9};
      tunnel_write(0, int'(hash0(key)), tunnel_entry(key, 15) & ~(128'd1 << 127));
      tunnel_write(1, int'(hash1(key)), tunnel_entry(key, 16));

      // QFI 7 allowed, its way 0 row holds another key: a miss
      key = {9'(bearer), 6'd7};
      tunnel_write(0, int'(hash0(key)), tunnel_entry(key ^ 15'h4000, 17));

      // lengths at every edge, forwarded on QFI 1
      lengths = '{0, 1, 2, 3, 44, 1500, 65491, 65492, 65493, 65535, 32768};
      foreach (lengths[i]) begin
        send_desc(2, packet(bearer, int'(send_sn[bearer]), lengths[i], 1), 0);
        send_sn[bearer]++;
      end
      begin
        logic [95:0] desc;
        desc = packet(bearer, int'(send_sn[bearer]), 900, 1);
        desc[39:0] = 40'hFF_FFFF_FFFF;
        send_desc(2, desc, 0);
        send_sn[bearer]++;
        desc = packet(bearer, int'(send_sn[bearer]), 901, 1);
        desc[39:0] = 40'd0;
        send_desc(2, desc, 0);
        send_sn[bearer]++;
      end

      // the other QoS flows
      for (int i = 0; i < 6; i++) begin
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 100 + i, 5), 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 200 + i, 63), 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 300 + i, 9), 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 400 + i, 7), 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 500 + i, 2), 0);
        send_sn[bearer]++;
        send_desc(0, packet(other, int'(send_sn[other]), 600 + i, int'(alias_key[5:0])), 0);
        send_sn[other]++;
      end

      // checks in order: control first, then length, then QoS flow
      begin
        logic [95:0] desc;
        desc = packet(bearer, int'(send_sn[bearer]), 0, 2);
        desc[63] = 1'b0;
        send_desc(2, desc, 0);
        send_sn[bearer]++;
        desc = packet(bearer, int'(send_sn[bearer]), 500, 1);
        desc[63] = 1'b0;
        send_desc(2, desc, 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 1, 2), 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 65500, 7), 0);
        send_sn[bearer]++;
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 70, 2), 0);
        send_sn[bearer]++;
      end
      drain(1000, 1'b0);
      check_counters(4'h6);
      check_bearer_counter(bearer);
      check_bearer_counter(other);

      // other TTL and source address, all ones for the checksum
      cfg_wr(encap_reg(0), 32'hFFFF_FFFF);
      cfg_wr(encap_reg(1), 32'h0000_00FF);
      for (int i = 0; i < 8; i++) begin
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 65492 - i * 4099, (i % 2 == 0) ? 1 : 63), 0);
        send_sn[bearer]++;
      end
      cfg_check(encap_reg(0));
      drain(500, 1'b0);
      cfg_wr(encap_reg(1), 32'd0);
      cfg_wr(encap_reg(0), 32'd0);
      for (int i = 0; i < 4; i++) begin
        send_desc(2, packet(bearer, int'(send_sn[bearer]), 2 + i, 1), 0);
        send_sn[bearer]++;
      end
      drain(500, 1'b0);
      check_counters(4'h6);
      check_bearer_counter(bearer);
    endtask

    // Random egress back-pressure and traffic shaped to stall every boundary
    task run_backpressure();
      int bearers [$];
      int phase;

      start_run(60000);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 0);
      end
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 6; i++) begin
          int bearer;
          bearer = s * 128 + 17 * i + s;
          bearer_up(bearer, int'($urandom % SN_MODULUS), 1 + i, (s + i) % 4);
          bearers.push_back(bearer);
        end
      end
      for (int l = 0; l < 4; l++) begin
        leg_idle_percent[l] = 15;
      end
      egress_burst = 40;
      for (int block = 0; block < 110; block++) begin
        int bearer;
        int pattern;
        bearer = bearers[$urandom % bearers.size()];
        pattern = int'($urandom % 4);
        if (pattern == 0) begin
          for (int k = 0; k < 8; k++) begin
            send_next(bearer);
          end
        end else if (pattern == 1) begin
          for (int k = 0; k < 4; k++) begin
            send(bearer, int'(sn_add(send_sn[bearer], 1)));
            send(bearer, int'(send_sn[bearer]));
            send_sn[bearer] = sn_add(send_sn[bearer], 2);
          end
        end else if (pattern == 2) begin
          for (int k = 15; k >= 0; k--) begin
            send(bearer, int'(sn_add(send_sn[bearer], k)));
          end
          send_sn[bearer] = sn_add(send_sn[bearer], 16);
        end else begin
          for (int k = 0; k < 12; k++) begin
            send_next(bearers[$urandom % bearers.size()]);
          end
        end
      end
      phase = 0;
      while (!legs_idle()) begin
        case (phase % 5)
          0: begin egress_mode = 1; egress_percent = 50; end
          1: egress_mode = 2;
          2: begin egress_mode = 4; egress_period = 2; end
          3: egress_mode = 3;
          default: begin egress_mode = 4; egress_period = 7; end
        endcase
        wait_cycles((phase % 5 == 1) ? 160 : 300);
        phase++;
      end
      egress_mode = 1;
      egress_percent = 30;
      drain(6000, 1'b0);
      egress_mode = 0;
      check_counters(4'hF);
      check_bearer_counter(bearers[0]);
      backpressure_long_stall();
    endtask

    // Egress is held low for 34,000 cycles, more than 2^15 ticks at PRESCALE
    // 0, while timers fall due. In slice 1 bearer X stays cached while 40
    // others offer 200 in-order packets. In slice 2 one stored packet of each
    // of 40 others parks X, and their timers, started at 30 ticks after X's
    // at 100, release enough to stall the slice before X falls due. Once
    // egress returns, the packets ahead of the slices' S3 leave first, and
    // then each stored packet must follow within 32 cycles plus 70 for each
    // bearer of its slice that holds packets. The two slices share the stall
    // to keep the run short, on legs of their own, and each may take every
    // second egress cycle.
    task backpressure_long_stall();
      localparam int STALL = 34000;
      localparam int AHEAD = 24;
      int     bearer [2];
      int     others [2][$];
      int     timed [2][$];
      longint base;
      longint stall_end;

      for (int round = 0; round < 2; round++) begin
        int slice;
        slice = round + 1;
        bearer[round] = slice * 128 + 20;
        slice_timer(slice, 100, 0);
        for (int l = 40; others[round].size() < 40; l++) begin
          if (!m_active[slice * 128 + l]) others[round].push_back(slice * 128 + l);
        end
        bearer_up(bearer[round], 1000, -1, 2 * round);
        foreach (others[round][i]) begin
          bearer_up(others[round][i], 0, -1, 2 * round + i % 2);
        end
      end

      // each X stores behind its gap at base, and the others follow
      base = now + 4;
      for (int round = 0; round < 2; round++) begin
        send_desc(2 * round, packet(bearer[round], 1001, 300, bearer_qfi[bearer[round]]), base);
        timed[round].push_back(bearer[round]);
      end
      for (int n = 0; n < 200; n++) begin
        int other;
        other = others[0][n % others[0].size()];
        send_desc(bearer_leg[other], packet(other, int'(send_sn[other]), 90, bearer_qfi[other]), base + 1);
        send_sn[other] = sn_add(send_sn[other], 1);
      end
      while (now < base + 8) wait_cycles(1);
      cfg_wr(slice_reg(2, 0), 30);
      foreach (others[1][i]) begin
        send_desc(bearer_leg[others[1][i]], packet(others[1][i], 1, 91, bearer_qfi[others[1][i]]), 0);
        timed[1].push_back(others[1][i]);
      end

      // the stall
      while (now < base + 10) wait_cycles(1);
      egress_mode = 2;
      wait_cycles(STALL);
      egress_mode = 0;
      stall_end = now + 1;
      for (int round = 0; round < 2; round++) begin
        longint bound;
        bound = stall_end + 2 * (AHEAD + 32 + 70 * timed[round].size()) + 24;
        foreach (timed[round][i]) begin
          if (m_timer[timed[round][i]]) m_expire(timed[round][i]);
          foreach (expq[timed[round][i]][k]) begin
            expq[timed[round][i]][k].not_after = bound;
          end
        end
      end
      wait_legs(2000);
      drain(6500, 1'b0);
      for (int round = 0; round < 2; round++) begin
        $display("long stall, bearer %0d %s: left %0d cycles after egress returned", bearer[round],
                 (round == 0) ? "cached" : "parked", last_out_edge[bearer[round]] - stall_end);
      end
      check_counters(4'hF);
    endtask

    // Counter reads under saturated traffic into one slice
    task run_counters();
      bit done;
      start_run(40000);
      slice_timer(0, 16'h7FFF, 0);
      for (int i = 0; i < 32; i++) begin
        bearer_up(i * 4, 0, 1 + (i % 3), i % 4);
      end
      for (int n = 0; n < 2800; n++) begin
        int bearer;
        bearer = 4 * int'($urandom % 32);
        if (n % 97 == 5) begin
          send_desc(bearer_leg[bearer], packet(bearer, int'(send_sn[bearer]), 100, 60), 0);
          send_sn[bearer] = sn_add(send_sn[bearer], 1);
        end
        send_next(bearer);
      end
      done = 1'b0;
      fork
        begin
          wait_legs(8000);
          done = 1'b1;
        end
        begin
          int reads;
          reads = 0;
          while (!done) begin
            int bearer;
            bearer = 4 * int'($urandom % 32);
            cfg_check(encap_reg('h400 + 2 * bearer));
            cfg_check(encap_reg('h401 + 2 * bearer));
            if (reads % 5 == 0) cfg_check(encap_reg('h401 + 2 * int'($urandom % 512)));
            if (reads % 7 == 0) cfg_check(top_reg(12));
            if (reads % 7 == 3) cfg_check(top_reg(8 + reads % 4));
            if (reads % 11 == 0) cfg_check(encap_reg(4));
            reads++;
          end
          $display("counters: %0d counter reads under traffic", reads);
        end
      join
      drain(2000, 1'b0);
      check_counters(4'h1);
      for (int i = 0; i < 32; i++) begin
        check_bearer_counter(i * 4);
      end
      counters_random_bearers();
    endtask

    // In-order packets of 96 bearers of each slice in random order, then of
    // all 128 bearers of slice 0 alone, so that the cache sees hits and
    // misses in every order. The bearers have no route, so the counters tell
    // whether every packet was taken in order.
    task counters_random_bearers();
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 96; l++) begin
          if (!m_active[s * 128 + l]) bearer_setup(s * 128 + l, 0);
          send_sn[s * 128 + l] = m_next[s * 128 + l];
        end
      end
      for (int n = 0; n < 2000; n++) begin
        for (int s = 0; s < 4; s++) begin
          int bearer;
          bearer = s * 128 + int'($urandom % 96);
          send_desc(s, packet(bearer, int'(send_sn[bearer]), 80, 0), 0);
          send_sn[bearer] = sn_add(send_sn[bearer], 1);
        end
      end
      wait_legs(8000);
      drain(2000, 1'b0);
      check_counters(4'hF);

      // slice 0 alone from all four legs, over all its 128 bearers
      for (int l = 96; l < 128; l++) begin
        if (!m_active[l]) bearer_setup(l, 0);
        send_sn[l] = m_next[l];
      end
      for (int n = 0; n < 6000; n++) begin
        int bearer;
        bearer = int'($urandom % 128);
        send_desc(n % 4, packet(bearer, int'(send_sn[bearer]), 80, 0), 0);
        send_sn[bearer] = sn_add(send_sn[bearer], 1);
      end
      wait_legs(8000);
      drain(2000, 1'b0);
      check_counters(4'h1);
    endtask

    // Cycles from the start of a burst of 40 in-order packets on every leg
    // to its last egress, with a QoS table read that starts offset cycles
    // after the burst, or none for a negative offset
    task burst_span(input int offset, output longint span);
      longint start;
      wait_cycles(10);
      start = now;
      for (int n = 0; n < 10; n++) begin
        for (int i = 0; i < 4; i++) begin
          int bearer;
          bearer = (i < 2) ? (2 * n + i) % 6 : 128 + (2 * n + i) % 6;
          send_desc(i, packet(bearer, int'(send_sn[bearer]), 200 + n, bearer_qfi[bearer]), 0);
          send_sn[bearer] = sn_add(send_sn[bearer], 1);
        end
      end
      if (offset >= 0) begin
        wait_cycles(offset);
        cfg_wr(encap_reg(10), 32'h8000_0000 | 32'(offset % 6));
      end
      drain(500, 1'b0);
      span = last_egress_edge() - start;
    endtask

    // Table accesses during long egress stalls
    task run_tables();
      int          bearers [$];
      bit          stop;
      logic [31:0] data;

      start_run(40000);
      slice_timer(0, 16'h7FFF, 0);
      slice_timer(1, 16'h7FFF, 0);
      for (int i = 0; i < 6; i++) begin
        bearer_up(i, 0, 2, i % 4);
        bearer_up(128 + i, 0, 3, (i + 1) % 4);
        bearers.push_back(i);
        bearers.push_back(128 + i);
      end
      for (int round = 0; round < 4; round++) begin
        longint stall_end;
        for (int n = 0; n < 70; n++) begin
          send_next(bearers[$urandom % bearers.size()]);
        end
        wait_cycles(20);
        egress_mode = 2;
        stall_end = now + 900;
        wait_cycles(120);

        // other bearers' entries and masks, written and read back
        for (int k = 0; k < 2; k++) begin
          int bearer;
          bearer = 40 + 8 * round + k;
          qos_allow(bearer, {$urandom, $urandom});
          cfg_wr(encap_reg(10), 32'h8000_0000 | 32'(bearer));
          cfg_check(encap_reg(8));
          cfg_check(encap_reg(9));
          tunnel_add(bearer, 5 + k, round);
          cfg_wr(encap_reg(20), 32'h8000_0000 | 32'(hash0({9'(bearer), 6'(5 + k)})));
          for (int w = 16; w < 20; w++) begin
            cfg_check(encap_reg(w));
          end
          cfg_wr(encap_reg(20), 32'h8000_0100 | 32'(hash1({9'(bearer), 6'(5 + k)})));
          for (int w = 16; w < 20; w++) begin
            cfg_check(encap_reg(w));
          end
        end
        cfg_check(encap_reg(0));
        cfg_check(encap_reg(1));

        // a held bearer's own entry gets a new TEID
        if (round == 2) begin
          logic [14:0] key;
          key = {9'd1, 6'd2};
          tunnel_write(0, int'(hash0(key)), tunnel_entry(key, 7));
        end
        if (now >= stall_end) fail("table accesses did not finish while egress was stalled");
        while (now < stall_end) wait_cycles(1);
        egress_mode = (round % 2 == 0) ? 0 : 1;
        egress_percent = 70;
        drain(2000, 1'b0);
        egress_mode = 0;
      end
      // reads and same-content rewrites of live rows, and writes of other rows,
      // at random moments while packets flow and egress stutters
      egress_mode = 3;
      egress_burst = 4;
      stop = 1'b0;
      fork
        begin
          for (int n = 0; n < 800; n++) begin
            send_next(bearers[$urandom % bearers.size()]);
          end
          wait_legs(8000);
          stop = 1'b1;
        end
        begin
          int k;
          k = 0;
          while (!stop) begin
            int          bearer;
            int          way;
            int          row;
            logic [14:0] key;
            bearer = bearers[$urandom % bearers.size()];
            key = {9'(bearer), 6'(bearer_qfi[bearer])};
            way = (m_tun[0][hash0(key)][127] && m_tun[0][hash0(key)][126:112] == key) ? 0 : 1;
            row = (way == 0) ? int'(hash0(key)) : int'(hash1(key));
            case (k % 4)
              0: begin
                cfg_wr(encap_reg(20), 32'h8000_0000 | {23'd0, 1'(way), 8'(row)});
                cfg_check(encap_reg(19));
              end
              1: tunnel_write(way, row, m_tun[way][row]);
              2: begin
                cfg_wr(encap_reg(10), 32'h8000_0000 | 32'(bearer));
                cfg_check(encap_reg(8));
                qos_allow(bearer, m_qos[bearer]);
              end
              default: begin
                bearer = 70 + (k / 4) % 8;
                if (k < 32) tunnel_add(bearer, 11, k);
                qos_allow(bearer, {$urandom, $urandom});
              end
            endcase
            k++;
            wait_cycles(int'($urandom % 4));
          end
        end
      join
      egress_mode = 0;
      for (int n = 0; n < 60; n++) begin
        send_next(bearers[$urandom % bearers.size()]);
      end
      drain(2000, 1'b0);

      // A table access takes one cycle from the data path. Table reads into
      // the staging registers while every slice sends in-order packets, so
      // that the encapsulator is the bottleneck.
      begin
        longint from;
        int     accesses;
        int     moved;
        from = now + 80;
        for (int n = 0; n < 220; n++) begin
          for (int i = 0; i < 4; i++) begin
            int bearer;
            bearer = (i < 2) ? (2 * n + i) % 6 : 128 + (2 * n + i) % 6;
            send_desc(i, packet(bearer, int'(send_sn[bearer]), 100 + n, bearer_qfi[bearer]), 0);
            send_sn[bearer] = sn_add(send_sn[bearer], 1);
          end
        end
        while (now < from) wait_cycles(1);
        table_reads = 0;
        measure_from = from;
        measure_to = from + 400;
        measure_count = 0;
        for (int k = 0; now < from + 380; k++) begin
          if (k % 2 == 0) cfg_wr(encap_reg(10), 32'h8000_0000 | 32'(bearers[k % bearers.size()]));
          else cfg_wr(encap_reg(20), 32'h8000_0000 | 32'(k % 256));
        end
        while (now < from + 402) wait_cycles(1);
        accesses = table_read_count();
        moved = measured();
        measure_from = NEVER;
        measure_to = NEVER;
        $display("tables: %0d packets in 400 cycles with %0d table reads", moved, accesses);
        if (moved < 400 - accesses - 4)
          fail($sformatf("%0d packets in 400 cycles with %0d table reads", moved, accesses));
        drain(2000, 1'b0);
      end

      // The same one cycle when the table read meets the head of a burst
      // after a quiet input, where the input buffer's spare entry fills from
      // empty. The read starts at each offset from the burst in turn.
      begin
        longint quiet_span;
        longint span;
        burst_span(-1, quiet_span);
        for (int offset = 0; offset < 16; offset++) begin
          burst_span(offset, span);
          if (span > quiet_span + 1)
            fail($sformatf("burst with a table read at offset %0d took %0d cycles, %0d without one", offset, span,
                           quiet_span));
        end
      end

      // One to seven packets of a bearer held behind a stalled egress, all
      // past the encapsulator's input, keep the old tunnel entry when the
      // entry is rewritten. Further packets would still wait upstream, where
      // the interface's rule cannot hold for them.
      for (int n = 1; n <= 7; n++) begin
        logic [14:0] key;
        key = {9'd1, 6'd2};
        egress_mode = 2;
        for (int k = 0; k < n; k++) begin
          send_next(1);
        end
        wait_cycles(60);
        tables_held = 1'b1;
        tunnel_write(0, int'(hash0(key)), tunnel_entry(key, 40 + n));
        tables_held = 1'b0;
        wait_cycles(5);
        egress_mode = 0;
        drain(500, 1'b0);
      end
      check_counters(4'h3);
      check_bearer_counter(1);
    endtask

    // Teardown and setup in mid-traffic under back-pressure
    task run_teardown();
      int          background [$];
      int          targets [4];
      bit          stop;
      logic [31:0] rdata;
      bit          err;
      bit          lost;

      start_run(50000);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 0);
      end
      for (int i = 0; i < 6; i++) begin
        bearer_up(128 + i, 0, 1, i % 3);
        background.push_back(128 + i);
      end
      bearer_up(260, 0, 1, 0);
      background.push_back(260);
      targets = '{165, 40, 300, 420};
      foreach (targets[t]) begin
        bearer_up(targets[t], 0, 4, 3);
      end
      egress_mode = 1;
      egress_percent = 60;
      stop = 1'b0;
      fork
        begin
          while (!stop) begin
            for (int k = 0; k < 8; k++) begin
              send_next(background[$urandom % background.size()]);
            end
            wait_cycles(12);
          end
        end
        begin
          for (int round = 0; round < 4; round++) begin
            int x;
            x = targets[round];

            // packets in flight and stored behind a gap
            for (int sn = 0; sn < 10; sn++) begin
              send(x, int'(sn_add(send_sn[x], sn)));
            end
            for (int sn = 11; sn < 15; sn++) begin
              send(x, int'(sn_add(send_sn[x], sn)));
            end
            wait_cycles(2);
            while (leg_q[3].size() != 0 || leg_hold[3]) wait_cycles(1);
            wait_cycles(4);
            egress_mode = 2;
            wait_cycles(30);
            fork
              begin
                wait_cycles(120);
                egress_mode = 1;
              end
            join_none
            bearer_teardown(x);

            // after the acknowledge: counted as inactive
            send(x, int'(sn_add(send_sn[x], 15)));
            send(x, int'(sn_add(send_sn[x], 16)));
            wait_leg(3, 2000);
            wait_cycles(10);

            // new tunnel, then setup again
            tunnel_add(x, 4, 20 + round);
            bearer_setup(x, 500 + round * 1000);
            cfg_access(1'b1, slice_reg(x >> 7, 3), 32'h100 | (x & 127), CFG_LIMIT, rdata, err, lost);
            for (int n = 0; n < 20; n++) begin
              send_next(x);
            end
            wait_cycles(200);
          end

          // teardown of a bearer that was never set up
          bearer_teardown(140);
          cfg_access(1'b1, slice_reg(1, 3), 32'h300 | 7, CFG_LIMIT, rdata, err, lost);
          cfg_access(1'b1, slice_reg(1, 3), 32'h000 | 7, CFG_LIMIT, rdata, err, lost);
          stop = 1'b1;
        end
      join
      drain(4000, 1'b0);
      foreach (targets[t]) begin
        bearer_teardown(targets[t]);
      end
      egress_mode = 0;
      teardown_held_egress(50);
      check_counters(4'h7);
      check_bearer_counter(165);
    endtask

    // One stored packet and nothing else in the block, torn down while
    // egr_ready is 0: the acknowledge comes while the packet is offered, and
    // the packet is the next egress transfer.
    task teardown_held_egress(input int bearer);
      logic [95:0] desc;

      bearer_up(bearer, 0, 4, 0);
      desc = packet(bearer, 1, 150, 4);
      send_desc(0, desc, 0);
      wait_legs(100);
      drain(1000, 1'b1);
      wait_cycles(20);
      egress_mode = 2;
      wait_cycles(4);
      bearer_teardown(bearer);
      if (egr_valid !== 1'b1 || egr_desc !== egress_desc(desc))
        fail($sformatf("teardown of bearer %0d acknowledged while its stored packet is not offered on egress", bearer));
      wait_cycles(30);
      egress_mode = 0;
      drain(200, 1'b0);
    endtask

    // An access held through the walk starts at its end
    function void check_held_access(input int id);
      if (!cfg_result_edge.exists(id)) fail("the access held through the walk was not acknowledged");
      else if (cfg_result_edge[id] > walk_end_edge + 20)
        fail($sformatf("the access held through the walk was acknowledged at %0d, the walk ended at %0d", cfg_result_edge[id],
                       walk_end_edge));
    endfunction

    // rst_n in mid-traffic, at its minimum length, and from a random start
    task run_reset();
      int          held_id;
      logic [31:0] rdata;
      bit          err;
      bit          lost;
      bit          lost_seen;
      logic [14:0] key;

      // random traffic and register requests with no reset yet
      watchdog_limit = 40000;
      checks_on = 1'b0;
      leg_random = 1'b1;
      cfg_random = 1'b1;
      reset_left = 0;
      wait_cycles(150);

      // first reset at the minimum length, a packet and a read waiting for the walk
      reset_left = 16;
      wait_cycles(1);
      leg_random = 1'b0;
      cfg_random = 1'b0;
      wait_cycles(POWER_ON_GRACE - 1);
      checks_on = 1'b1;
      m_reset();
      first_transfer_edge = -1;
      send_desc(0, packet(7, 3, 100, 1), 0);
      held_id = cfg_next_id;
      fork
        cfg_check(top_reg(1));
      join_none
      wait (reset_left == 0);
      wait (walk_done);
      wait_cycles(30);
      if (first_transfer() != walk_end_edge + 1)
        fail($sformatf("first leg transfer at %0d, the walk ended at %0d", first_transfer(), walk_end_edge));
      check_held_access(held_id);
      $display("reset: walk took %0d cycles", walk_count);

      // reset values
      cfg_check(top_reg(0));
      cfg_check(top_reg(2));
      for (int s = 0; s < 4; s++) begin
        for (int a = 0; a < 4; a++) begin
          cfg_check(slice_reg(s, a));
        end
      end
      for (int a = 0; a < 2; a++) begin
        cfg_check(encap_reg(a));
      end
      for (int a = 8; a < 11; a++) begin
        cfg_check(encap_reg(a));
      end
      for (int a = 16; a < 21; a++) begin
        cfg_check(encap_reg(a));
      end
      check_counters(4'hF);

      // state to lose: registers, tables, stored packets, a held counter half
      cfg_wr(top_reg(2), 32'hDEAD_BEEF);
      for (int s = 0; s < 4; s++) begin
        slice_timer(s, 16'h7FFF, 3);
        cfg_wr(slice_reg(s, 2), 32'h0002_0000 + s);
      end
      cfg_wr(encap_reg(0), 32'h0A0B_0C0D);
      cfg_wr(encap_reg(1), 32'd200);
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 3; i++) begin
          bearer_up(s * 128 + i * 9, 0, 6, (s + i) % 4);
        end
      end
      bearer_up(5, 0, 6, 0);
      send(5, 3);
      for (int n = 0; n < 400; n++) begin
        int bearer;
        bearer = ($urandom % 4) * 128 + 9 * ($urandom % 3);
        if (n % 9 == 0) begin
          send(bearer, int'(sn_add(send_sn[bearer], 1 + $urandom % 8)));
        end else begin
          send_next(bearer);
        end
      end
      wait_cycles(300);
      egress_mode = 2;
      wait_cycles(100);
      cfg_wr(encap_reg(8), 32'h1234_5678);
      cfg_wr(encap_reg(19), 32'h8765_4321);
      cfg_check(encap_reg('h400 + 2 * 9));
      if (!m_held_known) fail("bench: held counter half unknown");

      // an open teardown, lost by the reset
      lost_seen = 1'b0;
      fork
        begin
          cfg_access(1'b1, slice_reg(0, 3), 32'h200 | 5, CFG_LIMIT, rdata, err, lost);
          lost_seen = lost;
        end
      join_none
      wait_cycles(20);
      reset_left = 16;
      send_desc(1, packet(9, 0, 64, 6), 0);
      held_id = cfg_next_id;
      fork
        cfg_check(top_reg(2));
      join_none
      wait (reset_left == 0);
      first_transfer_edge = -1;
      wait (walk_done);
      egress_mode = 0;
      wait_cycles(40);
      if (!lost_seen) fail("the access open at reset was not lost");
      check_held_access(held_id);
      if (first_transfer() != walk_end_edge + 1)
        fail($sformatf("first leg transfer at %0d, the walk ended at %0d", first_transfer(), walk_end_edge));

      // everything back to reset values, the held half kept
      cfg_check(encap_reg('h401 + 2 * 77));
      for (int s = 0; s < 4; s++) begin
        cfg_check(slice_reg(s, 0));
        cfg_check(slice_reg(s, 1));
        cfg_check(slice_reg(s, 2));
      end
      for (int a = 0; a < 2; a++) begin
        cfg_check(encap_reg(a));
      end
      cfg_check(encap_reg(8));
      cfg_check(encap_reg(19));
      key = {9'd9, 6'd6};
      cfg_wr(encap_reg(20), 32'h8000_0000 | 32'(hash0(key)));
      cfg_check(encap_reg(19));
      cfg_wr(encap_reg(10), 32'h8000_0000 | 32'd9);
      cfg_check(encap_reg(8));
      cfg_check(encap_reg(9));
      check_counters(4'hF);

      // traffic again, then a reset with every leg busy and egress flowing
      for (int s = 0; s < 4; s++) begin
        bearer_up(s * 128 + 9, 0, 6, s);
      end
      for (int n = 0; n < 300; n++) begin
        send_next(($urandom % 4) * 128 + 9);
      end
      wait_cycles(120);
      reset_left = 16;
      wait (reset_left == 0);
      for (int l = 0; l < 4; l++) begin
        leg_q[l].delete();
      end
      wait (walk_done);
      wait_cycles(60);

      // a longer reset, then a short clean run
      reset_left = 40;
      wait (reset_left == 0);
      wait (walk_done);
      for (int s = 0; s < 4; s++) begin
        bearer_up(s * 128 + 9, 0, 6, s);
      end
      for (int n = 0; n < 100; n++) begin
        send_next(($urandom % 4) * 128 + 9);
      end
      drain(1000, 1'b0);
      check_counters(4'hF);
      check_bearer_counter(9);
    endtask

    // Requests that meet on one bank, one release or one merge input
    task run_conflicts();
      longint      arrive;
      longint      release_edge;
      int          delay;
      int          a;
      logic [31:0] rdata;

      start_run(50000);
      slice_timer(1, 200, 0);
      slice_timer(2, 16'h7FFF, 0);
      slice_timer(3, 16'h7FFF, 0);
      slice_timer(0, 16'h7FFF, 0);
      s3_slack = 12;

      // (a) calibrate the expiry of SN 9 and 1 with nothing else in the slice
      bearer_up(128, 0, 2, 1);
      send(128, 9);
      send(128, 1);
      wait_legs(100);
      arrive = last_arrival - 1;
      drain(1000, 1'b0);
      release_edge = last_out_edge[128] - 1;
      delay = int'(release_edge - arrive);
      $display("conflicts: SN 1 left %0d cycles after SN 9 arrived", delay);

      // (a) the same expiry while six bearers store SN 1 and 9 into bank 1 around the release reads
      for (int shift = -16; shift <= 16; shift += 8) begin
        int base;
        base = 129 + 8 * ((shift + 16) / 8);
        a = base;
        bearer_up(a, 0, 2, 1);
        for (int k = 1; k <= 6; k++) begin
          bearer_up(a + k, 0, 2, 1);
        end
        arrive = now + 4;
        send_desc(1, packet(a, 9, 100, 2), arrive);
        send_desc(1, packet(a, 1, 101, 2), arrive + 1);
        for (int k = 0; k < 12; k++) begin
          int bearer;
          bearer = a + 1 + (k % 6);
          send_desc(1, packet(bearer, (k < 6) ? 1 : 9, 200 + k, 2), arrive + delay - 16 + shift + k);
        end
        wait_legs(2000);
        wait_cycles(30);
        for (int k = 1; k <= 6; k++) begin
          send(a + k, 0);
          for (int sn = 2; sn <= 8; sn++) begin
            send(a + k, sn);
          end
        end
        drain(2000, 1'b0);
      end
      check_counters(4'h2);

      // (b) A holds 1 to 8, B holds 1 to 3, their SN 0 on consecutive cycles
      prompt_slack = 12;
      for (int round = 0; round < 4; round++) begin
        int b;
        a = (round == 0) ? 256 : (round == 1) ? 20 : (round == 2) ? 460 : 240;
        b = a + 1;
        bearer_up(a, 0, 3, 2);
        bearer_up(b, 0, 3, 2);
        for (int sn = 1; sn <= 8; sn++) begin
          send(a, sn);
        end
        for (int sn = 1; sn <= 3; sn++) begin
          send(b, sn);
        end
        wait_legs(200);
        wait_cycles(20);
        if (round == 0) begin
          send(a, 0);
          send(b, 0);
        end else if (round == 1) begin
          send(b, 0);
          send(a, 0);
        end else if (round == 3) begin
          send(a, 0);
          send(b, 0);
        end else begin
          send_desc(2, packet(a, 0, 80, 3), 0);
          send_desc(3, packet(b, 0, 81, 3), 0);
        end
        drain(300, 1'b0);
      end
      prompt_slack = -1;
      check_counters(4'hF);

      conflicts_release_race();
      conflicts_stream_at_expiry();
      conflicts_teardown_race();
      conflicts_command_behind();
      check_counters(4'hF);

      // (c) slice 3 issues in-order and released packets while the merge holds it back
      bearer_up(400, 0, 5, 3);
      bearer_up(401, 0, 5, 3);
      bearer_up(402, 0, 5, 3);
      for (int i = 0; i < 4; i++) begin
        bearer_up(10 + i, 0, 5, i % 3);
        bearer_up(200 + i, 0, 5, i % 3);
        bearer_up(270 + i, 0, 5, i % 3);
      end
      egress_mode = 3;
      egress_burst = 30;
      for (int block = 0; block < 16; block++) begin
        for (int k = 15; k >= 1; k--) begin
          send(401, int'(send_sn[401]) + k);
        end
        for (int k = 0; k < 16; k++) begin
          send_next(400);
          if (k == 4) send(401, int'(send_sn[401]));
          if (k == 5) send(402, int'(send_sn[402]) + 2);
          if (k == 6) send(402, int'(send_sn[402]) + 1);
          if (k == 9) send(402, int'(send_sn[402]));
        end
        send_sn[401] = sn_add(send_sn[401], 16);
        send_sn[402] = sn_add(send_sn[402], 3);
        for (int k = 0; k < 20; k++) begin
          send_next(10 + k % 4);
          send_next(200 + k % 4);
          send_next(270 + k % 4);
        end
      end
      wait_legs(20000);
      egress_mode = 0;
      drain(3000, 1'b0);
      check_counters(4'hF);
    endtask

    // Packets of a bearer that meet its own expiry release.
    task conflicts_release_race();
      int     x;
      int     y [2];
      longint arrive;
      int     delay;

      // Next 1 with 2 and 3 stored, the reorder point 3. The expiry skips 1
      // and releases 2 and 3. Copies of 3 arrive in every cycle around the
      // release, and each is a duplicate while 3 waits, also when next rests
      // on it, and stale once 3 has left.
      slice_timer(3, 60, 0);
      x = 420;
      bearer_up(x, 1, 5, 3);
      send(x, 2);
      send(x, 3);
      wait_legs(100);
      arrive = last_arrival;
      m_race[x] = 1'b1;
      for (int k = 0; k < 90; k++) begin
        send_desc(3, packet(x, 3, 90, 5), arrive + 45 + k);
      end
      wait_legs(300);
      drain(400, 1'b0);
      m_race[x] = 1'b0;
      send(x, 4);
      drain(100, 1'b0);

      // Next n with n + 1 stored, the reorder point n + 2. The expiry skips n
      // and releases n + 1, while n + 2 arrives alone at a different cycle
      // in each round, from before the release to after it. Then n + 4 and
      // n + 3 must still be stored and delivered.
      slice_timer(2, 40, 0);
      slice_timer(3, 40, 0);
      y = '{300, 428};
      bearer_up(y[0], 0, 5, 2);
      bearer_up(y[1], 0, 5, 3);
      send(y[0], 1);
      wait_legs(100);
      arrive = last_arrival;
      drain(300, 1'b0);
      delay = int'(last_out_edge[y[0]] - arrive);
      $display("conflicts: an expiry at 40 ticks released SN 1 %0d cycles after it arrived", delay);
      send(y[0], 2);
      send(y[1], 0);
      drain(100, 1'b0);
      for (int round = 0; round < 11; round++) begin
        arrive = now + 4;
        for (int i = 0; i < 2; i++) begin
          send_desc(2 + i, packet(y[i], int'(sn_add(m_next[y[i]], 1)), 91, 5), arrive);
          send_desc(2 + i, packet(y[i], int'(sn_add(m_next[y[i]], 2)), 92, 5), arrive + delay - 13 - 5 + round);
        end
        m_race[y[0]] = 1'b1;
        m_race[y[1]] = 1'b1;
        wait_legs(300);
        drain(300, 1'b0);
        m_race[y[0]] = 1'b0;
        m_race[y[1]] = 1'b0;
        for (int i = 0; i < 2; i++) begin
          send_desc(2 + i, packet(y[i], int'(sn_add(m_next[y[i]], 1)), 93, 5), 0);
          send_desc(2 + i, packet(y[i], int'(m_next[y[i]]), 94, 5), 0);
        end
        drain(100, 1'b0);
      end
      slice_timer(2, 16'h7FFF, 0);
      slice_timer(3, 16'h7FFF, 0);
    endtask

    // Next n with n + 1 to n + 4 stored, and copies of those four offered on
    // every leg in every cycle from before the deadline to 300 cycles after
    // it, so that the leg buffers hold packets of the bearer all along. Only
    // the copies that transferred before the tick must go ahead of the
    // expiry, and they pass within a few cycles, so the release must begin
    // within 32 cycles of the tick. Each copy counts as a duplicate while
    // its original waits and as stale once it has left.
    task conflicts_stream_at_expiry();
      int          x;
      int          ticks;
      longint      start;
      logic [17:0] next;

      x = 3 * 128 + 50;
      ticks = 100;
      bearer_ready(x, 0);
      drain(300, 1'b0);
      slice_timer(3, ticks, 0);
      strict_expiry = 1'b1;
      next = m_next[x];
      start = now + 4;
      for (int k = 1; k <= 4; k++) begin
        send_desc(0, packet(x, int'(sn_add(next, k)), 100 + k, bearer_qfi[x]), start + k - 1);
      end
      for (int n = 0; n < ticks + 300; n++) begin
        send_desc(n % 4, packet(x, int'(sn_add(next, 1 + n % 4)), 110, bearer_qfi[x]), start + 8);
      end
      m_race[x] = 1'b1;
      while (now < start + 6) wait_cycles(1);
      if (!m_timer[x] || m_expire_low[x] != start + 1 + ticks)
        fail($sformatf("bench: SN %0d of bearer %0d did not start its timer at %0d", sn_add(next, 1), x, start));
      m_expire_high[x] = start + 1 + s3_slack + ticks + 32;
      wait_legs(3000);
      drain(500, 1'b0);
      m_race[x] = 1'b0;
      strict_expiry = 1'b0;
      slice_timer(3, 16'h7FFF, 0);
    endtask

    // A packet of the bearer sent from the cycle in which a teardown request
    // starts to 13 cycles later, so that it meets the end of the teardown's
    // release in S2 and S3. It goes before the teardown and leaves ahead of
    // the acknowledge, or after it and counts as inactive. Packets after the
    // acknowledge count as inactive.
    task conflicts_teardown_race();
      int          z;
      cfg_op_t     op;
      longint      start;
      logic [31:0] rdata;
      bit          err;
      bit          lost;

      z = 30;
      bearer_up(z, 0, 5, 0);
      for (int round = 0; round < 14; round++) begin
        send_next(z);
        send_next(z);
        drain(100, 1'b0);

        // request and packet queued together
        m_either_allowed[z] = 1'b1;
        op.id = cfg_next_id;
        cfg_next_id++;
        op.write = 1'b1;
        op.addr = slice_reg(0, 3);
        op.wdata = 32'h200 | 32'(z);
        op.max_latency = CFG_LIMIT;
        start = now + 2;
        cfg_q.push_back(op);
        send_desc(0, packet(z, int'(send_sn[z]), 95, 5), start + round);
        wait (cfg_done_id >= op.id);
        m_either_allowed[z] = 1'b0;
        send_desc(0, packet(z, int'(send_sn[z]), 96, 5), 0);
        send_desc(0, packet(z, int'(send_sn[z]) + 1, 97, 5), 0);
        wait_legs(100);
        cfg_wr(slice_reg(0, 2), 1000 * round);
        cfg_access(1'b1, slice_reg(0, 3), 32'h100 | 32'(z), CFG_LIMIT, rdata, err, lost);
        send_sn[z] = 18'(1000 * round);
      end
      drain(200, 1'b0);
    endtask

    // A COMMAND must not overtake a packet of its bearer that transferred on
    // its leg before the request. Leg 0 fills slice 2 with 40 in-order
    // packets while egr_ready is 0, then leg 1 takes a slice 2 packet and,
    // 2 to 10 cycles later, SN first of bearer X in slice 0, which waits in
    // the leg buffer behind it. The request comes 1 to 20 cycles after that,
    // with slice 0 otherwise idle, and egr_ready returns 60 to 200 cycles
    // after the request. A teardown of X at next-to-deliver first must leave
    // SN first among the two egress transfers after the acknowledge at the
    // latest, and INACTIVE must not move. A setup of X with SETUP_SN first
    // must find the packet dropped as inactive, so nothing of X leaves, and
    // the new session then starts at SN first.
    //
    // Each round is judged on its own as in the window run: X's egress is
    // recorded rather than failed at once, and the model takes the design's
    // INACTIVE after a round.
    task conflicts_command_behind();
      int    x;
      int    others [5];
      string teardown_failed;
      string setup_failed;

      x = 60;
      foreach (others[i]) others[i] = 2 * 128 + 90 + i;
      bearer_route(x, free_qfi(x), 1);
      foreach (others[i]) bearer_ready(others[i], (i < 4) ? 0 : 1);
      teardown_failed = "";
      setup_failed = "";
      watch_bearer = x;

      for (int round = 0; round < 8; round++) begin
        bit          teardown;
        logic [17:0] first;
        int          gap;
        int          delay;
        int          hold;
        longint      t0;
        longint      t2;
        longint      request;
        cfg_op_t     op;
        logic [31:0] inactive [2];
        bit          left;
        bit          good;
        string       kind;
        string       order;
        string       late;

        teardown = (round % 2 == 0);
        first = 18'($urandom);
        gap = 2 + int'($urandom % 9);
        delay = 1 + int'($urandom % 20);
        hold = 60 + int'($urandom % 141);

        // X inactive, then set up at first or with SETUP_SN first
        drain(1000, 1'b0);
        if (m_active[x]) bearer_teardown(x);
        if (teardown) bearer_setup(x, first);
        else cfg_wr(slice_reg(0, 2), first);
        wait_quiet();
        cfg_rd_unchecked(slice_reg(0, 11), inactive[0]);
        watch_sn.delete();

        // slice 2 filled from leg 0 under a stalled egress
        egress_mode = 2;
        t0 = now + 2;
        for (int n = 0; n < 40; n++) begin
          int other;
          other = others[n % 4];
          send_desc(0, packet(other, int'(send_sn[other]), 64 + int'($urandom % 1400), bearer_qfi[other]), t0);
          send_sn[other] = sn_add(send_sn[other], 1);
        end

        // leg 1: a slice 2 packet, then SN first of X behind it
        t2 = t0 + 60 + gap;
        send_desc(1, packet(others[4], int'(send_sn[others[4]]), 100, bearer_qfi[others[4]]), t0 + 60);
        send_sn[others[4]] = sn_add(send_sn[others[4]], 1);
        send_desc(1, packet(x, int'(first), 101, bearer_qfi[x]), t2);

        // the command, queued to start at t2 + delay
        while (now < t2 + delay - 2) wait_cycles(1);
        op.id = cfg_next_id;
        cfg_next_id++;
        op.write = 1'b1;
        op.addr = slice_reg(0, 3);
        op.wdata = (teardown ? 32'h200 : 32'h100) | 32'(x);
        op.max_latency = CFG_LIMIT;
        cfg_q.push_back(op);
        request = t2 + delay;
        wait_cycles(1);
        if (m_arrived[others[4]] != t0 + 60 || m_arrived[x] != t2 || leg_ready[1] !== 1'b0)
          fail($sformatf("bench: SN %0d of bearer %0d was not held on leg 1 behind the slice 2 packet at the request", first, x));

        // egress back, then the acknowledge and the two transfers after it
        while (now < request + hold - 2) wait_cycles(1);
        egress_mode = 0;
        while (cfg_done_id < op.id || tail_transfers[x] != 0) wait_cycles(1);
        left = (expq[x].size() == 0);
        if (!left) begin
          expect_total -= expq[x].size();
          expq[x].delete();
        end
        wait_legs(2000);
        drain(2000, 1'b0);
        wait_quiet();
        cfg_rd_unchecked(slice_reg(0, 11), inactive[1]);
        m_inactive[0] = inactive[1];

        // verdict of the round
        order = "";
        for (int i = 0; i < watched_count(); i++) begin
          order = {order, (i == 0) ? "" : " ", $sformatf("%0d", watched(i))};
        end
        if (watched_count() == 0) order = "nothing";
        late = "";
        if (teardown) begin
          kind = "teardown";
          good = left && watched_count() == 1 && watched(0) == first && inactive[1] == inactive[0];
          if (!left) late = " (not by the second transfer after the acknowledge)";
          if (!good) teardown_failed = {teardown_failed, $sformatf(" %0d", delay)};
        end else begin
          kind = "setup";
          good = watched_count() == 0 && inactive[1] == inactive[0] + 1;
          if (!good) setup_failed = {setup_failed, $sformatf(" %0d", delay)};
        end
        $display("%s%s", $sformatf("conflicts: %s of bearer %0d requested %0d cycles after SN %0d was held on leg 1 behind slice 2, ",
                                   kind, x, delay, first),
                 $sformatf("egress back %0d cycles later: acknowledged after %0d, egress SN %s%s, INACTIVE +%0d%s", hold,
                           cfg_result_edge[op.id] - request, order, late, inactive[1] - inactive[0], good ? "" : ", FAILED"));

        // the new session from SETUP_SN
        if (!teardown && good) begin
          send(x, int'(first));
          drain(300, 1'b0);
        end
      end

      if (teardown_failed != "")
        fail({$sformatf("teardown of bearer %0d overtook its packet that transferred on leg 1 before the request, ", x),
              $sformatf("held behind a packet for stalled slice 2, with the request%s cycles after it: ", teardown_failed),
              "the packet must leave by the second egress transfer after the acknowledge and INACTIVE must not move"});
      if (setup_failed != "")
        fail({$sformatf("setup of bearer %0d overtook its packet that transferred on leg 1 before the request, ", x),
              $sformatf("held behind a packet for stalled slice 2, with the request%s cycles after it: ", setup_failed),
              "the packet must be dropped as inactive with nothing of the bearer on egress"});
      watch_bearer = -1;
      bearer_teardown(x);
    endtask

    // The register map, its refusals and its reset values
    task run_registers();
      logic [31:0] rdata;
      bit          err;
      bit          lost;
      int          unmapped_top [$];
      int          unmapped_slice [$];
      int          unmapped_encap [$];

      start_run(30000);

      // identity, status, scratch
      cfg_check(top_reg(0));
      cfg_check(top_reg(1));
      cfg_check(top_reg(2));
      cfg_wr(top_reg(2), 32'hA5A5_5A5A);
      cfg_check(top_reg(2));
      cfg_wr(top_reg(2), 32'hFFFF_FFFF);
      cfg_check(top_reg(2));
      cfg_wr(top_reg(2), 32'h0000_0001);
      cfg_check(top_reg(2));

      // read-only registers refuse writes and keep their values
      cfg_wr(top_reg(0), 32'h0);
      cfg_wr(top_reg(1), 32'h0);
      cfg_wr(top_reg(8), 32'h5);
      cfg_wr(top_reg(12), 32'h5);
      cfg_check(top_reg(0));
      cfg_check(top_reg(8));
      cfg_check(top_reg(12));
      for (int s = 0; s < 4; s++) begin
        for (int a = 8; a <= 12; a++) begin
          cfg_wr(slice_reg(s, a), 32'h77);
          cfg_check(slice_reg(s, a));
        end
      end
      for (int a = 2; a <= 5; a++) begin
        cfg_wr(encap_reg(a), 32'h77);
        cfg_check(encap_reg(a));
      end
      cfg_wr(encap_reg('h400), 32'h1);
      cfg_wr(encap_reg('h7FF), 32'h1);
      cfg_check(encap_reg('h400));
      cfg_check(encap_reg('h7FF));

      // unmapped addresses and units
      unmapped_top = '{3, 4, 7, 13, 15, 16, 'h100, 'h1FFF};
      unmapped_slice = '{4, 5, 6, 7, 13, 14, 15, 16, 'h400, 'h1FFF};
      unmapped_encap = '{6, 7, 11, 12, 15, 21, 22, 'h3FF, 'h800, 'h1000, 'h1FFF};
      foreach (unmapped_top[i]) begin
        cfg_check(top_reg(unmapped_top[i]));
        cfg_wr(top_reg(unmapped_top[i]), 32'h1);
      end
      for (int s = 0; s < 4; s++) begin
        foreach (unmapped_slice[i]) begin
          cfg_check(slice_reg(s, unmapped_slice[i]));
          cfg_wr(slice_reg(s, unmapped_slice[i]), 32'h1);
        end
      end
      foreach (unmapped_encap[i]) begin
        cfg_check(encap_reg(unmapped_encap[i]));
        cfg_wr(encap_reg(unmapped_encap[i]), 32'h1);
      end
      cfg_check(16'hC000);
      cfg_check(16'hC002);
      cfg_check(16'hE000);
      cfg_check(16'hFFFF);
      cfg_wr(16'hC000, 32'h1);
      cfg_wr(16'hE001, 32'h1);
      cfg_wr(16'hFFFF, 32'h1);

      // slice registers and their widths
      for (int s = 0; s < 4; s++) begin
        cfg_check(slice_reg(s, 0));
        cfg_check(slice_reg(s, 1));
        cfg_check(slice_reg(s, 2));
        cfg_check(slice_reg(s, 3));
        cfg_wr(slice_reg(s, 0), 32'hFFFF_1234 + s);
        cfg_wr(slice_reg(s, 1), 32'hABCD_0005 + s);
        cfg_wr(slice_reg(s, 2), 32'hFFFF_FFFF - s);
        cfg_check(slice_reg(s, 0));
        cfg_check(slice_reg(s, 1));
        cfg_check(slice_reg(s, 2));
        cfg_check(slice_reg(s, 3));
        cfg_wr(slice_reg(s, 0), 32'h0000_7FFF);
        cfg_wr(slice_reg(s, 1), 32'h0000_0000);
        cfg_wr(slice_reg(s, 2), 32'h0000_0000);
      end

      // T_REORDER keeps bits 14:0 alone, so 0x80C8 is 200 ticks. SN 1 waits
      // behind the gap for SN 0, which comes 150 cycles later, and then SN 3
      // waits the whole 200 ticks for its expiry.
      s3_slack = 12;
      strict_expiry = 1'b1;
      cfg_wr(slice_reg(1, 0), 32'h0000_80C8);
      cfg_check(slice_reg(1, 0));
      bearer_up(140, 0, -1, 1);
      send(140, 1);
      wait_legs(100);
      wait_cycles(150);
      send(140, 0);
      drain(300, 1'b0);
      send(140, 3);
      drain(400, 1'b0);
      strict_expiry = 1'b0;
      s3_slack = 400;

      // COMMAND: bad encodings, setup of an active bearer
      cfg_wr(slice_reg(2, 3), 32'h0000_0005);
      cfg_wr(slice_reg(2, 3), 32'h0000_0305);
      cfg_wr(slice_reg(2, 2), 32'd1000);
      bearer_setup(261, 1000);
      bearer_leg[261] = 1;
      bearer_qfi[261] = 4;
      qos_allow(261, 64'd1 << 4);
      tunnel_add(261, 4, 3);
      cfg_wr(slice_reg(2, 2), 32'd7);
      cfg_wr(slice_reg(2, 3), 32'h0000_0105);
      send(261, 1000);
      send(261, 1001);
      send(262, 0);
      drain(200, 1'b0);
      bearer_teardown(261);
      bearer_teardown(261);
      send(261, 1002);
      wait_legs(100);

      // encapsulator registers
      cfg_check(encap_reg(0));
      cfg_check(encap_reg(1));
      cfg_wr(encap_reg(0), 32'h8001_0203);
      cfg_wr(encap_reg(1), 32'hFFFF_FF80);
      cfg_check(encap_reg(0));
      cfg_check(encap_reg(1));
      cfg_wr(encap_reg(8), 32'hF0F0_1234);
      cfg_wr(encap_reg(9), 32'h0F0F_8765);
      cfg_check(encap_reg(8));
      cfg_check(encap_reg(9));
      cfg_check(encap_reg(10));
      cfg_wr(encap_reg(10), 32'd300);
      cfg_wr(encap_reg(10), 32'h8000_0000 | 32'd261);
      cfg_check(encap_reg(8));
      cfg_check(encap_reg(9));
      cfg_wr(encap_reg(10), 32'h8000_0000 | 32'd300);
      cfg_check(encap_reg(8));
      cfg_check(encap_reg(9));
      cfg_wr(encap_reg(10), 32'h8000_0000 | 32'd511);
      cfg_check(encap_reg(8));
      cfg_check(encap_reg(9));
      for (int w = 16; w < 20; w++) begin
        cfg_wr(encap_reg(w), 32'h1111_1111 * (w - 14));
        cfg_check(encap_reg(w));
      end
      cfg_check(encap_reg(20));
      cfg_wr(encap_reg(20), 32'h0000_01AB);
      cfg_wr(encap_reg(20), 32'h8000_0000);
      for (int w = 16; w < 20; w++) begin
        cfg_check(encap_reg(w));
      end
      cfg_wr(encap_reg(20), 32'h8000_01AB);
      for (int w = 16; w < 20; w++) begin
        cfg_check(encap_reg(w));
      end
      cfg_wr(encap_reg(20), 32'h0000_01AB & 32'h0000_00FF);
      cfg_wr(encap_reg(20), 32'h8000_00AB);
      for (int w = 16; w < 20; w++) begin
        cfg_check(encap_reg(w));
      end

      // counter words of the bearer that passed, and the held half
      check_bearer_counter(261);
      cfg_check(encap_reg('h401));
      cfg_check(encap_reg('h7FF));
      cfg_check(encap_reg('h400 + 2 * 5));
      cfg_check(encap_reg('h401 + 2 * 261));
      check_counters(4'hF);
    endtask

    // ---------------------------------------------------------------- main

    function new();
      int seed;
      leg_desc = '{default: 96'd0};
      now = 0;
      watchdog_limit = 100000;
      fail_count = 0;
      checks_on = 1'b0;
      finished = 1'b0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      reset_left = (test_name == "reset") ? 0 : 20;
      reset_prev_low = (test_name != "reset");
      walk_done = 1'b0;
      walk_count = 0;
      walk_end_edge = 0;
      walk_reported = 1'b0;
      first_transfer_edge = -1;
      leg_random = 1'b0;
      cfg_random = 1'b0;
      egress_mode = 0;
      egress_percent = 100;
      egress_burst = 8;
      egress_period = 2;
      egress_run = 0;
      egress_state = 1'b0;
      egress_hold_prev = 1'b0;
      measure_from = NEVER;
      measure_to = NEVER;
      measure_count = 0;
      latency_on = 1'b0;
      latency_max = 0;
      latency_count = 0;
      cfg_state = 0;
      cfg_start_edge = 0;
      cfg_next_id = 1;
      cfg_done_id = 0;
      total_accepted = 0;
      total_egress = 0;
      total_accesses = 0;
      expect_err = 1'b0;
      read_kind = 3;
      command_bearer = -1;
      command_teardown = 1'b0;
      m_held = 32'd0;
      m_held_known = 1'b0;
      last_arrival = 0;
      last_egress = 0;
      s3_slack = 400;
      drain_tail = 40;
      prompt_slack = -1;
      strict_expiry = 1'b0;
      tables_held = 1'b0;
      watch_bearer = -1;
      read_unchecked = 1'b0;
      for (int l = 0; l < 4; l++) begin
        leg_hold[l] = 1'b0;
        leg_idle_percent[l] = 0;
        leg_ready_seen[l] = 1'b0;
        leg_valid[l] = 1'b0;
        leg_desc[l] = 96'd0;
      end
      for (int b = 0; b < 512; b++) begin
        last_out_edge[b] = 0;
        bearer_qfi[b] = 0;
        bearer_leg[b] = 0;
        send_sn[b] = 18'd0;
      end
      m_reset();
      rst_n = (test_name == "reset");
      egr_ready = 1'b0;
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = 16'd0;
      cfg_wdata = 32'd0;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    endfunction

    task run();
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "reorder": run_reorder();
        "window": run_window();
        "lengths": run_lengths();
        "backpressure": run_backpressure();
        "counters": run_counters();
        "tables": run_tables();
        "teardown": run_teardown();
        "reset": run_reset();
        "conflicts": run_conflicts();
        "registers": run_registers();
        default: fail($sformatf("unknown run %s", test_name));
      endcase

      wait_cycles(20);
      finished = 1'b1;
      $display("run %s: %0d cycles, %0d packets accepted, %0d sent on egress, %0d register accesses", test_name, now,
               total_accepted, total_egress, total_accesses);
      for (int s = 0; s < 4; s++) begin
        $display("  slice %0d: stale %0d, duplicate %0d, overflow %0d, inactive %0d, expiry %0d", s, m_stale[s],
                 m_duplicate[s], m_overflow[s], m_inactive[s], m_expiry[s]);
      end
      $display("  encapsulator: control %0d, length %0d, QoS flow %0d, tunnel %0d", m_drop[0], m_drop[1], m_drop[2], m_drop[3]);
      if (fail_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failures", fail_count);
      $finish;
    endtask

  endclass

endpackage
