# expect: stored packets are in the window
# A release read that takes the deferred entry leaves it to drain.
s/if deferred.bearer = b & deferred.slot = slot_of(state.next) then/if false then/
