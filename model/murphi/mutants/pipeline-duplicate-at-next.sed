# expect: packet delivered twice or out of order
# Deliver a packet at next-to-deliver even when its slot is full.
s/if d < WINDOW & state.bitmap\[slot_of(sn_of(s3.id))\] then/if d > 0 \& d < WINDOW \& state.bitmap[slot_of(sn_of(s3.id))] then/
