# expect: output queue overflow
# S3 issues while the queue and S4 take every entry.
/^function s3_credit/,/^end;/s/return used + 1 <= QUEUE_ENTRIES/return used <= QUEUE_ENTRIES/
