# expect: stored packets are in the window
# A store does not wait when neither deferred entry is free.
/^              | (s3.kind = PACKET & !store_ready)/d
