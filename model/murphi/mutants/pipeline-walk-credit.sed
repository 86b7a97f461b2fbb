# expect: S3 waits for the output queue while egress is ready
# The walk steps whenever S3 may issue.
/^function walk_credit/,/^end;/s/used + 2 <= QUEUE_ENTRIES/used + 1 <= QUEUE_ENTRIES/
