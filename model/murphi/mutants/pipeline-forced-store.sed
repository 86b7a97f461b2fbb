# expect: deferred write over a stored packet
# A forced-advance packet enters its entry without the wait of the second
# cycle, while the walk loaded in that cycle has still to read SN-W in the
# same slot.
s/store_wait := walk_blocks(engine, b, sn_of(s3.id)) | s3_phase;/store_wait := walk_blocks(engine, b, sn_of(s3.id));/
