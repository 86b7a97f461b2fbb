// Parked-bearer scanner. A bearer written back with packets in its window is
// marked parked, and the earliest parked deadline is kept. Once that deadline
// has passed, one sweep reads every parked state on read-port cycles that S1
// does not use, stealing an S1 cycle after 64 cycles of waiting. Each word
// read goes back with its due bit, and an expired bearer is offered for an
// expiry operation. The sweep keeps the earliest deadline of the others for
// the next one, and a bearer that it could not offer starts the next at once.
module ula_slice_scan (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] tick,

  input  logic        park,
  input  logic [6:0]  park_bearer,
  input  logic [15:0] park_deadline,
  input  logic        park_due,
  input  logic        fill,
  input  logic [6:0]  fill_bearer,

  input  logic        port_busy,
  output logic        read,
  output logic [6:0]  read_bearer,
  input  logic        read_stored,
  input  logic        read_due,
  input  logic [15:0] read_deadline,
  output logic        write,
  output logic [6:0]  write_bearer,
  output logic        write_due,
  output logic        steal,

  output logic        hit_valid,
  output logic [6:0]  hit_bearer,
  input  logic        hit_take
);

  logic [127:0] parked;
  logic         park_q;
  logic [6:0]   park_bearer_q;
  logic [15:0]  park_deadline_q;
  logic         park_due_q;
  logic         early_valid;
  logic         early_due;
  logic [15:0]  early_deadline;
  logic         sweep;
  logic [7:0]   pointer;
  logic         sweep_min_valid;
  logic         sweep_min_due;
  logic [15:0]  sweep_min;
  logic [5:0]   wait_count;
  logic         result;
  logic         check;
  logic [6:0]   result_bearer;

  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  function automatic logic passed(input logic [15:0] deadline, input logic [15:0] now);
    return 16'(now - deadline) < 16'h8000;
  endfunction

  // A fill clears its parked bit one cycle late, to keep the S3 hold off
  // the 128 bits. The scanner may then read a bearer just filled, which only
  // yields an expiry operation that finds nothing to do.
  logic       fill_q;
  logic [6:0] fill_bearer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_bearer_q <= fill_bearer;
  end

  // The park is registered before it is used, since its state comes
  // straight from the cache read. The bit is then set one cycle after the
  // write-back, which keeps the first scan read of the row two cycles behind
  // the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      park_q <= 1'b0;
    end else begin
      park_q <= park;
    end
  end

  always_ff @(posedge clk) begin
    park_bearer_q <= park_bearer;
    park_deadline_q <= park_deadline;
    park_due_q <= park_due;
  end

  // parked vector, a fill clears before a park sets
  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= '0;
    end else begin
      for (int b = 0; b < 128; b++) begin
        if (fill_q && fill_bearer_q == 7'(b)) begin
          parked[b] <= 1'b0;
        end else if (park_q && park_bearer_q == 7'(b)) begin
          parked[b] <= 1'b1;
        end
      end
    end
  end

  // next parked bearer at or after the pointer
  logic       target_valid;
  logic [6:0] target;

  always_comb begin
    target_valid = 1'b0;
    target = 7'd0;
    for (int b = 127; b >= 0; b--) begin
      if (parked[b] && 8'(b) >= pointer) begin
        target_valid = 1'b1;
        target = 7'(b);
      end
    end
  end

  // A read waits while an offer is pending, but a stolen cycle reads all
  // the same, so that the sweep still reaches every parked bearer while the
  // slice is stalled.
  logic pending;
  logic want;

  assign pending = sweep && target_valid && !result && !check;
  assign want = pending && (!hit_valid || steal);
  assign read = want && !port_busy;
  assign read_bearer = target;

  // The deadline is judged as the word arrives, and the word goes back with
  // its due bit in the same cycle. The write port is free then, because the
  // read took a cycle in which S1 had no miss and so no write-back follows.
  logic due_seen;

  assign due_seen = read_stored && (read_due || passed(read_deadline, tick));
  assign write = result;
  assign write_bearer = result_bearer;
  assign write_due = due_seen;

  // The parked bit is taken one cycle after the read data. A bearer filled
  // in between still counts as parked, which only yields an expiry operation
  // that finds nothing to do.
  logic        check_stored;
  logic        check_due;
  logic [15:0] check_deadline;
  logic        still_parked;
  logic        found;
  logic        keep;
  logic        offer;
  logic        defer;

  always_ff @(posedge clk) begin
    if (result) begin
      check_stored <= read_stored;
      check_due <= due_seen;
      check_deadline <= read_deadline;
      still_parked <= parked[result_bearer];
    end
  end

  assign found = check && still_parked && check_due;
  assign keep = check && still_parked && check_stored && !check_due;
  assign offer = found && (!hit_valid || hit_take);
  assign defer = found && !offer;

  // Earliest deadline, from parks and from the sweep. Its due flag is set
  // once that deadline has passed, by a park that is due already, and by a
  // bearer found due while an offer was pending.
  logic        min_valid_after;
  logic [15:0] min_after;
  logic        min_due_after;

  // the three compares run side by side
  logic check_first;
  logic park_first;
  logic park_before_check;

  assign check_first = !sweep_min_valid || earlier(check_deadline, sweep_min);
  assign park_first = !sweep_min_valid || earlier(park_deadline_q, sweep_min);
  assign park_before_check = earlier(park_deadline_q, check_deadline);

  always_comb begin
    min_valid_after = sweep_min_valid || keep || park_q;
    min_after = sweep_min;
    if (keep && park_q) begin
      if (park_before_check && park_first) begin
        min_after = park_deadline_q;
      end else if (!park_before_check && check_first) begin
        min_after = check_deadline;
      end
    end else if (keep && check_first) begin
      min_after = check_deadline;
    end else if (park_q && park_first) begin
      min_after = park_deadline_q;
    end
  end

  assign min_due_after = sweep_min_due
                      || (sweep_min_valid && passed(sweep_min, tick))
                      || (park_q && park_due_q)
                      || defer;

  logic sweep_end;

  assign sweep_end = sweep && !target_valid && !result && !check;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
      early_due <= 1'b0;
      sweep <= 1'b0;
      sweep_min_valid <= 1'b0;
      sweep_min_due <= 1'b0;
      wait_count <= 6'd0;
      steal <= 1'b0;
      result <= 1'b0;
      check <= 1'b0;
      hit_valid <= 1'b0;
      pointer <= 8'd0;
    end else begin
      result <= read;
      check <= result;

      // Sweep start and end. The earliest deadline is compared in every
      // cycle between sweeps, and a sweep starts in the cycle after it has
      // passed.
      if (!sweep) begin
        if (park_q && (!early_valid || earlier(park_deadline_q, early_deadline))) begin
          early_valid <= 1'b1;
          early_deadline <= park_deadline_q;
        end
        if (park_q && park_due_q) begin
          early_due <= 1'b1;
        end
        if (early_due || (early_valid && passed(early_deadline, tick))) begin
          sweep <= 1'b1;
          pointer <= 8'd0;
          sweep_min_valid <= 1'b0;
          sweep_min_due <= 1'b0;
        end
      end else if (sweep_end) begin
        sweep <= 1'b0;
        early_valid <= min_valid_after;
        early_due <= min_due_after;
        early_deadline <= min_after;
      end else begin
        sweep_min_valid <= min_valid_after;
        sweep_min_due <= min_due_after;
        sweep_min <= min_after;
      end

      // reads and stolen cycles
      if (read) begin
        pointer <= {1'b0, target} + 8'd1;
        wait_count <= 6'd0;
        steal <= 1'b0;
      end else if (pending) begin
        wait_count <= wait_count + 6'd1;
        steal <= wait_count == 6'd63;
      end else begin
        steal <= 1'b0;
      end

      if (offer) begin
        hit_valid <= 1'b1;
      end else if (hit_take) begin
        hit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      result_bearer <= target;
    end
    if (offer) begin
      hit_bearer <= result_bearer;
    end
  end

endmodule
