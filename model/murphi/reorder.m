-- Reorder rules of one bearer at window 4 with 4-bit sequence numbers

const
  WINDOW : 4;
  SN_SPACE : 16;
  HALF : 8;
  ID_SPACE : 32;
  CHANNEL_SIZE : 3;

  -- Packets arrive at most LATENESS ticks after they are sent, and the
  -- timer runs REORDER_TICKS ticks. No loss is claimed only for
  -- LATENESS < REORDER_TICKS.
  REORDER_TICKS : 2;
  LATENESS : 1;

type
  sn_t : 0..SN_SPACE-1;
  slot_t : 0..WINDOW-1;
  age_t : 0..LATENESS;
  ticks_t : 0..REORDER_TICKS;
  channel_index_t : 0..CHANNEL_SIZE-1;

  -- A packet is named by its place in the sender's stream modulo 32, so
  -- two packets with one SN sixteen apart stay different. The receiver
  -- sees only id mod 16.
  id_t : 0..ID_SPACE-1;

  packet_t : record
    id : id_t;
    age : age_t;
  end;

var
  -- sender and channel, a free channel entry is undefined
  sender_next : id_t;
  channel : array [channel_index_t] of packet_t;

  -- receiver, an empty slot is undefined
  next : sn_t;
  window : array [slot_t] of id_t;
  highest : sn_t;
  reorder_point : sn_t;
  timer_left : ticks_t;

  -- checker
  last_delivered : id_t;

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

function window_empty() : boolean;
begin
  return forall s : slot_t do isundefined(window[s]) endforall;
end;

function timer_running() : boolean;
begin
  return !isundefined(reorder_point);
end;

-- channel kept sorted so that equal contents give one state
function before(a : packet_t; b : packet_t) : boolean;
begin
  if isundefined(b.id) then
    return !isundefined(a.id);
  endif;
  if isundefined(a.id) then
    return false;
  endif;
  if a.id != b.id then
    return a.id < b.id;
  endif;
  return a.age < b.age;
end;

procedure sort_channel();
var swap : packet_t;
begin
  for pass : channel_index_t do
    for i : 0..CHANNEL_SIZE-2 do
      if before(channel[i+1], channel[i]) then
        swap := channel[i];
        channel[i] := channel[i+1];
        channel[i+1] := swap;
      endif;
    endfor;
  endfor;
end;

procedure deliver(id : id_t);
begin
  assert sn_of(id) = next "delivered data does not belong to next-to-deliver";
  if !isundefined(last_delivered) then
    assert id != last_delivered "packet delivered twice";
    assert id_distance(id, last_delivered) < SN_SPACE "packet delivered twice or out of SN order";
  endif;
  last_delivered := id;
end;

procedure pass_next();
begin
  undefine window[slot_of(next)];
  next := (next + 1) % SN_SPACE;
end;

procedure release_run();
begin
  while !isundefined(window[slot_of(next)]) do
    deliver(window[slot_of(next)]);
    pass_next();
  endwhile;
end;

-- Release everything below limit, gaps skipped. A gap that an expiry
-- skips must not be on its way, because every packet arrives before the
-- timer runs out. A forced advance may skip one, since that loss is the
-- overflow that the rules allow. The sender's limit leaves at most one
-- packet with a given SN in the channel.
procedure release_below(limit : sn_t; forced : boolean);
begin
  while next != limit do
    if !isundefined(window[slot_of(next)]) then
      deliver(window[slot_of(next)]);
    elsif !forced then
      for i : channel_index_t do
        if !isundefined(channel[i].id) then
          assert sn_of(channel[i].id) != next
            "expiry skipped a packet that was later by less than the timer";
        endif;
      endfor;
    endif;
    pass_next();
  endwhile;
end;

procedure stop_timer();
begin
  undefine reorder_point;
  undefine timer_left;
end;

procedure update_timer();
begin
  if window_empty() then
    undefine highest;
  endif;

  -- next at or past the reorder point
  if timer_running() then
    if distance(reorder_point, next) = 0 | distance(reorder_point, next) >= HALF then
      stop_timer();
    endif;
  endif;

  if !timer_running() & !window_empty() then
    reorder_point := (highest + 1) % SN_SPACE;
    timer_left := REORDER_TICKS;
  endif;
end;

procedure store(p : packet_t);
var sn : sn_t;
begin
  sn := sn_of(p.id);
  assert isundefined(window[slot_of(sn)]) "store over a stored packet";
  if window_empty() then
    highest := sn;
  elsif distance(sn, next) > distance(highest, next) then
    highest := sn;
  endif;
  window[slot_of(sn)] := p.id;
end;

procedure receive(p : packet_t);
var sn : sn_t;
    d : sn_t;
begin
  sn := sn_of(p.id);
  d := distance(sn, next);

  if d = 0 then
    assert isundefined(window[slot_of(sn)]) "in-order packet finds its slot full";
    deliver(p.id);
    pass_next();
    release_run();

  elsif d >= HALF then

  elsif d < WINDOW then
    if !isundefined(window[slot_of(sn)]) then
      assert window[slot_of(sn)] = p.id "duplicate drop of a different packet";
    else
      store(p);
    endif;

  else
    release_below((sn + SN_SPACE - (WINDOW - 1)) % SN_SPACE, true);
    store(p);
    release_run();
  endif;

  update_timer();
end;

startstate
begin
  sender_next := 0;
  undefine channel;
  next := 0;
  undefine window;
  undefine highest;
  undefine reorder_point;
  undefine timer_left;
  undefine last_delivered;
end;

-- The sender stays less than half the SN space ahead of next-to-deliver
-- and of every packet still on its way, which stands for the 2^17 limit
-- of the full design.
rule "send"
  exists i : channel_index_t do isundefined(channel[i].id) endexists
  & distance(sn_of(sender_next), next) < HALF
  & forall i : channel_index_t do
      isundefined(channel[i].id) | id_distance(sender_next, channel[i].id) < HALF
    endforall
==>
begin
  channel[CHANNEL_SIZE-1].id := sender_next;
  channel[CHANNEL_SIZE-1].age := 0;
  sender_next := (sender_next + 1) % ID_SPACE;
  sort_channel();
end;

ruleset i : channel_index_t do
  rule "arrive"
    !isundefined(channel[i].id)
  ==>
  var p : packet_t;
  begin
    p := channel[i];
    undefine channel[i];
    receive(p);
    sort_channel();
  end;

  -- Losing eight packets in a row, the 2^17 of the full design, is out of
  -- scope, so the last packet on its way survives once the sender has
  -- reached its limit.
  rule "lose"
    !isundefined(channel[i].id)
    & (distance(sn_of(sender_next), next) < HALF
       | exists j : channel_index_t do j != i & !isundefined(channel[j].id) endexists)
  ==>
  begin
    undefine channel[i];
    sort_channel();
  end;

  rule "duplicate"
    !isundefined(channel[i].id)
    & isundefined(channel[CHANNEL_SIZE-1].id)
  ==>
  begin
    channel[CHANNEL_SIZE-1] := channel[i];
    sort_channel();
  end;
endruleset;

-- A tick waits for every packet that has reached its lateness bound.
rule "tick"
  forall i : channel_index_t do
    isundefined(channel[i].id) | channel[i].age < LATENESS
  endforall
  & (exists i : channel_index_t do !isundefined(channel[i].id) endexists
     | (timer_running() & timer_left > 0))
==>
begin
  for i : channel_index_t do
    if !isundefined(channel[i].id) then
      channel[i].age := channel[i].age + 1;
    endif;
  endfor;
  if timer_running() & timer_left > 0 then
    timer_left := timer_left - 1;
  endif;
end;

rule "timer expires"
  timer_running() & timer_left = 0
==>
begin
  release_below(reorder_point, false);
  release_run();
  stop_timer();
  update_timer();
end;

invariant "no stored packet at next-to-deliver"
  isundefined(window[slot_of(next)]);

invariant "timer runs exactly while packets are stored"
  timer_running() = !window_empty();

invariant "reorder point ahead of next-to-deliver"
  !timer_running()
  | (distance(reorder_point, next) > 0 & distance(reorder_point, next) <= WINDOW);

invariant "stored packets inside the window"
  forall s : slot_t do
    isundefined(window[s])
    | (slot_of(sn_of(window[s])) = s
       & distance(sn_of(window[s]), next) > 0
       & distance(sn_of(window[s]), next) < WINDOW)
  endforall;

liveness "stored packets always leave"
  window_empty();
