# expect: deferred write over a stored packet
# A forced-advance packet enters its entry without the wait of the second
# cycle, while the job loaded in that cycle has still to read SN-W in the
# same slot.
s/store_wait := jobs_block(engine, waiting, b, sn_of(s3.id)) | s3_phase;/store_wait := jobs_block(engine, waiting, b, sn_of(s3.id));/
