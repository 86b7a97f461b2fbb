# expect: deferred write over a stored packet
# A store enters its entry without the walk's check of its slot.
s/store_wait := walk_blocks(engine, b, sn_of(s3.id)) | s3_phase;/store_wait := s3_phase;/
