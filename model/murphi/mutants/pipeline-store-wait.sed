# expect: deferred write over a stored packet
# A store enters its entry without the jobs' check of its slot.
s/store_wait := jobs_block(engine, waiting, b, sn_of(s3.id)) | s3_phase;/store_wait := s3_phase;/
