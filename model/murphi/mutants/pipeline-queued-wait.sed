# expect: deferred write over a stored packet
# A store and a deferred entry check the slot against the walk only, not
# against the queued job.
/^function jobs_block/,/^end;/s/return walk_blocks(w, b, sn) | walk_blocks(q, b, sn);/return walk_blocks(w, b, sn);/
