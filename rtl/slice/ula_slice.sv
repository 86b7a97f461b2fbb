// Reorder slice. Packets and commands pass S1 (cache lookup and state read),
// S2 (state select), S3 (update in the working register), S4 (window read)
// and S5 (output register), and a bearer's state lives in the cache while it
// is in use and in the state memory otherwise. S3 holds itself, S2 and S1 as
// one whenever an update cannot finish in its cycle, and the release engine,
// the deferred write and the output queue run on regardless.
module ula_slice
  import ula_slice_pkg::*;
#(
  parameter int CACHE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_desc,
  output logic        mark,
  output logic [6:0]  mark_bearer,
  input  logic        held_upstream,
  input  logic        marked_upstream,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_desc,
  output logic        out_init_done,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  if (CACHE_ENTRIES < 8 || CACHE_ENTRIES > 32) begin : g_entries_check
    $error("CACHE_ENTRIES must be 8 to 32");
  end

  // Chains are stitched in the layout.
  assign scan_out = 4'd0;

  // reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // state memory walk
  logic       walk_done;
  logic [6:0] walk_row;
  logic       walk_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_done <= 1'b0;
      walk_row <= 7'd0;
    end else if (!walk_done) begin
      walk_row <= walk_row + 7'd1;
      walk_done <= walk_row == 7'd127;
    end
  end

  // The walk's write enable is a register of its own, equal to
  // !reset && !walk_done from the first edge on, which keeps the reset's
  // fan-out tree off the state memory's write pins.
  always_ff @(posedge clk) begin
    walk_write <= rst_n && (reset || (!walk_done && walk_row != 7'd127));
  end

  assign out_init_done = walk_done;

  // pipeline control
  logic                stall;
  logic                advance;
  logic                s2_valid;
  logic                s3_valid;
  logic                s3r_valid;
  state_t              s3r_state;
  logic                wb_valid;
  logic [6:0]          wb_bearer;
  state_t              wb_state;
  logic [15:0]         tick;
  logic [15:0]         start_deadline;
  logic [17:0]         setup_sn;

  // input link
  logic        input_valid;
  logic        input_pop;
  logic [95:0] input_desc;

  ula_skid #(
    .WIDTH(96),
    .LATE_VALID(1)
  ) u_input (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .open_in(walk_done),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_desc),
    .out_valid(input_valid),
    .out_ready(input_pop),
    .out_data(input_desc)
  );

  // The slice does not know its own number, so it keeps bearer bits 90:89
  // of the packets it receives and rebuilds released descriptors with them.
  logic [1:0] slice_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_bits <= 2'd0;
    end else if (input_pop) begin
      slice_bits <= input_desc[90:89];
    end
  end

  // register port
  logic       command_valid;
  op_kind_t   command_kind;
  logic [6:0] command_bearer;
  logic       command_take;
  logic       command_done;
  logic       command_error;
  logic       count_stale;
  logic       count_duplicate;
  logic       count_overflow;
  logic       count_inactive;
  logic       count_expiry;

  ula_slice_regs u_regs (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_bearer(command_bearer),
    .command_take(command_take),
    .command_done(command_done),
    .command_error(command_error),
    .setup_sn(setup_sn),
    .count_stale(count_stale),
    .count_duplicate(count_duplicate),
    .count_overflow(count_overflow),
    .count_inactive(count_inactive),
    .count_expiry(count_expiry),
    .tick(tick),
    .start_deadline(start_deadline)
  );

  // pending expiry operation
  logic       expiry_pending;
  logic       expiry_start;
  logic [6:0] expiry_bearer;
  logic       expiry_clear;
  logic       expiry_take;
  logic       cache_expiry_valid;
  logic [6:0] cache_expiry_bearer;
  logic       scan_hit_valid;
  logic [6:0] scan_hit_bearer;
  logic       scan_hit_take;

  assign scan_hit_take = !expiry_pending && scan_hit_valid;
  assign expiry_start = !expiry_pending && (scan_hit_valid || cache_expiry_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      expiry_pending <= 1'b0;
    end else if (expiry_take) begin
      expiry_pending <= 1'b0;
    end else if (expiry_start) begin
      expiry_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!expiry_pending) begin
      expiry_bearer <= scan_hit_valid ? scan_hit_bearer : cache_expiry_bearer;
    end
  end

  // input buffer marks, beside the two entries of u_input
  //
  // in_valid comes at the end of its input budget, late in the cycle, so the
  // next state that it reaches is worked out below for either value of it,
  // and in_valid only picks one of the two at the registers. The pairs are
  // indexed by that value, and their keep attribute holds synthesis to this
  // order.
  logic       input_spare_valid;
  logic [6:0] input_spare_bearer;
  logic       input_mark;
  logic       input_spare_mark;

  (* keep *) logic [1:0]      pick_spare_valid;
  (* keep *) logic [1:0][6:0] pick_spare_bearer;
  (* keep *) logic [1:0]      pick_mark_in;
  (* keep *) logic [1:0]      pick_spare_mark;
  (* keep *) logic [1:0]      pick_mark;
  (* keep *) logic [1:0][6:0] pick_mark_bearer;
  (* keep *) logic [1:0]      pick_expiry_clear;
  (* keep *) logic [1:0]      pick_command_open;
  (* keep *) logic [1:0]      pick_command_clear;

  // Mark request, one cycle from the edge at which an expiry becomes
  // pending or a command arrives. The top marks every packet of the bearer
  // that its leg buffers and distributor register hold or load in that
  // cycle, and we mark those in the input buffer. A packet brings its mark
  // on in_desc[91]. The timer falls due at least two edges before the
  // expiry becomes pending, and the top takes a COMMAND request three edges
  // before the command arrives here. When the top held no packet of this
  // slice in the cycle before and the input buffer is empty at that edge,
  // every packet from before the tick or the request has passed S1, so the
  // operation goes at once without a request. An expiry and a command that
  // want a request in the same cycle take turns, expiry first.
  //
  // The operation then takes S1 once no marked packet is left ahead of it,
  // and S1 takes packets as usual until then. The marks are set at the edge
  // after the request and marked_upstream shows those of the top one edge
  // later, so the pin is read from the third cycle after the request on. A
  // packet marked in the top then was there a cycle before as well, or has
  // reached the input buffer, whose next marks are read here. Marks of
  // either kind hold back both operations, which only delays them.
  logic       mark_wait;
  logic       command_new;
  logic       command_open;
  logic [6:0] expiry_mark_bearer;

  assign command_new = command_valid && !command_open;
  assign expiry_mark_bearer = scan_hit_valid ? scan_hit_bearer : cache_expiry_bearer;

  for (genvar v = 0; v < 2; v++) begin : g_in_valid
    logic       accept;
    logic       load_main;
    logic       load_spare;
    logic       valid_next;
    logic       spare_valid_next;
    logic [6:0] bearer_next;
    logic [6:0] spare_bearer_next;
    logic       mark_next;
    logic       spare_mark_next;
    logic       expiry_free;
    logic       expiry_mark_due;
    logic       command_free;
    logic       command_mark_due;
    logic       marks_clear;

    // the two entries of u_input at the next edge
    assign accept = (v == 1) && in_ready;
    assign load_main = (!input_valid || input_pop) && (input_spare_valid || accept);
    assign load_spare = accept && input_valid && !input_pop;
    assign valid_next = load_main || (input_valid && !input_pop);
    assign spare_valid_next = load_spare || (input_spare_valid && !load_main);
    assign bearer_next = !load_main ? input_desc[88:82]
                       : input_spare_valid ? input_spare_bearer : in_desc[88:82];
    assign spare_bearer_next = load_spare ? in_desc[88:82] : input_spare_bearer;

    assign mark_next = valid_next
                    && ((mark && bearer_next == mark_bearer)
                        || (load_main ? (input_spare_valid ? input_spare_mark : in_desc[91])
                                      : input_mark));
    assign spare_mark_next = spare_valid_next
                          && ((mark && spare_bearer_next == mark_bearer)
                              || (load_spare ? in_desc[91] : input_spare_mark));

    // requests and clearance of the pending operations
    assign expiry_free = !held_upstream && !valid_next;
    assign expiry_mark_due = expiry_start && !expiry_free;
    assign command_free = !held_upstream && !valid_next;
    assign command_mark_due = command_new && !command_free && !expiry_mark_due;
    assign marks_clear = !mark && !mark_wait && !marked_upstream
                      && !mark_next && !spare_mark_next;

    assign pick_spare_valid[v] = spare_valid_next;
    assign pick_spare_bearer[v] = spare_bearer_next;
    assign pick_mark_in[v] = mark_next;
    assign pick_spare_mark[v] = spare_mark_next;
    assign pick_mark[v] = expiry_mark_due || command_mark_due;
    assign pick_mark_bearer[v] = expiry_mark_due ? expiry_mark_bearer
                               : command_mark_due ? command_bearer : mark_bearer;
    assign pick_expiry_clear[v] = (expiry_start && expiry_free) || (expiry_pending && marks_clear);
    assign pick_command_open[v] = command_new && (command_free || command_mark_due);
    assign pick_command_clear[v] = (command_new && command_free) || (command_open && marks_clear);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_spare_valid <= 1'b0;
      input_mark <= 1'b0;
      input_spare_mark <= 1'b0;
    end else begin
      input_spare_valid <= pick_spare_valid[in_valid];
      input_mark <= pick_mark_in[in_valid];
      input_spare_mark <= pick_spare_mark[in_valid];
    end
  end

  always_ff @(posedge clk) begin
    input_spare_bearer <= pick_spare_bearer[in_valid];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mark <= 1'b0;
      mark_wait <= 1'b0;
    end else begin
      mark <= pick_mark[in_valid];
      mark_wait <= mark;
    end
  end

  always_ff @(posedge clk) begin
    mark_bearer <= pick_mark_bearer[in_valid];
  end

  always_ff @(posedge clk) begin
    if (reset || expiry_take) begin
      expiry_clear <= 1'b0;
    end else if (!expiry_clear) begin
      expiry_clear <= pick_expiry_clear[in_valid];
    end
  end

  logic command_clear;

  always_ff @(posedge clk) begin
    if (reset || command_take) begin
      command_open <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      if (pick_command_open[in_valid]) begin
        command_open <= 1'b1;
      end
      if (!command_clear) begin
        command_clear <= pick_command_clear[in_valid];
      end
    end
  end
  // S1 operation select
  logic       scan_steal;
  logic       select_expiry;
  logic       select_command;
  logic       select_packet;
  logic       s1_valid;
  op_kind_t   s1_kind;
  logic [6:0] s1_bearer;

  assign select_expiry = !scan_steal && expiry_pending && expiry_clear;
  assign select_command = !scan_steal && !select_expiry && command_valid && command_clear;
  assign select_packet = !scan_steal && !select_expiry && !select_command && input_valid;
  assign s1_valid = select_expiry || select_command || select_packet;

  always_comb begin
    if (select_expiry) begin
      s1_kind = OP_EXPIRY;
      s1_bearer = expiry_bearer;
    end else if (select_command) begin
      s1_kind = command_kind;
      s1_bearer = command_bearer;
    end else begin
      s1_kind = OP_PACKET;
      s1_bearer = input_desc[88:82];
    end
  end

  assign input_pop = select_packet && advance;
  assign expiry_take = select_expiry && advance;
  assign command_take = select_command && advance;

  // cache
  logic                     cache_hit;
  logic [CACHE_ENTRIES-1:0] cache_hit_vector;
  logic [CACHE_ENTRIES-1:0] pinned;
  logic [CACHE_ENTRIES-1:0] victim_vector;
  logic                     victim_valid;
  logic [6:0]               victim_bearer;
  logic                     s1_advance;
  logic                 s1_fill;
  state_t               cache_read_state;

  // An entry is pinned while an operation of its bearer is in S2, S3 or
  // the cache write-back. The stages carry their entry one-hot, which keeps
  // decoders off the victim choice, the S2 read and the cache write.
  logic [CACHE_ENTRIES-1:0] s2_entry;
  logic [CACHE_ENTRIES-1:0] s3_entry;
  logic [CACHE_ENTRIES-1:0] s3r_entry;

  assign pinned = (s2_valid ? s2_entry : '0)
               | (s3_valid ? s3_entry : '0)
               | (s3r_valid ? s3r_entry : '0);

  // A pinned entry is still offered for expiry, because S3 checks the
  // deadline again, so a bearer that receives a packet every few cycles
  // expires on time. Only an expiry of the entry on its way to the cache
  // write, and a fill whose new state is not written yet, hold it off.
  logic [CACHE_ENTRIES-1:0] expiry_block;
  logic                     s3_hit;
  logic                     s3r_block;

  assign s1_advance = s1_valid && advance;
  assign s1_fill = s1_advance && !cache_hit;

  ula_slice_cache #(
    .ENTRIES(CACHE_ENTRIES)
  ) u_cache (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .lookup_valid(s1_valid),
    .lookup_bearer(s1_bearer),
    .hit(cache_hit),
    .hit_vector(cache_hit_vector),
    .pinned(pinned),
    .expiry_block(expiry_block),
    .expiry_pending(expiry_pending),
    .expiry_scan(scan_hit_valid),
    .victim_vector(victim_vector),
    .victim_valid(victim_valid),
    .victim_bearer(victim_bearer),
    .advance(advance),
    .read_vector(s2_entry),
    .read_state(cache_read_state),
    .write(s3r_valid),
    .write_vector(s3r_entry),
    .write_state(s3r_state),
    .tick(tick),
    .expiry_valid(cache_expiry_valid),
    .expiry_bearer(cache_expiry_bearer)
  );

  // state memory
  logic        s1_read;
  logic        scan_read;
  logic [6:0]  scan_read_bearer;
  logic        scan_write;
  logic [6:0]  scan_write_bearer;
  logic        scan_write_due;
  state_t      scan_write_state;
  logic [63:0] state_rdata;
  state_t      sram_state;

  assign s1_read = s1_valid && !cache_hit;

  ula_sram_2p128x64 u_state (
    .clk(clk),
    .read(s1_read || scan_read),
    .raddr(s1_read ? s1_bearer : scan_read_bearer),
    .rdata(state_rdata),
    .write(walk_write || wb_valid || scan_write),
    .waddr(walk_write ? walk_row : scan_write ? scan_write_bearer : wb_bearer),
    .wdata(walk_write ? 64'd0 : scan_write ? scan_write_state : wb_state)
  );

  assign sram_state = state_t'(state_rdata);

  always_comb begin
    scan_write_state = sram_state;
    scan_write_state.due = scan_write_due;
  end

  // Write-back of the victim. The miss that evicted it is in its first S2
  // cycle, and the entry keeps the old state until S3 has written the new
  // one, so the S2 read of the entry is the word to write.
  logic s1_wb_hit;
  logic wb_clk;

  assign wb_state = cache_read_state;

  assign s1_wb_hit = wb_valid && wb_bearer == s1_bearer;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s1_fill && victim_valid;
    end
  end

  // The bearer is taken at every miss in S1, also while it waits, because
  // only the cycle after an advancing miss uses it. That keeps the stall off
  // the gate's enable.
  ula_clock_gate u_wb_gate (
    .clk(clk),
    .enable(s1_read),
    .scan_en(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_bearer <= victim_bearer;
  end

  // parked bearers
  ula_slice_scan u_scan (
    .clk(clk),
    .rst(reset),
    .tick(tick),
    .park(wb_valid && wb_state.window != 16'd0),
    .park_bearer(wb_bearer),
    .park_deadline(wb_state.deadline),
    .park_due(wb_state.due),
    .fill(s1_fill),
    .fill_bearer(s1_bearer),
    .port_busy(s1_read),
    .read(scan_read),
    .read_bearer(scan_read_bearer),
    .read_stored(sram_state.window != 16'd0),
    .read_due(sram_state.due),
    .read_deadline(sram_state.deadline),
    .write(scan_write),
    .write_bearer(scan_write_bearer),
    .write_due(scan_write_due),
    .steal(scan_steal),
    .hit_valid(scan_hit_valid),
    .hit_bearer(scan_hit_bearer),
    .hit_take(scan_hit_take)
  );

  // S2
  op_kind_t    s2_kind;
  logic [6:0]  s2_bearer;
  logic [17:0] s2_sn;
  logic [63:0] s2_data;
  logic        s2_hit;
  logic        s2_from_wb;
  logic        s2_forward_s3;
  logic        s2_forward_s3r;
  logic        s2_first;
  state_t      s2_alternate;
  state_t      s2_entry_state;
  state_t      s2_state;
  logic        s2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
    end else begin
      s2_first <= advance;
      if (advance) begin
        s2_valid <= s1_valid;
      end
    end
  end

  ula_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_advance),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_bearer <= s1_bearer;
    s2_sn <= input_desc[81:64];
    s2_data <= input_desc[63:0];
    s2_hit <= cache_hit;
    s2_from_wb <= s1_wb_hit;
    s2_entry <= cache_hit ? cache_hit_vector : victim_vector;
    s2_forward_s3 <= s2_valid && cache_hit && (cache_hit_vector & s2_entry) != '0;
  end

  // S2 takes the cache write of the cycle when S3's result goes to the same
  // entry. The match is decided in S1, because that result comes from the
  // operation in S3 now, and a stall leaves no write for the next cycle. A
  // miss never matches, since pinned entries are never victims.
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_forward_s3r <= 1'b0;
    end else begin
      s2_forward_s3r <= advance && s3_valid && cache_hit && (cache_hit_vector & s3_entry) != '0;
    end
  end

  // The state read of a miss is valid only in the first S2 cycle, so it is
  // kept here while S2 holds. The same register carries the written-back
  // state when the read met its own write-back in the state memory.
  logic alternate_load;
  logic alternate_clk;

  assign alternate_load = (s1_advance && s1_wb_hit)
                       || (stall && s2_valid && s2_first && !s2_hit && !s2_from_wb);

  ula_clock_gate u_alternate_gate (
    .clk(clk),
    .enable(alternate_load),
    .scan_en(scan_en),
    .gated_clk(alternate_clk)
  );

  always_ff @(posedge alternate_clk) begin
    s2_alternate <= stall ? sram_state : wb_state;
  end

  // The held state's deadline is compared while S2 waits, as in the cache.
  logic s2_alternate_due;

  always_ff @(posedge clk) begin
    if (alternate_load) begin
      s2_alternate_due <= stall ? sram_state.due : wb_state.due;
    end else if (s2_alternate.window != 16'd0 && 16'(tick - s2_alternate.deadline) < 16'h8000) begin
      s2_alternate_due <= 1'b1;
    end
  end

  assign s2_entry_state = s2_forward_s3r ? s3r_state : cache_read_state;

  always_comb begin
    if (s2_hit) begin
      s2_state = s2_entry_state;
    end else if (s2_from_wb || !s2_first) begin
      s2_state = s2_alternate;
      s2_state.due = s2_alternate_due;
    end else begin
      s2_state = sram_state;
    end
  end

  // S3
  op_kind_t    s3_kind;
  logic [6:0]  s3_bearer;
  logic [17:0] s3_sn;
  logic [13:0] s3_sn_high_less;
  logic [63:0] s3_data;
  state_t      s3_state;
  logic        s3_due;
  state_t      s3_update_state;
  logic        s3_phase;
  logic [4:0]  s3_jump_shift;
  logic [15:0] s3_jump_window;
  logic [17:0] s3_jump_base;
  logic        s3_forward;
  logic        s3_complete;
  logic        s3_clk;

  state_t      new_state;
  logic        update_due;
  logic        jump_hold;
  logic [4:0]  jump_shift_next;
  logic [15:0] jump_window_next;
  logic [17:0] jump_base_next;
  logic        deliver;
  logic        store;
  logic        need_engine;
  logic [17:0] release_base;
  logic [15:0] release_mask;
  logic        release_marker;
  logic        update_stale;
  logic        update_duplicate;
  logic        update_overflow;
  logic        update_inactive;
  logic        update_expiry;
  logic        update_command_done;
  logic        update_command_error;

  ula_slice_update u_update (
    .valid(s3_valid),
    .kind(s3_kind),
    .sn(s3_sn),
    .sn_high_less(s3_sn_high_less),
    .state(s3_update_state),
    .phase(s3_phase),
    .jump_shift(s3_jump_shift),
    .jump_window(s3_jump_window),
    .jump_base(s3_jump_base),
    .setup_sn(setup_sn),
    .start_deadline(start_deadline),
    .tick(tick),
    .new_state(new_state),
    .due(update_due),
    .jump_hold(jump_hold),
    .jump_shift_next(jump_shift_next),
    .jump_window_next(jump_window_next),
    .jump_base_next(jump_base_next),
    .deliver(deliver),
    .store(store),
    .need_engine(need_engine),
    .release_base(release_base),
    .release_mask(release_mask),
    .release_marker(release_marker),
    .count_stale(update_stale),
    .count_duplicate(update_duplicate),
    .count_overflow(update_overflow),
    .count_inactive(update_inactive),
    .count_expiry(update_expiry),
    .command_done(update_command_done),
    .command_error(update_command_error)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_phase <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_phase <= 1'b0;
    end else if (jump_hold) begin
      s3_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (jump_hold) begin
      s3_jump_shift <= jump_shift_next;
      s3_jump_window <= jump_window_next;
      s3_jump_base <= jump_base_next;
    end
  end

  ula_clock_gate u_s3_gate (
    .clk(clk),
    .enable(advance && s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  // A following operation of the same bearer takes the update straight
  // back into the working register. This is the one-cycle loop.
  assign s3_forward = s3_valid && s2_forward_s3;

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_bearer <= s2_bearer;
    s3_sn <= s2_sn;
    s3_sn_high_less <= s2_sn[17:4] - 14'd1;
    s3_data <= s2_data;
    s3_entry <= s2_entry;
    s3_hit <= s2_hit;
    s3_state <= s3_forward ? new_state : s2_state;
  end

  // The due bit follows the compare while S3 holds.
  always_ff @(posedge clk) begin
    if (advance) begin
      s3_due <= s3_forward ? new_state.due : s2_state.due;
    end else begin
      s3_due <= update_due;
    end
  end

  always_comb begin
    s3_update_state = s3_state;
    s3_update_state.due = s3_due;
  end

  // write-back into the cache one cycle after S3
  logic s3r_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3r_valid <= 1'b0;
    end else begin
      s3r_valid <= s3_complete;
    end
  end

  ula_clock_gate u_s3r_gate (
    .clk(clk),
    .enable(s3_complete),
    .scan_en(scan_en),
    .gated_clk(s3r_clk)
  );

  assign expiry_block = (s2_valid && (!s2_hit || s2_kind == OP_EXPIRY) ? s2_entry : '0)
                     | (s3_valid && (!s3_hit || s3_kind == OP_EXPIRY) ? s3_entry : '0)
                     | (s3r_valid && s3r_block ? s3r_entry : '0);

  always_ff @(posedge s3r_clk) begin
    s3r_entry <= s3_entry;
    s3r_block <= !s3_hit || s3_kind == OP_EXPIRY;
    s3r_state <= new_state;
  end

  // release engine and window
  logic        credit_ok;
  logic        issue_ok;
  logic        engine_busy;
  logic [6:0]  engine_bearer;
  logic        engine_finishing;
  logic        engine_move;
  logic        engine_full;
  logic        engine_pending;
  logic        engine_read;
  logic [2:0]  engine_bank;
  logic [7:0]  engine_row;
  logic        engine_step;
  logic        engine_marker;
  logic [17:0] engine_sn;
  logic [1:0]  engine_from_store;
  logic        store_blocked;
  logic [1:0]  held_blocked;
  logic        store_ready;
  logic [1:0]  held_valid;
  logic [1:0][6:0]  held_bearer;
  logic [1:0][17:0] held_sn;
  logic        append;
  logic        append_join;
  logic        append_fits;
  logic [15:0] append_run;

  // A delivery of a bearer with a release pending joins it with the run
  // behind it, taken here from the flops of the working state.
  assign append_run[0] = 1'b1;
  for (genvar i = 1; i < 16; i++) begin : g_append_run
    assign append_run[i] = append_run[i-1] && s3_state.window[i];
  end

  ula_slice_release u_release (
    .clk(clk),
    .rst(reset),
    .credit_ok(credit_ok),
    .load(s3_complete && need_engine && !append),
    .load_bearer(s3_bearer),
    .load_base(release_base),
    .load_mask(release_mask),
    .load_marker(release_marker),
    .append(s3_complete && append),
    .append_run(append_run),
    .append_join(append_join),
    .append_fits(append_fits),
    .held_valid(held_valid),
    .held_bearer(held_bearer),
    .held_sn(held_sn),
    .held_blocked(held_blocked),
    .store_bearer(s3_bearer),
    .store_sn(s3_sn),
    .store_blocked(store_blocked),
    .store_pending(engine_pending),
    .busy(engine_busy),
    .bearer(engine_bearer),
    .finishing(engine_finishing),
    .move(engine_move),
    .full(engine_full),
    .read(engine_read),
    .read_bank(engine_bank),
    .read_row(engine_row),
    .step(engine_step),
    .step_marker(engine_marker),
    .step_sn(engine_sn),
    .step_from_store(engine_from_store)
  );

  logic        s4_release_valid;
  logic        s4_release_marker;
  logic [6:0]  s4_release_bearer;
  logic [17:0] s4_release_sn;
  logic [7:0]  s4_release_select;
  logic [1:0]  s4_release_from_store;
  logic [63:0] release_data;

  ula_slice_window u_window (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .read(engine_read),
    .read_bank(engine_bank),
    .read_row(engine_row),
    .read_take(engine_from_store),
    .store(s3_complete && (store || append)),
    .store_bearer(s3_bearer),
    .store_sn(s3_sn),
    .store_data(s3_data),
    .store_blocked(store_blocked || s3_phase),
    .held_blocked(held_blocked),
    .store_ready(store_ready),
    .held_valid(held_valid),
    .held_bearer(held_bearer),
    .held_sn(held_sn),
    .capture_select(s4_release_select),
    .capture_from_store(s4_release_from_store),
    .capture_data(release_data)
  );

  // S3 hold
  logic s3_hold;

  assign append = deliver && append_join && append_fits;

  // A packet waits whenever the deferred write cannot take a store, which
  // keeps the full classification out of the hold. While a second release
  // waits for the engine, deliveries wait for the walk's last step too, so
  // in-order traffic of other bearers cannot hold that release back.
  assign s3_hold = !issue_ok
                || jump_hold
                || ((need_engine || deliver) && engine_full && !append)
                || (deliver && append_join && !append_fits)
                || (s3_kind == OP_PACKET && !store_ready)
                || (s3_kind == OP_SETUP && engine_pending);

  assign stall = s3_valid && s3_hold;
  assign advance = !stall;
  assign s3_complete = s3_valid && !s3_hold;

  assign count_stale = s3_complete && update_stale;
  assign count_duplicate = s3_complete && update_duplicate;
  assign count_overflow = s3_complete && update_overflow;
  assign count_inactive = s3_complete && update_inactive;
  assign count_expiry = s3_complete && update_expiry;
  assign command_done = s3_complete && update_command_done;
  assign command_error = update_command_error;

  // S4
  logic        s4_deliver_valid;
  logic [6:0]  s4_deliver_bearer;
  logic [17:0] s4_deliver_sn;
  logic [63:0] s4_deliver_data;
  logic        s4_deliver_clk;
  logic        s4_release_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_deliver_valid <= 1'b0;
      s4_release_valid <= 1'b0;
    end else begin
      s4_deliver_valid <= s3_complete && deliver && !append;
      s4_release_valid <= engine_step;
    end
  end

  ula_clock_gate u_s4_deliver_gate (
    .clk(clk),
    .enable(s3_complete && deliver),
    .scan_en(scan_en),
    .gated_clk(s4_deliver_clk)
  );

  always_ff @(posedge s4_deliver_clk) begin
    s4_deliver_bearer <= s3_bearer;
    s4_deliver_sn <= s3_sn;
    s4_deliver_data <= s3_data;
  end

  ula_clock_gate u_s4_release_gate (
    .clk(clk),
    .enable(engine_step),
    .scan_en(scan_en),
    .gated_clk(s4_release_clk)
  );

  always_ff @(posedge s4_release_clk) begin
    s4_release_marker <= engine_marker;
    s4_release_bearer <= engine_bearer;
    s4_release_sn <= engine_sn;
    s4_release_from_store <= engine_from_store;
  end

  // The bank select of the release data is kept one-hot in S4, because the
  // data reaches the output queue late from the macros. A marker selects no
  // bank, so its data is zero.
  always_ff @(posedge s4_release_clk) begin
    for (int b = 0; b < 8; b++) begin
      s4_release_select[b] <= engine_read && engine_from_store == 2'b00 && engine_bank == 3'(b);
    end
  end

  // output queue and S5
  logic [ITEM_W-1:0] release_item;
  logic [ITEM_W-1:0] deliver_item;
  logic [ITEM_W-1:0] out_item;
  logic [1:0]        queue_count;

  assign release_item = {s4_release_marker, s4_release_bearer, s4_release_marker ? 18'd0 : s4_release_sn,
                         release_data};
  assign deliver_item = {1'b0, s4_deliver_bearer, s4_deliver_sn, s4_deliver_data};

  ula_slice_outq u_outq (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .first_valid(s4_release_valid),
    .first_item(release_item),
    .second_valid(s4_deliver_valid),
    .second_item(deliver_item),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_item(out_item),
    .count(queue_count)
  );

  // S3 goes first, and the engine takes a cycle only when the queue has
  // room for those in S4, its own item and one of S3. A waiting walk keeps
  // its packets in the window, so the queue never fills while egress is
  // ready and S3 never waits for it then. Under back-pressure S3 could keep
  // the queue full for good, so after 15 cycles without a step the engine
  // gets the last entry instead. A job that moves up from the queue has
  // waited already and counts as starved until its first step.
  logic [2:0] queue_used;
  logic [3:0] engine_wait;
  logic       engine_starved;

  always_ff @(posedge clk) begin
    if (reset || !engine_busy) begin
      engine_wait <= 4'd0;
    end else if (engine_step) begin
      engine_wait <= engine_move ? 4'd15 : 4'd0;
    end else if (!engine_starved) begin
      engine_wait <= engine_wait + 4'd1;
    end
  end

  assign engine_starved = engine_wait == 4'd15;
  assign queue_used = {1'b0, queue_count} + {2'd0, s4_release_valid} + {2'd0, s4_deliver_valid};
  assign credit_ok = queue_used <= 3'd1;
  assign issue_ok = queue_used <= (engine_starved ? 3'd1 : 3'd2);

  assign out_desc = {4'd0, out_item[89], slice_bits, out_item[88:0]};

  // unused inputs
  logic unused;

  assign unused = ^{scan_in, input_desc[95:91]};

endmodule
