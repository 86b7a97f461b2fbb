# expect: S3 waits for the output queue while egress is ready
# The walk goes first and S3 takes only what it leaves.
/^function s3_credit/,/^end;/s/return used + 1 <= QUEUE_ENTRIES/return used + 2 <= QUEUE_ENTRIES/
/^function walk_credit/,/^end;/s/used + 2 <= QUEUE_ENTRIES/used + 1 <= QUEUE_ENTRIES/
