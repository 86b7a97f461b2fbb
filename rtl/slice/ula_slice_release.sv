// Release engine. It walks one job at a time, a mask of a bearer's released
// SNs above a base, reading one packet a cycle in SN order with gaps skipped
// and a marker step after the last packet of a teardown. A second job waits
// behind the walk and becomes the walk in the cycle of its last step, and a
// delivery of a bearer with a job pending is stored and added, with its run,
// to the newest job of that bearer. The engine also tells the deferred-write
// entries when to wait and when a read takes its data from one of them.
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
  output logic        append_join,
  output logic        append_fits,

  input  logic [1:0]  held_valid,
  input  logic [1:0][6:0]  held_bearer,
  input  logic [1:0][17:0] held_sn,
  output logic [1:0]  held_blocked,
  input  logic [6:0]  store_bearer,
  input  logic [17:0] store_sn,
  output logic        store_blocked,
  output logic        store_pending,

  output logic        busy,
  output logic [6:0]  bearer,
  output logic        finishing,
  output logic        move,
  output logic        full,

  output logic        read,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_row,
  output logic        step,
  output logic        step_marker,
  output logic [17:0] step_sn,
  output logic [1:0]  step_from_store
);

  // Job 0 is the walk and job 1 the queued job.
  logic [1:0]       job_valid;
  logic [1:0][6:0]  job_bearer;
  logic [1:0][17:0] job_base;
  logic [1:0][15:0] job_mask;
  logic [1:0]       job_marker;

  assign busy = job_valid[0];
  assign bearer = job_bearer[0];

  // walk step
  logic        has_read;
  logic [3:0]  index;
  logic [15:0] mask_after;
  logic        last;

  assign has_read = job_mask[0] != 16'd0;

  always_comb begin
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (job_mask[0][i]) begin
        index = 4'(i);
      end
    end
  end

  assign mask_after = job_mask[0] & (job_mask[0] - 16'd1);

  assign step = busy && credit_ok;
  assign read = step && has_read;
  assign step_marker = step && !has_read;
  assign step_sn = job_base[0] + {14'd0, index};
  assign read_bank = step_sn[2:0];
  assign read_row = {bearer, step_sn[3]};
  assign last = has_read ? (mask_after == 16'd0 && !job_marker[0]) : 1'b1;
  assign finishing = step && last;

  // A load finds both jobs in use when the queued one cannot move up.
  assign full = job_valid[1] && !finishing;

  // A store waits while a job still has to read an older packet of its
  // bearer in the same slot, which is the case when the pending SN of that
  // slot is not the store's own SN. These checks use flops only.
  logic [1:0]        store_same;
  logic [1:0][17:0]  store_offset;
  logic [1:0]        store_wait;
  logic [1:0][31:0]  append_shifted;
  logic [1:0]        job_fits;
  logic [1:0][1:0][17:0] held_offset;
  logic [1:0][1:0]       held_same;
  logic [1:0][1:0]       held_wait;

  for (genvar j = 0; j < 2; j++) begin : g_job
    assign store_same[j] = job_valid[j] && job_bearer[j] == store_bearer;
    assign store_offset[j] = store_sn - job_base[j];
    assign store_wait[j] = store_same[j] && store_offset[j][17:4] != 14'd0
                        && job_mask[j][store_offset[j][3:0]];

    // The appended packet is the store's own SN, which lies just above the
    // job, and its run follows it. They must all fit below base + 16.
    assign append_shifted[j] = {16'd0, append_run} << store_offset[j][3:0];
    assign job_fits[j] = store_offset[j][17:4] == 14'd0 && append_shifted[j][31:16] == 16'd0;

    for (genvar e = 0; e < 2; e++) begin : g_held
      assign held_offset[j][e] = held_sn[e] - job_base[j];
      assign held_same[j][e] = job_valid[j] && held_valid[e] && held_bearer[e] == job_bearer[j];
      assign held_wait[j][e] = held_same[j][e] && held_offset[j][e][17:4] != 14'd0
                            && job_mask[j][held_offset[j][e][3:0]];
    end
  end

  // Only the walk reads, so only it takes data from an entry.
  for (genvar e = 0; e < 2; e++) begin : g_take
    assign step_from_store[e] = read && held_same[0][e] && held_offset[0][e][17:4] == 14'd0
                             && held_offset[0][e][3:0] == index;
  end

  assign held_blocked[0] = held_wait[0][0] || held_wait[1][0];
  assign held_blocked[1] = held_wait[0][1] || held_wait[1][1];
  assign store_blocked = store_wait != 2'b00;
  assign store_pending = store_same != 2'b00;

  // A delivery joins the newest job of its bearer. The walk takes it only
  // when this is not its last step, because after that it delivers directly.
  logic        append_walk;
  logic        append_queued;
  logic [15:0] walk_mask;

  assign append_join = store_same[1] || (store_same[0] && !finishing);
  assign append_fits = store_same[1] ? job_fits[1] : job_fits[0];
  assign append_walk = append && !store_same[1];
  assign append_queued = append && store_same[1];
  assign walk_mask = (read ? mask_after : job_mask[0]) | (append_walk ? append_shifted[0][15:0] : 16'd0);

  // job moves
  logic        load_job;
  logic        load_walk;
  logic        load_queued;
  logic [15:0] queued_mask;

  assign load_job = load && (load_mask != 16'd0 || load_marker);
  assign move = finishing && job_valid[1];
  assign load_walk = load && (!busy || (finishing && !job_valid[1]));
  assign load_queued = load_job && busy && !(finishing && !job_valid[1]);
  assign queued_mask = append_queued ? job_mask[1] | append_shifted[1][15:0] : job_mask[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 2'b00;
      job_mask <= '0;
      job_marker <= 2'b00;
    end else begin
      if (load_walk) begin
        job_valid[0] <= load_job;
        job_mask[0] <= load_mask;
        job_marker[0] <= load_marker;
      end else if (move) begin
        job_valid[0] <= 1'b1;
        job_mask[0] <= queued_mask;
        job_marker[0] <= job_marker[1];
      end else begin
        job_mask[0] <= walk_mask;
        if (step) begin
          job_valid[0] <= !last;
          if (!has_read) begin
            job_marker[0] <= 1'b0;
          end
        end
      end

      if (load_queued) begin
        job_valid[1] <= 1'b1;
        job_mask[1] <= load_mask;
        job_marker[1] <= load_marker;
      end else if (move) begin
        job_valid[1] <= 1'b0;
      end else begin
        job_mask[1] <= queued_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_walk) begin
      job_bearer[0] <= load_bearer;
      job_base[0] <= load_base;
    end else if (move) begin
      job_bearer[0] <= job_bearer[1];
      job_base[0] <= job_base[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_queued) begin
      job_bearer[1] <= load_bearer;
      job_base[1] <= load_base;
    end
  end

endmodule
