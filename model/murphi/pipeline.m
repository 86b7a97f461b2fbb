-- Reorder slice pipeline S1 to S5, one rule firing per clock cycle

const
  CACHE_ENTRIES : 2;
  WINDOW : 2;
  SN_SPACE : 8;
  HALF : 4;
  ID_SPACE : 16;
  QUEUE_ENTRIES : 4;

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
  bank_t : 0..1;
  queue_index_t : 0..QUEUE_ENTRIES-1;
  count_t : 0..QUEUE_ENTRIES+2;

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

  -- Packets after S3 carry only their kind. S3 checks the order where it
  -- issues them, and S4, the queue and S5 keep that order.
  output_t : enum { DATA, MARKER };

  -- The engine is idle while bearer is undefined. limit is defined while
  -- the release still skips gaps below it.
  release_t : record
    bearer : bearer_t;
    state : state_t;
    limit : sn_t;
    teardown : boolean;
  end;

  slot_data_t : record
    bearer : bearer_t;
    slot : slot_t;
    id : id_t;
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
  release : release_t;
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
  deferred : slot_data_t;

  -- timers
  expired : array [bearer_t] of boolean;
  parked : array [bearer_t] of boolean;
  scan_waited : boolean;
  expiry_request : bearer_t;

  -- checker
  truth : array [bearer_t] of state_t;
  marker_bearer : bearer_t;
  last_issued : array [bearer_t] of id_t;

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

function releasing(b : bearer_t) : boolean;
begin
  return !isundefined(release.bearer) & release.bearer = b;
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

-- The skip limit ends when next reaches it or passes it, because an
-- in-order packet in S3 can move next past it in the step's own cycle.
procedure limit_passed(state : state_t);
begin
  if !isundefined(release.limit) then
    if distance(release.limit, state.next) = 0 | distance(release.limit, state.next) >= HALF then
      undefine release.limit;
    endif;
  endif;
end;

-- window read of a release, with the deferred-write bypass
function window_read(b : bearer_t; slot : slot_t) : id_t;
var id : id_t;
begin
  if !isundefined(deferred.bearer) & deferred.bearer = b & deferred.slot = slot then
    id := deferred.id;
  else
    id := window[b][slot];
  endif;
  return id;
end;

-- Each packet that S3 issues must be the one the input sent with that
-- SN since the last wrap. A second copy of a recent packet passes this,
-- and only the order check catches it.
procedure issue(b : bearer_t; id : id_t; sn : sn_t);
begin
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
    if releasing(b) then
      shift_state(release.state, k);
      shift_sn(release.limit, k);
    endif;
    if !isundefined(write_back.bearer) then
      if write_back.bearer = b then
        shift_state(write_back.state, k);
      endif;
    endif;
    for s : slot_t do
      shift_id(window[b][s], k);
    endfor;
    shift_id(last_issued[b], k);
    if !isundefined(deferred.bearer) then
      if deferred.bearer = b then
        shift_id(deferred.id, k);
      endif;
    endif;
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
  undefine release;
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
end;

-- input

ruleset b : bearer_t; step : 0..2 do
  rule "offer packet"
    isundefined(s1.kind) & isundefined(expiry_request)
    & (truth[b].active | step = 0)
    & (!truth[b].active
       | distance(sn_of((sequence[b] + step) % ID_SPACE), truth[b].next) < HALF)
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
    credit : boolean;
    hold : boolean;
    hold_s1 : boolean;
    before : array [entry_t] of entry_data_t;
    read_bank : bank_t;
    store_slot : slot_t;
    direct_bank : bank_t;
    deferred_taken : boolean;
    state : state_t;
    b : bearer_t;
    d : sn_t;
    start : boolean;
    limit : sn_t;
    processed : boolean;
    processed_bearer : bearer_t;
    released : write_t;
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
    credit := queue_count() + s4_count() + 2 <= QUEUE_ENTRIES;
    before := cache;
    if isundefined(expiry_request) then
      undefine request;
    else
      request := expiry_request;
    endif;

    -- S5 and the output queue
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
    undefine s4_release;
    undefine s4_direct;

    -- S3 release step, gaps skipped at no cost
    undefine read_bank;
    if credit & !isundefined(release.bearer) then
      b := release.bearer;
      state := release.state;
      if !isundefined(state.next) then
        while !isundefined(release.limit) & state.next != release.limit
              & !state.bitmap[slot_of(state.next)] do
          state.bitmap[slot_of(state.next)] := false;
          state.next := (state.next + 1) % SN_SPACE;
        endwhile;
        limit_passed(state);
      endif;

      if !isundefined(state.next) & state.bitmap[slot_of(state.next)] then
        s4_release := DATA;
        issue(b, window_read(b, slot_of(state.next)), state.next);
        read_bank := bank_of(slot_of(state.next));
        if !isundefined(deferred.bearer) then
          if deferred.bearer = b & deferred.slot = slot_of(state.next) then
            undefine deferred;
          endif;
        endif;
        undefine window[b][slot_of(state.next)];
        state.bitmap[slot_of(state.next)] := false;
        state.next := (state.next + 1) % SN_SPACE;
      elsif release.teardown then
        assert bitmap_empty(state) "marker sent while the bearer keeps packets";
        s4_release := MARKER;
        marker_bearer := b;
        release.teardown := false;
        undefine state.next;
      endif;
      if state.active then
        update_timer(state, b);
      endif;
      release.state := state;
      truth[b] := state;
    endif;

    -- S3 item
    hold := !credit;
    processed := false;
    undefine processed_bearer;
    undefine store_slot;
    undefine direct_bank;
    deferred_taken := false;
    if credit & !isundefined(s3.kind) then
      b := s3.bearer;
      if releasing(b) then
        state := release.state;
      else
        state := s3_state;
      endif;
      assert state = truth[b] "state in S3 differs from the last written";
      start := false;
      undefine limit;

      switch s3.kind
      case PACKET:
        if state.active then
          -- While its bearer releases, next can rest on a full slot, and a
          -- packet with that SN is then a duplicate.
          d := distance(sn_of(s3.id), state.next);
          if d < WINDOW & state.bitmap[slot_of(sn_of(s3.id))] then
            undefine d;
          elsif d = 0 then
            start := state.bitmap[slot_of((state.next + 1) % SN_SPACE)];
          elsif d >= HALF then
          elsif d < WINDOW then
            if !state.bitmap[slot_of(sn_of(s3.id))] then
              store_slot := slot_of(sn_of(s3.id));
            endif;
          else
            start := true;
            limit := (sn_of(s3.id) + SN_SPACE - (WINDOW - 1)) % SN_SPACE;
          endif;
        endif;
      case TEARDOWN:
        start := true;
        if !bitmap_empty(state) then
          limit := (state.highest + 1) % SN_SPACE;
        endif;
      case EXPIRY:
        if state.active & running(state) & expired[b] then
          start := true;
          limit := state.reorder_point;
        endif;
      endswitch;

      if start & !isundefined(release.bearer) then
        if release.bearer != b then
          hold := true;
        endif;
      endif;

      -- A store that meets the release read on its bank goes to the
      -- deferred register, whose old entry must then drain on its own bank.
      if !hold & !isundefined(store_slot) & !isundefined(read_bank) & !isundefined(deferred.bearer) then
        if bank_of(store_slot) = read_bank & bank_of(deferred.slot) = read_bank then
          hold := true;
        endif;
      endif;

      if !hold then
        processed := true;
        switch s3.kind
        case PACKET:
          if state.active & !isundefined(d) then
            if d = 0 then
              s4_direct := DATA;
              issue(b, s3.id, state.next);
              state.next := (state.next + 1) % SN_SPACE;
            elsif d >= HALF then
            elsif !isundefined(store_slot) then
              if isundefined(read_bank) | bank_of(store_slot) != read_bank then
                assert isundefined(window[b][store_slot]) "store over a stored packet";
                window[b][store_slot] := s3.id;
                direct_bank := bank_of(store_slot);
              else
                if !isundefined(deferred.bearer) then
                  assert bank_of(deferred.slot) != read_bank "two accesses to one window bank";
                  assert isundefined(window[deferred.bearer][deferred.slot]) "deferred write over a stored packet";
                  window[deferred.bearer][deferred.slot] := deferred.id;
                endif;
                deferred.bearer := b;
                deferred.slot := store_slot;
                deferred.id := s3.id;
                deferred_taken := true;
              endif;
              if bitmap_empty(state) then
                state.highest := sn_of(s3.id);
              elsif distance(sn_of(s3.id), state.next) > distance(state.highest, state.next) then
                state.highest := sn_of(s3.id);
              endif;
              state.bitmap[store_slot] := true;
            else
              -- The packet waits in S3 until its own release has passed
              -- SN-(W-1), because its slot still holds SN-W until then.
              processed := false;
            endif;
          endif;
        case SETUP:
          if !state.active then
            state.active := true;
            state.next := sn_of(sequence[b]);
          endif;
          command_open := false;
        case TEARDOWN:
          state.active := false;
          undefine state.reorder_point;
          expired[b] := false;
        case EXPIRY:
        endswitch;

        if state.active then
          update_timer(state, b);
        endif;

        if start then
          if releasing(b) then
            if isundefined(release.limit) then
              if !isundefined(limit) then
                release.limit := limit;
              endif;
            elsif !isundefined(limit) then
              if distance(limit, state.next) > distance(release.limit, state.next) then
                release.limit := limit;
              endif;
            endif;
            release.teardown := release.teardown | (s3.kind = TEARDOWN);
          else
            release.bearer := b;
            if isundefined(limit) then
              undefine release.limit;
            else
              release.limit := limit;
            endif;
            release.teardown := (s3.kind = TEARDOWN);
          endif;
        endif;

        if releasing(b) then
          limit_passed(state);
          release.state := state;
        else
          e := entry_of(b);
          cache[e].state := state;
        endif;
        truth[b] := state;
        if processed then
          processed_bearer := b;
        endif;
      endif;
    endif;
    if !isundefined(s3.kind) & !processed then
      hold := true;
    endif;

    -- release end, written back to the entry
    undefine released;
    if !isundefined(release.bearer) then
      released.bearer := release.bearer;
      released.state := release.state;
      if isundefined(release.limit) & !release.teardown then
        if isundefined(release.state.next) then
          e := entry_of(release.bearer);
          cache[e].state := release.state;
          undefine release;
        elsif !release.state.bitmap[slot_of(release.state.next)] then
          e := entry_of(release.bearer);
          cache[e].state := release.state;
          undefine release;
        endif;
      endif;
    endif;

    -- An item of that bearer held in S3 has worked on the release register,
    -- so it takes the final state too. Its own copy is older.
    if isundefined(release.bearer) & !isundefined(released.bearer) then
      if holds(s3, released.bearer) then
        s3_state := released.state;
      endif;
    endif;

    -- deferred write drains on a free bank
    if !deferred_taken & !isundefined(deferred.bearer) then
      if (isundefined(read_bank) | bank_of(deferred.slot) != read_bank)
         & (isundefined(direct_bank) | bank_of(deferred.slot) != direct_bank) then
        assert isundefined(window[deferred.bearer][deferred.slot]) "deferred write over a stored packet";
        window[deferred.bearer][deferred.slot] := deferred.id;
        undefine deferred;
      endif;
    endif;

    -- S2 to S3, with the S3 forward, the release register forward and
    -- the write-back bypass. The release register is taken in the cycle
    -- its release ends too, because the entry gets that state only at the
    -- end of the cycle.
    if !hold then
      if processed then
        undefine s3;
        undefine s3_state;
      endif;
      if !isundefined(s2.kind) then
        b := s2.bearer;
        if !isundefined(processed_bearer) & processed_bearer = b then
          state := truth[b];
        elsif !isundefined(released.bearer) & released.bearer = b then
          state := released.state;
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
            pinned[i] := holds(s3, cache[i].tag) | releasing(cache[i].tag);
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
       & !releasing(pick) & !holds(s1, pick) & !holds(s2, pick) & !holds(s3, pick) then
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

invariant "stored packets are in the window"
  forall b : bearer_t do
    forall s : slot_t do
      truth[b].bitmap[s] = (!isundefined(window[b][s])
                            | (!isundefined(deferred.bearer) & deferred.bearer = b & deferred.slot = s))
    endforall
  endforall;

invariant "no stored packet at next-to-deliver unless it releases"
  forall b : bearer_t do
    isundefined(truth[b].next) | !truth[b].bitmap[slot_of(truth[b].next)] | releasing(b)
  endforall;
