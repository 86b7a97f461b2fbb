# expect: packet delivered twice or out of order
# End the skip limit only when next equals it.
s/if distance(release.limit, state.next) = 0 | distance(release.limit, state.next) >= HALF then/if distance(release.limit, state.next) = 0 then/
