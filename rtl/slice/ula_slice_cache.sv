// Active-bearer state cache, fully associative on the local bearer. On a
// miss in S1 the least recently used entry that is not pinned is taken, one
// with an empty window first. Its old state stays in the entry until the new
// bearer's state is written, so the write-back reads it there in the next
// cycle through the S2 read. Every entry compares its deadline with the
// tick count in every cycle and keeps the result in its due bit, and the
// lowest expired entry that expiry_block leaves free is offered for an
// expiry operation. The age order is updated one cycle after a use, which
// only affects the choice among unpinned entries.
module ula_slice_cache
  import ula_slice_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               lookup_valid,
  input  logic [6:0]         lookup_bearer,
  output logic               hit,
  output logic [ENTRIES-1:0] hit_vector,

  input  logic [ENTRIES-1:0] pinned,
  input  logic [ENTRIES-1:0] expiry_block,
  input  logic               expiry_pending,
  input  logic               expiry_scan,
  output logic [ENTRIES-1:0] victim_vector,
  output logic               victim_valid,
  output logic [6:0]         victim_bearer,

  input  logic               advance,

  input  logic [ENTRIES-1:0] read_vector,
  output state_t             read_state,

  input  logic               write,
  input  logic [ENTRIES-1:0] write_vector,
  input  state_t             write_state,

  input  logic [15:0]        tick,
  output logic               expiry_valid,
  output logic [6:0]         expiry_bearer
);

  logic [ENTRIES-1:0] valid;
  logic [6:0]         tag [ENTRIES];
  state_t             state [ENTRIES];
  logic [ENTRIES-1:0] stored;
  logic [ENTRIES-1:0] timer_due;

  // lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit_vector[i] = valid[i] && tag[i] == lookup_bearer;
    end
  end

  assign hit = hit_vector != '0;

  // Age matrix: older[i][j] for i < j is set when entry i was used before
  // entry j. Only the upper triangle is kept.
  logic               older [ENTRIES][ENTRIES];
  logic               touch;
  logic [ENTRIES-1:0] touch_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      touch <= 1'b0;
    end else begin
      touch <= lookup_valid && advance;
    end
  end

  always_ff @(posedge clk) begin
    touch_vector <= hit ? hit_vector : victim_vector;
  end

  function automatic logic is_older(input int i, input int j);
    if (i < j) begin
      return older[i][j];
    end
    return !older[j][i];
  endfunction

  // The reset order keeps the matrix a total order, so exactly one
  // candidate is always the oldest.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j > i) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end else if (touch) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j > i && touch_vector[i]) begin
            older[i][j] <= 1'b0;
          end else if (j > i && touch_vector[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // victim
  logic [ENTRIES-1:0] empty_candidate;
  logic [ENTRIES-1:0] any_candidate;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      any_candidate[i] = !pinned[i];
      empty_candidate[i] = !pinned[i] && (!valid[i] || !stored[i]);
    end
  end

  assign candidate = empty_candidate != '0 ? empty_candidate : any_candidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && candidate[j] && !is_older(i, j)) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  assign victim_vector = oldest;

  always_comb begin
    victim_valid = 1'b0;
    victim_bearer = 7'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest[i]) begin
        victim_valid = victim_valid | valid[i];
        victim_bearer = victim_bearer | tag[i];
      end
    end
  end

  // tags, retagged when a miss leaves S1
  logic [ENTRIES-1:0] fill_select;
  logic [ENTRIES-1:0] retag;

  assign fill_select = (lookup_valid && !hit) ? oldest : '0;
  assign retag = advance ? fill_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid | retag;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic update;
    logic tag_clk;
    logic state_clk;

    assign update = write && write_vector[e];

    ula_clock_gate u_tag_gate (
      .clk(clk),
      .enable(retag[e]),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    logic [6:0] tag_q;
    state_t     state_q;
    state_t     state_seen;
    logic       due_q;
    logic       passed;

    always_ff @(posedge tag_clk) begin
      tag_q <= lookup_bearer;
    end

    assign tag[e] = tag_q;

    ula_clock_gate u_state_gate (
      .clk(clk),
      .enable(update),
      .scan_en(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      state_q <= write_state;
    end

    // due bit, written with the state and set by the compare in between
    assign passed = 16'(tick - state_q.deadline) < 16'h8000;

    always_ff @(posedge clk) begin
      if (rst) begin
        due_q <= 1'b0;
      end else if (update) begin
        due_q <= write_state.due;
      end else if (valid[e] && stored[e] && passed) begin
        due_q <= 1'b1;
      end
    end

    always_comb begin
      state_seen = state_q;
      state_seen.due = due_q;
    end

    assign state[e] = state_seen;

    assign stored[e] = state_q.window != 16'd0;
    assign timer_due[e] = state_q.active && (due_q || passed);
  end

  // read, an AND-OR on the one-hot entry of S2
  always_comb begin
    read_state = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_vector[i]) begin
        read_state = read_state | state[i];
      end
    end
  end

  // Expiry. The compare result is registered, so an entry must not be
  // offered again in the cycle after its expiry left the pending register,
  // nor in the cycle after it was retagged. The first is covered by blocking
  // the pending entry in the compare, the second by the retag of the cycle
  // before, which keeps expiry_block off the offer.
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] expired_q;
  logic [ENTRIES-1:0] retag_q;
  logic [ENTRIES-1:0] pending_vector;
  logic [ENTRIES-1:0] expiry_candidate;
  logic [ENTRIES-1:0] expiry_first;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expired[i] = valid[i] && stored[i] && timer_due[i] && !expiry_block[i]
                && !(expiry_pending && pending_vector[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_q <= '0;
      retag_q <= '0;
      pending_vector <= '0;
    end else begin
      expired_q <= expired;
      retag_q <= retag;
      if (!expiry_pending) begin
        pending_vector <= expiry_scan ? '0 : expiry_first;
      end
    end
  end

  assign expiry_candidate = expired_q & ~retag_q;
  assign expiry_first = expiry_candidate & (~expiry_candidate + 1'b1);

  always_comb begin
    expiry_bearer = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (expiry_candidate[i]) begin
        expiry_bearer = tag[i];
      end
    end
  end

  assign expiry_valid = expiry_candidate != '0;

endmodule
