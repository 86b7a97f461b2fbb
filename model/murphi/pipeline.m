-- Reorder slice pipeline S1 to S5, one rule firing per clock cycle

const
  CACHE_ENTRIES : 2;
  WINDOW : 2;
  SN_SPACE : 8;
  HALF : 4;
  ID_SPACE : 16;
  QUEUE_ENTRIES : 3;

  -- Cycles without a step after which S3 leaves the last queue entry to
  -- the walk. The slice waits 15, and the model 2 to keep its states down.
  STARVE_CYCLES : 2;

  -- At most two bearers are set up at once. The third still sends packets,
  -- which take cache entries and are dropped as inactive. A packet of an
  -- inactive bearer has the number before its sequence, so that it is
  -- stale if a setup overtakes it.
  ACTIVE_BEARERS : 2;
  BEARERS : 3;

  -- Switches for the directed runs. START_SET_UP begins with every bearer
  -- set up at next-to-deliver 0 and sends no commands. ORDER_CHECK also
  -- checks each packet against the last one issued for its bearer, which
  -- costs a number per bearer in the state.
  START_SET_UP : false;
  DEADLINES : true;
  ORDER_CHECK : false;

type
  bearer_t : scalarset(BEARERS);
  entry_t : 0..CACHE_ENTRIES-1;
  sn_t : 0..SN_SPACE-1;
  id_t : 0..ID_SPACE-1;
  slot_t : 0..WINDOW-1;
  offset_t : 0..WINDOW-1;
  run_t : 0..WINDOW;
  bank_t : 0..1;
  held_index_t : 0..1;
  queue_index_t : 0..QUEUE_ENTRIES-1;
  count_t : 0..QUEUE_ENTRIES+2;
  wait_t : 0..STARVE_CYCLES;

  -- An inactive bearer has next undefined. highest is undefined while the
  -- bitmap is empty and reorder_point while the timer is stopped.
  state_t : record
    active : boolean;
    next : sn_t;
    bitmap : array [slot_t] of boolean;
    highest : sn_t;
    reorder_point : sn_t;
  end;

  -- An empty stage has kind undefined. id is defined for packets only.
  kind_t : enum { PACKET, SETUP, TEARDOWN, EXPIRY };
  item_t : record
    kind : kind_t;
    bearer : bearer_t;
    id : id_t;
  end;

  -- Packets after S3 carry only their kind. S3 and the walk check the
  -- order where they issue them, and S4, the queue and S5 keep that order.
  output_t : enum { DATA, MARKER };

  -- A release job, idle or empty while bearer is undefined. Offset i of
  -- the mask stands for SN base + i, and base is undefined for the marker
  -- alone of an inactive bearer.
  walk_t : record
    bearer : bearer_t;
    base : sn_t;
    mask : array [offset_t] of boolean;
    marker : boolean;
  end;

  -- A deferred-write entry is free while bearer is undefined.
  held_t : record
    bearer : bearer_t;
    id : id_t;
    wait : boolean;
  end;

  write_t : record
    bearer : bearer_t;
    state : state_t;
  end;

  entry_data_t : record
    tag : bearer_t;
    state : state_t;
  end;

var
  -- input
  sequence : array [bearer_t] of id_t;
  command_open : boolean;

  -- pipeline
  s1 : item_t;
  s2 : item_t;
  s2_entry : entry_t;
  s2_miss : boolean;
  s3 : item_t;
  s3_state : state_t;
  s3_phase : boolean;
  walk : walk_t;
  queued : walk_t;
  walk_wait : wait_t;
  s4_release : output_t;
  s4_direct : output_t;
  queue : array [queue_index_t] of output_t;
  s5 : output_t;

  -- state cache, least_recent names the older entry
  cache : array [entry_t] of entry_data_t;
  least_recent : entry_t;

  -- State memory, undefined where the cache owns the word. The read data
  -- is captured for S2 together with the write of the same edge, and held
  -- while S2 waits.
  memory : array [bearer_t] of state_t;
  read_data : state_t;
  read_write : write_t;
  write_back : write_t;

  -- window banks, slot s of a bearer in bank s mod 2
  window : array [bearer_t] of array [slot_t] of id_t;
  deferred : array [held_index_t] of held_t;

  -- timers
  expired : array [bearer_t] of boolean;
  parked : array [bearer_t] of boolean;
  scan_waited : boolean;
  expiry_request : bearer_t;

  -- checker
  truth : array [bearer_t] of state_t;
  marker_bearer : bearer_t;
  last_issued : array [bearer_t] of id_t;
  moved_up : boolean;

function sn_of(id : id_t) : sn_t;
begin
  return id % SN_SPACE;
end;

function distance(sn : sn_t; base : sn_t) : sn_t;
begin
  return (sn + SN_SPACE - base) % SN_SPACE;
end;

function id_distance(id : id_t; base : id_t) : id_t;
begin
  return (id + ID_SPACE - base) % ID_SPACE;
end;

function slot_of(sn : sn_t) : slot_t;
begin
  return sn % WINDOW;
end;

function bank_of(slot : slot_t) : bank_t;
begin
  return slot % 2;
end;

function bitmap_empty(state : state_t) : boolean;
begin
  return forall s : slot_t do !state.bitmap[s] endforall;
end;

function running(state : state_t) : boolean;
begin
  return !isundefined(state.reorder_point);
end;

function cached(b : bearer_t) : boolean;
begin
  return exists e : entry_t do !isundefined(cache[e].tag) & cache[e].tag = b endexists;
end;

function entry_of(b : bearer_t) : entry_t;
begin
  for i : entry_t do
    if !isundefined(cache[i].tag) then
      if cache[i].tag = b then
        return i;
      endif;
    endif;
  endfor;
  error "bearer not cached";
end;

function walking(w : walk_t; b : bearer_t) : boolean;
begin
  return !isundefined(w.bearer) & w.bearer = b;
end;

function mask_empty(w : walk_t) : boolean;
begin
  return forall i : offset_t do !w.mask[i] endforall;
end;

-- the walk has still to read a packet of b in slot s
function walk_holds(w : walk_t; b : bearer_t; s : slot_t) : boolean;
begin
  if !walking(w, b) | isundefined(w.base) then
    return false;
  endif;
  return exists i : offset_t do w.mask[i] & slot_of((w.base + i) % SN_SPACE) = s endexists;
end;

-- The walk has still to read an older packet in the slot of sn, so a store
-- of sn must wait. As in the slice, an offset of a window or more from the
-- base is taken modulo the window.
function walk_blocks(w : walk_t; b : bearer_t; sn : sn_t) : boolean;
var offset : sn_t;
begin
  if !walking(w, b) | isundefined(w.base) then
    return false;
  endif;
  offset := distance(sn, w.base);
  return offset >= WINDOW & w.mask[offset % WINDOW];
end;

function jobs_block(w : walk_t; q : walk_t; b : bearer_t; sn : sn_t) : boolean;
begin
  return walk_blocks(w, b, sn) | walk_blocks(q, b, sn);
end;

-- sn lies less than half the number space above the base of every job of b
function job_range(w : walk_t; b : bearer_t; sn : sn_t) : boolean;
begin
  return !walking(w, b) | isundefined(w.base) | distance(sn, w.base) < HALF;
end;

function held_slot(e : held_index_t) : slot_t;
begin
  return slot_of(sn_of(deferred[e].id));
end;

-- packets of b in slot s, in the bank and in the deferred entries
function holders(b : bearer_t; s : slot_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if !isundefined(window[b][s]) then
    n := n + 1;
  endif;
  for e : held_index_t do
    if !isundefined(deferred[e].bearer) then
      if deferred[e].bearer = b & held_slot(e) = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function owed(b : bearer_t; s : slot_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if truth[b].bitmap[s] then
    n := n + 1;
  endif;
  if walk_holds(walk, b, s) then
    n := n + 1;
  endif;
  if walk_holds(queued, b, s) then
    n := n + 1;
  endif;
  return n;
end;

function active_count() : 0..BEARERS;
var n : 0..BEARERS;
begin
  n := 0;
  for b : bearer_t do
    if truth[b].active then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the earliest parked deadline has passed
function scan_wanted() : boolean;
begin
  return isundefined(expiry_request)
         & exists b : bearer_t do parked[b] & expired[b] endexists;
end;

function holds(item : item_t; b : bearer_t) : boolean;
begin
  return !isundefined(item.kind) & item.bearer = b;
end;

function queue_count() : count_t;
var n : count_t;
begin
  n := 0;
  for i : queue_index_t do
    if !isundefined(queue[i]) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function s4_count() : count_t;
var n : count_t;
begin
  n := 0;
  if !isundefined(s4_release) then
    n := n + 1;
  endif;
  if !isundefined(s4_direct) then
    n := n + 1;
  endif;
  return n;
end;

-- Queue room, counted over the used entries and the packets in S4. S3 goes
-- first and the walk takes only what S3 leaves, except that a starved
-- walk gets the last entry.
function s3_credit(used : count_t; starved : boolean) : boolean;
begin
  if starved then
    return used + 2 <= QUEUE_ENTRIES;
  endif;
  return used + 1 <= QUEUE_ENTRIES;
end;

function walk_credit(used : count_t) : boolean;
begin
  return used + 2 <= QUEUE_ENTRIES;
end;

procedure push(out : output_t);
var placed : boolean;
begin
  if !isundefined(out) then
    placed := false;
    for i : queue_index_t do
      if !placed & isundefined(queue[i]) then
        queue[i] := out;
        placed := true;
      endif;
    endfor;
    assert placed "output queue overflow";
  endif;
end;

procedure pop();
begin
  for i : 0..QUEUE_ENTRIES-2 do
    if isundefined(queue[i+1]) then
      undefine queue[i];
    else
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[QUEUE_ENTRIES-1];
end;

-- Stop the timer once next reaches the reorder point, and start it when
-- packets are stored and it is stopped.
procedure update_timer(var state : state_t; b : bearer_t);
begin
  if bitmap_empty(state) then
    undefine state.highest;
  endif;

  if running(state) then
    if distance(state.reorder_point, state.next) = 0
       | distance(state.reorder_point, state.next) >= HALF then
      undefine state.reorder_point;
      expired[b] := false;
    endif;
  endif;

  if !running(state) & !bitmap_empty(state) then
    state.reorder_point := (state.highest + 1) % SN_SPACE;
    expired[b] := false;
  endif;
end;

-- Add a delivery and the run behind it, at offset from the job's base.
procedure join(var w : walk_t; offset : sn_t; run : run_t);
begin
  for i : offset_t do
    if i < run & offset % WINDOW + i < WINDOW then
      w.mask[offset % WINDOW + i] := true;
    endif;
  endfor;
end;

-- Move next up to target, handing the stored packets it passes to the job.
procedure skip_to(var state : state_t; var w : walk_t; target : sn_t);
begin
  while state.next != target do
    if state.bitmap[slot_of(state.next)] then
      w.mask[distance(state.next, w.base)] := true;
      state.bitmap[slot_of(state.next)] := false;
    endif;
    state.next := (state.next + 1) % SN_SPACE;
  endwhile;
end;

-- Move next over the stored run it rests on, handing it to the job.
procedure release_run(var state : state_t; var w : walk_t);
begin
  while state.bitmap[slot_of(state.next)] do
    w.mask[distance(state.next, w.base)] := true;
    state.bitmap[slot_of(state.next)] := false;
    state.next := (state.next + 1) % SN_SPACE;
  endwhile;
end;

-- Each packet that S3 or the walk issues must be the one the input sent
-- with that SN since the last wrap. A second copy of a recent packet
-- passes this, and only the order check catches it.
procedure issue(b : bearer_t; id : id_t; sn : sn_t);
begin
  assert !isundefined(id) "window data does not match its sequence number";
  if ORDER_CHECK then
    if !isundefined(last_issued[b]) then
      assert id_distance(id, last_issued[b]) > 0 & id_distance(id, last_issued[b]) < SN_SPACE
        "packet delivered twice or out of order";
    endif;
    last_issued[b] := id;
  endif;
  assert isundefined(marker_bearer) | marker_bearer != b
    "packet of a torn-down bearer behind its marker";
  assert sn_of(id) = sn "window data does not match its sequence number";
  assert id_distance(sequence[b], id) > 0 & id_distance(sequence[b], id) <= HALF
    "packet delivered twice or out of order";
end;

-- A free entry first, then the least recently used unpinned entry with an
-- empty window, then the least recently used unpinned entry. A pinned
-- result means that S1 must wait, which only this model's two-entry cache
-- allows.
function victim(pinned : array [entry_t] of boolean) : entry_t;
var order : array [entry_t] of entry_t;
begin
  for i : entry_t do
    if isundefined(cache[i].tag) then
      return i;
    endif;
  endfor;
  order[0] := least_recent;
  order[1] := 1 - least_recent;
  for i : entry_t do
    if !pinned[order[i]] then
      if bitmap_empty(cache[order[i]].state) then
        return order[i];
      endif;
    endif;
  endfor;
  for i : entry_t do
    if !pinned[order[i]] then
      return order[i];
    endif;
  endfor;
  return least_recent;
end;

-- Every rule is unchanged when all numbers of one bearer move by a
-- multiple of the window, so each bearer is kept with its next sequence
-- number below the window. This divides the states by up to 8 per bearer.
procedure shift_sn(var sn : sn_t; k : id_t);
begin
  if !isundefined(sn) then
    sn := (sn + ID_SPACE - k) % SN_SPACE;
  endif;
end;

procedure shift_id(var id : id_t; k : id_t);
begin
  if !isundefined(id) then
    id := (id + ID_SPACE - k) % ID_SPACE;
  endif;
end;

procedure shift_state(var state : state_t; k : id_t);
begin
  shift_sn(state.next, k);
  shift_sn(state.highest, k);
  shift_sn(state.reorder_point, k);
end;

procedure shift_item(var item : item_t; b : bearer_t; k : id_t);
begin
  if holds(item, b) then
    shift_id(item.id, k);
  endif;
end;

procedure normalize(b : bearer_t);
var k : id_t;
begin
  k := sequence[b] - sequence[b] % WINDOW;
  if k != 0 then
    shift_id(sequence[b], k);
    shift_state(truth[b], k);
    shift_state(memory[b], k);
    for e : entry_t do
      if !isundefined(cache[e].tag) then
        if cache[e].tag = b then
          shift_state(cache[e].state, k);
        endif;
      endif;
    endfor;
    shift_item(s1, b, k);
    if holds(s2, b) then
      shift_id(s2.id, k);
      if s2_miss then
        shift_state(read_data, k);
      endif;
    endif;
    if !isundefined(read_write.bearer) then
      if read_write.bearer = b then
        shift_state(read_write.state, k);
      endif;
    endif;
    if holds(s3, b) then
      shift_id(s3.id, k);
      shift_state(s3_state, k);
    endif;
    if walking(walk, b) then
      shift_sn(walk.base, k);
    endif;
    if walking(queued, b) then
      shift_sn(queued.base, k);
    endif;
    if !isundefined(write_back.bearer) then
      if write_back.bearer = b then
        shift_state(write_back.state, k);
      endif;
    endif;
    for s : slot_t do
      shift_id(window[b][s], k);
    endfor;
    for e : held_index_t do
      if !isundefined(deferred[e].bearer) then
        if deferred[e].bearer = b then
          shift_id(deferred[e].id, k);
        endif;
      endif;
    endfor;
    shift_id(last_issued[b], k);
  endif;
end;

startstate
begin
  command_open := false;
  undefine s1;
  undefine s2;
  undefine s2_entry;
  undefine s2_miss;
  undefine s3;
  undefine s3_state;
  s3_phase := false;
  undefine walk;
  undefine queued;
  walk_wait := 0;
  undefine s4_release;
  undefine s4_direct;
  undefine queue;
  undefine s5;
  undefine cache;
  least_recent := 0;
  undefine read_data;
  undefine read_write;
  undefine write_back;
  undefine window;
  undefine deferred;
  scan_waited := false;
  undefine expiry_request;
  for b : bearer_t do
    sequence[b] := 0;
    memory[b].active := START_SET_UP;
    if START_SET_UP then
      memory[b].next := 0;
    else
      undefine memory[b].next;
    endif;
    for s : slot_t do
      memory[b].bitmap[s] := false;
    endfor;
    undefine memory[b].highest;
    undefine memory[b].reorder_point;
    truth[b] := memory[b];
    expired[b] := false;
    parked[b] := false;
  endfor;
  undefine marker_bearer;
  undefine last_issued;
  moved_up := false;
end;

-- input

-- The input stays less than HALF ahead of next-to-deliver and of the base
-- of each release job of its bearer, which stands for the 2^17 range of
-- the slice.
ruleset b : bearer_t; step : 0..2 do
  rule "offer packet"
    isundefined(s1.kind) & isundefined(expiry_request)
    & (truth[b].active | step = 0)
    & (!truth[b].active
       | (distance(sn_of((sequence[b] + step) % ID_SPACE), truth[b].next) < HALF
          & job_range(walk, b, sn_of((sequence[b] + step) % ID_SPACE))
          & job_range(queued, b, sn_of((sequence[b] + step) % ID_SPACE))))
  ==>
  var id : id_t;
  begin
    id := (sequence[b] + ID_SPACE + step - 1) % ID_SPACE;
    s1.kind := PACKET;
    s1.bearer := b;
    s1.id := id;
    if step > 0 then
      sequence[b] := (id + 1) % ID_SPACE;
      normalize(b);
    endif;
  end;
endruleset;

ruleset b : bearer_t; kind : kind_t do
  rule "offer command"
    !START_SET_UP
    & isundefined(s1.kind) & isundefined(expiry_request)
    & !command_open
    & (kind = TEARDOWN
       | (kind = SETUP & !truth[b].active & active_count() < ACTIVE_BEARERS))
  ==>
  begin
    s1.kind := kind;
    s1.bearer := b;
    undefine s1.id;
    command_open := true;
  end;
endruleset;

ruleset b : bearer_t do
  rule "deadline passes"
    DEADLINES & running(truth[b]) & !expired[b]
  ==>
  begin
    expired[b] := true;
  end;
endruleset;

-- clock

-- pick names the parked bearer that the scan reads, which stands for the
-- scan finding the bearers in some order, and the cached bearer whose
-- deadline compare is seen first.
ruleset ready : boolean; pick : bearer_t do
  rule "clock"
    !scan_wanted() | (parked[pick] & expired[pick])
  ==>
  var
    used : count_t;
    starved : boolean;
    out_free : boolean;
    engine : walk_t;
    waiting : walk_t;
    step : boolean;
    finishing : boolean;
    moved : boolean;
    full : boolean;
    read : boolean;
    read_sn : sn_t;
    read_bank : bank_t;
    read_id : id_t;
    read_entry : held_index_t;
    first : offset_t;
    blocked : array [held_index_t] of boolean;
    writable : array [held_index_t] of boolean;
    drain : array [held_index_t] of boolean;
    free : array [held_index_t] of boolean;
    store_ready : boolean;
    fill : held_index_t;
    store : boolean;
    store_wait : boolean;
    hold : boolean;
    hold_s1 : boolean;
    before : array [entry_t] of entry_data_t;
    state : state_t;
    b : bearer_t;
    d : sn_t;
    offset : sn_t;
    run : run_t;
    deliver : boolean;
    jump : boolean;
    need_engine : boolean;
    joins : boolean;
    fits : boolean;
    append : boolean;
    load : walk_t;
    direct_bearer : bearer_t;
    direct_id : id_t;
    direct_sn : sn_t;
    processed : boolean;
    processed_bearer : bearer_t;
    pinned : array [entry_t] of boolean;
    e : entry_t;
    port_used : boolean;
    new_read_data : state_t;
    new_read_write : write_t;
    new_write_back : write_t;
    request : bearer_t;
    scan : boolean;
  begin
    scan := scan_wanted();
    used := queue_count() + s4_count();
    starved := walk_wait = STARVE_CYCLES;
    out_free := isundefined(s5) | ready;
    engine := walk;
    waiting := queued;
    before := cache;
    if isundefined(expiry_request) then
      undefine request;
    else
      request := expiry_request;
    endif;

    -- S5 and the output queue, where S5 takes the head of the queue, or
    -- the first item from S4 while the queue is empty
    if !isundefined(s5) & ready then
      if s5 = MARKER then
        undefine marker_bearer;
        command_open := false;
      endif;
      undefine s5;
    endif;
    if isundefined(s5) & !isundefined(queue[0]) then
      s5 := queue[0];
      pop();
    endif;
    push(s4_release);
    push(s4_direct);
    if isundefined(s5) & !isundefined(queue[0]) then
      s5 := queue[0];
      pop();
    endif;
    undefine s4_release;
    undefine s4_direct;

    -- walk step, gaps skipped at no cost
    step := !isundefined(engine.bearer) & walk_credit(used);
    read := false;
    finishing := false;
    undefine read_sn;
    undefine read_bank;
    undefine read_id;
    undefine read_entry;
    if step then
      b := engine.bearer;
      if !mask_empty(engine) then
        read := true;
        undefine first;
        for i : offset_t do
          if isundefined(first) & engine.mask[i] then
            first := i;
          endif;
        endfor;
        read_sn := (engine.base + first) % SN_SPACE;
        read_bank := bank_of(slot_of(read_sn));
        for h : held_index_t do
          if !isundefined(deferred[h].bearer) then
            if deferred[h].bearer = b & sn_of(deferred[h].id) = read_sn then
              read_entry := h;
            endif;
          endif;
        endfor;
        if isundefined(read_entry) then
          if !isundefined(window[b][slot_of(read_sn)]) then
            read_id := window[b][slot_of(read_sn)];
          endif;
          undefine window[b][slot_of(read_sn)];
        else
          read_id := deferred[read_entry].id;
        endif;
        walk.mask[first] := false;
        s4_release := DATA;
        finishing := mask_empty(walk) & !walk.marker;
      else
        assert forall s : slot_t do holders(b, s) = 0 endforall
          "marker sent while the bearer keeps packets";
        s4_release := MARKER;
        marker_bearer := b;
        walk.marker := false;
        finishing := true;
      endif;
      if finishing then
        undefine walk;
      endif;
    endif;

    -- The queued job becomes the walk in the cycle of the walk's last step.
    moved := finishing & !isundefined(waiting.bearer);
    if moved then
      walk := queued;
      undefine queued;
    endif;
    full := !isundefined(waiting.bearer) & !finishing;

    -- Deferred entries. One is written a cycle, on a bank that the walk
    -- does not read, and an entry that the read takes is not free again
    -- until the next cycle. The second is written only while the first is
    -- empty or waits for the walk.
    for h : held_index_t do
      blocked[h] := false;
      writable[h] := false;
      if !isundefined(deferred[h].bearer) then
        blocked[h] := jobs_block(engine, waiting, deferred[h].bearer, sn_of(deferred[h].id));
        writable[h] := !deferred[h].wait & (!read | bank_of(held_slot(h)) != read_bank);
      endif;
    endfor;
    drain[0] := writable[0];
    drain[1] := writable[1] & (isundefined(deferred[0].bearer) | deferred[0].wait);
    for h : held_index_t do
      free[h] := isundefined(deferred[h].bearer) | drain[h];
    endfor;
    store_ready := free[0] | free[1];

    -- S3
    hold := false;
    processed := false;
    undefine processed_bearer;
    undefine direct_bearer;
    undefine direct_id;
    undefine direct_sn;
    undefine load;
    store := false;
    store_wait := false;
    append := false;
    jump := false;
    undefine fill;
    if !isundefined(s3.kind) then
      b := s3.bearer;
      state := s3_state;
      assert state = truth[b] "state in S3 differs from the last written";
      deliver := false;
      jump := false;
      need_engine := false;
      fits := false;
      run := 0;
      undefine d;

      switch s3.kind
      case PACKET:
        if state.active then
          d := distance(sn_of(s3.id), state.next);
          if d = 0 then
            deliver := true;
            run := 1;
            while run < WINDOW & state.bitmap[slot_of((state.next + run) % SN_SPACE)] do
              run := run + 1;
            endwhile;
            need_engine := run > 1;
          elsif d >= WINDOW then
            jump := true;
          endif;
        endif;
      case EXPIRY:
        jump := true;
      case TEARDOWN:
        need_engine := true;
      case SETUP:
      endswitch;
      if jump & s3_phase then
        need_engine := true;
      endif;

      -- A delivery joins the newest job of its bearer with its run while all
      -- of them lie within a window of that job's base. The walk takes it
      -- only before its last step.
      joins := deliver & (walking(waiting, b) | (walking(engine, b) & !finishing));
      if joins then
        if walking(waiting, b) then
          offset := distance(sn_of(s3.id), waiting.base);
        else
          offset := distance(sn_of(s3.id), engine.base);
        endif;
        fits := offset < WINDOW & offset + run <= WINDOW;
        append := fits;
      endif;

      -- While a job is queued, a delivery that does not join waits for the
      -- walk's last step like a release does.
      hold := !s3_credit(used, starved)
              | (jump & !s3_phase)
              | ((need_engine | deliver) & full & !append)
              | (joins & !fits)
              | (s3.kind = PACKET & !store_ready)
              | (s3.kind = SETUP & (walking(engine, b) | walking(waiting, b)));

      if !hold then
        processed := true;
        load.bearer := b;
        if !isundefined(state.next) then
          load.base := (state.next + 1) % SN_SPACE;
        endif;
        for i : offset_t do
          load.mask[i] := false;
        endfor;
        load.marker := false;

        switch s3.kind
        case PACKET:
          if state.active & !isundefined(d) then
            if deliver then
              if append then
                store := true;
                if walking(waiting, b) & !moved then
                  join(queued, offset, run);
                else
                  join(walk, offset, run);
                endif;
                for i : offset_t do
                  if i < run then
                    state.bitmap[slot_of((state.next + i) % SN_SPACE)] := false;
                  endif;
                endfor;
                state.next := (state.next + run) % SN_SPACE;
              else
                s4_direct := DATA;
                direct_bearer := b;
                direct_id := s3.id;
                direct_sn := state.next;
                state.next := (state.next + 1) % SN_SPACE;
                release_run(state, load);
              endif;
            elsif d < WINDOW then
              if !state.bitmap[slot_of(sn_of(s3.id))] then
                store := true;
                if bitmap_empty(state) then
                  state.highest := sn_of(s3.id);
                elsif d > distance(state.highest, state.next) then
                  state.highest := sn_of(s3.id);
                endif;
                state.bitmap[slot_of(sn_of(s3.id))] := true;
              endif;
            elsif d < HALF then
              -- forced advance, in the second cycle
              skip_to(state, load, (sn_of(s3.id) + SN_SPACE - (WINDOW - 1)) % SN_SPACE);
              store := true;
              state.highest := sn_of(s3.id);
              state.bitmap[slot_of(sn_of(s3.id))] := true;
              release_run(state, load);
            endif;
          endif;
        case SETUP:
          if !state.active then
            state.active := true;
            state.next := sn_of(sequence[b]);
          endif;
          command_open := false;
        case TEARDOWN:
          load.marker := true;
          if state.active then
            for i : offset_t do
              load.mask[i] := state.bitmap[slot_of((load.base + i) % SN_SPACE)] & i < WINDOW - 1;
            endfor;
          endif;
          state.active := false;
          undefine state.next;
          for s : slot_t do
            state.bitmap[s] := false;
          endfor;
          undefine state.highest;
          undefine state.reorder_point;
          expired[b] := false;
        case EXPIRY:
          if state.active & running(state) & expired[b] then
            skip_to(state, load, state.reorder_point);
            release_run(state, load);
          endif;
        endswitch;

        if state.active then
          update_timer(state, b);
        endif;

        if store then
          store_wait := jobs_block(engine, waiting, b, sn_of(s3.id)) | s3_phase;
        endif;

        -- A job goes to the walk when the engine is free after this cycle
        -- and to the queued slot otherwise. An empty job is dropped.
        if need_engine & !append then
          if !mask_empty(load) | load.marker then
            if isundefined(walk.bearer) then
              walk := load;
            else
              assert isundefined(queued.bearer) "release handed over while both jobs are in use";
              queued := load;
            endif;
          endif;
        endif;

        e := entry_of(b);
        cache[e].state := state;
        truth[b] := state;
        processed_bearer := b;
      endif;
    endif;
    s3_phase := hold & (s3_phase | jump);

    -- deferred writes, drops and the fill
    for h : held_index_t do
      if drain[h] then
        assert !read | bank_of(held_slot(h)) != read_bank "two accesses to one window bank";
        assert isundefined(window[deferred[h].bearer][held_slot(h)])
          "deferred write over a stored packet";
        window[deferred[h].bearer][held_slot(h)] := deferred[h].id;
        undefine deferred[h];
      elsif !isundefined(read_entry) & read_entry = h then
        undefine deferred[h];
      elsif !isundefined(deferred[h].bearer) then
        deferred[h].wait := blocked[h];
      endif;
    endfor;
    if store then
      if free[0] then
        fill := 0;
      else
        fill := 1;
      endif;
      deferred[fill].bearer := s3.bearer;
      deferred[fill].id := s3.id;
      deferred[fill].wait := store_wait;
    endif;

    -- S4 takes the data of a read from an entry one cycle later, so a
    -- fill of that entry in this cycle would change it.
    if read then
      if !isundefined(read_entry) & store then
        if fill = read_entry then
          read_id := s3.id;
        endif;
      endif;
      issue(engine.bearer, read_id, read_sn);
    endif;
    if !isundefined(direct_bearer) then
      issue(direct_bearer, direct_id, direct_sn);
    endif;

    -- Starvation count. A job that moves up has waited already and counts
    -- as starved until its first step.
    if isundefined(engine.bearer) then
      walk_wait := 0;
    elsif step then
      if moved then
        walk_wait := STARVE_CYCLES;
      else
        walk_wait := 0;
      endif;
    elsif walk_wait < STARVE_CYCLES then
      walk_wait := walk_wait + 1;
    endif;

    -- While egress takes an item every cycle, the queue never holds S3
    -- back, and while the walk is starved S3 adds nothing to it.
    if out_free then
      assert s3_credit(queue_count() + s4_count(), false)
        "S3 waits for the output queue while egress is ready";
    endif;
    if starved & !step then
      assert queue_count() + s4_count() <= used "S3 fills the output queue ahead of a starved walk";
    endif;

    -- A queued job, and a job that has moved up until its first step, lose
    -- no output cycle to a packet that S3 delivers directly.
    if !isundefined(direct_bearer) then
      assert !full & !(moved_up & !step) "a delivery takes an output cycle from a waiting job";
    endif;
    moved_up := moved | (moved_up & !step);

    -- S2 to S3, with the S3 forward and the write-back bypass
    if !hold then
      if processed then
        undefine s3;
        undefine s3_state;
      endif;
      if !isundefined(s2.kind) then
        b := s2.bearer;
        if !isundefined(processed_bearer) & processed_bearer = b then
          state := truth[b];
        elsif s2_miss then
          if !isundefined(read_write.bearer) & read_write.bearer = b then
            state := read_write.state;
          else
            state := read_data;
          endif;
        else
          state := before[s2_entry].state;
        endif;
        s3 := s2;
        s3_state := state;
        undefine s2;
        undefine s2_entry;
        undefine s2_miss;
        undefine read_data;
        undefine read_write;
      endif;
    endif;

    -- S1 cache compare and state memory read
    hold_s1 := hold | (scan & scan_waited);
    port_used := false;
    undefine new_read_data;
    undefine new_write_back;
    if !hold_s1 & !isundefined(s1.kind) then
      b := s1.bearer;
      if cached(b) then
        e := entry_of(b);
        least_recent := 1 - e;
        s2_entry := e;
        s2_miss := false;
        s2 := s1;
        undefine s1;
      else
        for i : entry_t do
          if isundefined(cache[i].tag) then
            pinned[i] := false;
          else
            pinned[i] := holds(s3, cache[i].tag);
          endif;
        endfor;
        e := victim(pinned);
        if !pinned[e] then
          if !isundefined(cache[e].tag) then
            assert cache[e].state = truth[cache[e].tag] "write-back of a stale state";
            new_write_back.bearer := cache[e].tag;
            new_write_back.state := cache[e].state;
          endif;
          cache[e].tag := b;
          undefine cache[e].state;
          least_recent := 1 - e;
          port_used := true;
          new_read_data := memory[b];
          s2_entry := e;
          s2_miss := true;
          s2 := s1;
          undefine s1;
        endif;
      endif;
    endif;

    -- parked-bearer scan on a read-port cycle that no miss uses
    if scan then
      if !port_used then
        assert memory[pick] = truth[pick] "scan read differs from the last written";
        expiry_request := pick;
        scan_waited := false;
      else
        scan_waited := true;
      endif;
    else
      scan_waited := false;
    endif;

    -- state memory write, a read of the same row returns the old word
    undefine new_read_write;
    -- A bearer evicted with packets is marked parked when its word is
    -- written, so that the scan never reads a row whose write is still on
    -- its way.
    if !isundefined(write_back.bearer) then
      memory[write_back.bearer] := write_back.state;
      parked[write_back.bearer] := !bitmap_empty(write_back.state);
      if port_used then
        new_read_write := write_back;
      endif;
    endif;
    if port_used then
      undefine memory[s2.bearer];
      parked[s2.bearer] := false;
      read_data := new_read_data;
      read_write := new_read_write;
    endif;
    write_back := new_write_back;

    -- An expiry request takes S1 first. The input fills S1 between clocks.
    if isundefined(s1.kind) then
      if !isundefined(request) then
        s1.kind := EXPIRY;
        s1.bearer := request;
        undefine s1.id;
        undefine expiry_request;
      endif;
    endif;

    -- cached bearer deadline compare
    if isundefined(expiry_request) & cached(pick) & expired[pick]
       & !holds(s1, pick) & !holds(s2, pick) & !holds(s3, pick) then
      expiry_request := pick;
    endif;
  end;
endruleset;

invariant "one cache entry per bearer"
  forall i : entry_t do
    forall j : entry_t do
      i = j | isundefined(cache[i].tag) | isundefined(cache[j].tag) | cache[i].tag != cache[j].tag
    endforall
  endforall;

invariant "one owner of each bearer state"
  forall b : bearer_t do
    cached(b) = (isundefined(memory[b].active)
                 & (isundefined(write_back.bearer) | write_back.bearer != b))
  endforall;

invariant "memory holds the last written state"
  forall b : bearer_t do
    isundefined(memory[b].active) | memory[b] = truth[b]
  endforall;

-- A slot holds the stored packet of the state and an older one that the
-- walk has still to read, in the bank or in a deferred entry.
invariant "stored packets are in the window"
  forall b : bearer_t do
    forall s : slot_t do
      holders(b, s) = owed(b, s)
    endforall
  endforall;

invariant "a queued job waits behind a walk"
  isundefined(queued.bearer) | !isundefined(walk.bearer);

invariant "no stored packet at next-to-deliver"
  forall b : bearer_t do
    isundefined(truth[b].next) | !truth[b].bitmap[slot_of(truth[b].next)]
  endforall;
