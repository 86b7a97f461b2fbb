# expect: expiry skipped a packet that was later by less than the timer
# The rules before the reorder point: the timer runs until the window
# empties, and an expiry skips to the first stored packet.
s/if distance(reorder_point, next) = 0 | distance(reorder_point, next) >= HALF then/if window_empty() then/
s/^  release_below(reorder_point, false);/  release_below(first_stored(), false);/
/^invariant "reorder point ahead of next-to-deliver"/,/;$/d
/^rule "timer expires"/i\
function first_stored() : sn_t;\
var sn : sn_t;\
begin\
  sn := next;\
  while isundefined(window[slot_of(sn)]) do\
    sn := (sn + 1) % SN_SPACE;\
  endwhile;\
  return sn;\
end;\

