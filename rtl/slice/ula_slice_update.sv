// S3 update of one bearer. The operation in the working register is
// classified against the bearer's state, and the new state, the delivered
// packet, the store and the packets for the release engine follow in the same
// cycle. A packet 16 or more from next and a timer expiry take a second
// cycle, in which the jump worked out in the first is applied if the packet
// is ahead or the timer has expired. The hold for the first cycle comes from
// equality compares only, so a stale packet also takes two cycles.
module ula_slice_update
  import ula_slice_pkg::*;
(
  input  logic        valid,
  input  op_kind_t    kind,
  input  logic [17:0] sn,
  input  logic [13:0] sn_high_less,
  input  state_t      state,
  input  logic        phase,
  input  logic [4:0]  jump_shift,
  input  logic [15:0] jump_window,
  input  logic [17:0] jump_base,
  input  logic [17:0] setup_sn,
  input  logic [15:0] start_deadline,
  input  logic [15:0] tick,

  output state_t      new_state,
  output logic        due,
  output logic        jump_hold,
  output logic [4:0]  jump_shift_next,
  output logic [15:0] jump_window_next,
  output logic [17:0] jump_base_next,
  output logic        deliver,
  output logic        store,
  output logic        need_engine,
  output logic [17:0] release_base,
  output logic [15:0] release_mask,
  output logic        release_marker,
  output logic        count_stale,
  output logic        count_duplicate,
  output logic        count_overflow,
  output logic        count_inactive,
  output logic        count_expiry,
  output logic        command_done,
  output logic        command_error
);

  logic        is_packet;
  logic        is_setup;
  logic        is_teardown;
  logic        is_expiry;
  logic [17:0] distance;
  logic [3:0]  slot;
  logic        behind;
  logic        at_next;
  logic        in_window;
  logic        near;
  logic        far;
  logic [15:0] window_bits;
  logic        slot_full;
  logic        window_empty;
  logic        passed;
  logic        expired;
  logic        packet_active;
  logic        store_near;
  logic        forced_apply;
  logic        expiry_apply;
  logic        jump_apply;
  logic        advance_op;

  assign is_packet = kind == OP_PACKET;
  assign is_setup = kind == OP_SETUP;
  assign is_teardown = kind == OP_TEARDOWN;
  assign is_expiry = kind == OP_EXPIRY;

  // classify
  assign distance = sn - state.next;
  assign slot = sn[3:0] - state.next[3:0];
  assign behind = distance[17];
  assign at_next = sn == state.next;
  assign in_window = (sn[17:4] == state.next[17:4] && sn[3:0] >= state.next[3:0])
               || (sn_high_less == state.next[17:4] && sn[3:0] < state.next[3:0]);
  assign near = in_window && !at_next;
  assign far = !behind && !in_window;
  assign window_bits = state.window;
  assign slot_full = window_bits[slot];
  assign window_empty = state.window == 16'd0;

  // The due bit carries a passed deadline while the state waits, so the
  // compare only has to hold for 2^15 ticks after the deadline.
  assign passed = 16'(tick - state.deadline) < 16'h8000;
  assign due = !window_empty && (state.due || passed);
  assign expired = state.active && due;

  assign packet_active = valid && is_packet && state.active;
  assign store_near = packet_active && near && !slot_full;

  // first cycle of a jump, then the jump itself
  assign jump_hold = valid && !phase && ((is_packet && state.active && !in_window) || is_expiry);
  assign forced_apply = valid && phase && is_packet && far;
  assign expiry_apply = valid && phase && is_expiry && expired;
  assign jump_apply = forced_apply || expiry_apply;
  assign deliver = packet_active && at_next;
  assign advance_op = deliver || jump_apply;

  always_comb begin
    if (is_expiry) begin
      jump_shift_next = state.reorder;
      jump_base_next = state.next + {13'd0, state.reorder};
    end else begin
      if (distance[17:5] != 13'd0 || distance[4:0] == 5'd31) begin
        jump_shift_next = 5'd16;
      end else begin
        jump_shift_next = distance[4:0] - 5'd15;
      end
      jump_base_next = sn - 18'd15;
    end
  end

  // The window seen from the jump target, with the new packet of a forced
  // advance at offset 15.
  always_comb begin
    if (jump_shift_next[4]) begin
      jump_window_next = 16'd0;
    end else begin
      jump_window_next = state.window >> jump_shift_next[3:0];
    end
    if (is_packet) begin
      jump_window_next[15] = 1'b1;
    end
  end

  // Run search, once from the registered jump window and once from the
  // window behind a delivered packet, so that the phase only selects results.
  function automatic logic [4:0] run_length(input logic [15:0] bits);
    logic [4:0] length;
    length = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!bits[i]) begin
        length = 5'(i);
      end
    end
    return length;
  endfunction

  logic [15:0] deliver_window;
  logic [4:0]  jump_run;
  logic [4:0]  deliver_run;
  logic [4:0]  run;
  logic [15:0] jump_window_after;
  logic [15:0] deliver_window_after;
  logic [15:0] window_after;
  logic [17:0] jump_next_after;
  logic [17:0] deliver_next_after;
  logic [17:0] next_after;
  logic [5:0]  advance;
  logic        window_after_empty;

  assign deliver_window = {1'b0, state.window[15:1]};
  assign jump_run = run_length(jump_window);
  assign deliver_run = run_length(deliver_window);
  assign jump_window_after = jump_run[4] ? 16'd0 : jump_window >> jump_run[3:0];
  assign deliver_window_after = deliver_window >> deliver_run[3:0];
  assign jump_next_after = jump_base + {13'd0, jump_run};
  assign deliver_next_after = state.next + {13'd0, deliver_run} + 18'd1;

  assign run = phase ? jump_run : deliver_run;
  assign window_after = phase ? jump_window_after : deliver_window_after;
  assign next_after = phase ? jump_next_after : deliver_next_after;
  assign advance = phase ? {1'b0, jump_shift} + {1'b0, jump_run} : 6'd1 + {1'b0, deliver_run};
  assign window_after_empty = window_after == 16'd0;

  // timer after an advance
  logic       restart;
  logic [4:0] highest_after;
  logic [4:0] reorder_after;

  assign restart = !window_after_empty
                && (window_empty || {1'b0, state.reorder} <= advance || is_expiry);
  assign highest_after = forced_apply ? 5'd15 - run : state.highest - advance[4:0];
  assign reorder_after = restart ? highest_after + 5'd1 : state.reorder - advance[4:0];

  // store
  logic [4:0] highest_store;

  assign highest_store = distance[4:0] > state.highest ? distance[4:0] : state.highest;

  // new state
  always_comb begin
    new_state = state;
    new_state.due = due;
    if (store_near) begin
      new_state.window = state.window | (16'd1 << slot);
      new_state.highest = highest_store;
      if (window_empty) begin
        new_state.reorder = distance[4:0] + 5'd1;
        new_state.deadline = start_deadline;
      end
    end
    if (advance_op) begin
      new_state.window = window_after;
      new_state.next = next_after;
      if (window_after_empty) begin
        new_state.highest = 5'd0;
        new_state.reorder = 5'd0;
        new_state.due = 1'b0;
      end else begin
        new_state.highest = highest_after;
        new_state.reorder = reorder_after;
      end
      if (restart) begin
        new_state.deadline = start_deadline;
        new_state.due = 1'b0;
      end
    end
    if (valid && is_setup && !state.active) begin
      new_state.active = 1'b1;
      new_state.next = setup_sn;
      new_state.window = 16'd0;
      new_state.highest = 5'd0;
      new_state.reorder = 5'd0;
      new_state.deadline = 16'd0;
    end
    if (valid && is_teardown) begin
      new_state.active = 1'b0;
      new_state.window = 16'd0;
      new_state.highest = 5'd0;
      new_state.reorder = 5'd0;
      new_state.due = 1'b0;
    end
    new_state.spare = 2'd0;
  end

  // released packets, bit i for SN next + 1 + i
  logic [15:0] stored_above;
  logic [15:0] below_advance;

  assign stored_above = {forced_apply && jump_shift == 5'd1, state.window[15:1]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below_advance[i] = 6'(i + 1) < advance;
    end
  end

  assign release_base = state.next + 18'd1;
  assign release_marker = valid && is_teardown;

  always_comb begin
    release_mask = 16'd0;
    if (advance_op) begin
      release_mask = stored_above & below_advance;
    end
    if (valid && is_teardown) begin
      release_mask = {1'b0, state.window[15:1]};
    end
  end

  // The engine is loaded whenever it is needed, and an empty mask leaves it
  // idle.
  assign need_engine = (deliver && state.window[1]) || (valid && phase) || release_marker;

  assign store = store_near || forced_apply;

  // counters and commands
  assign count_stale = packet_active && behind;
  assign count_duplicate = packet_active && near && slot_full;
  assign count_overflow = forced_apply;
  assign count_inactive = valid && is_packet && !state.active;
  assign count_expiry = expiry_apply;
  assign command_done = valid && (is_setup || is_teardown);
  assign command_error = is_setup && state.active;

endmodule
