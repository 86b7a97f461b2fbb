# expect: S3 fills the output queue ahead of a starved walk
# S3 keeps the last queue entry from a starved walk.
/^function s3_credit/,/^end;/s/used + 2 <= QUEUE_ENTRIES/used + 1 <= QUEUE_ENTRIES/
