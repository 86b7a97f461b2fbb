# expect: output queue overflow
# Issue with one free entry left.
s/credit := queue_count() + s4_count() + 2 <= QUEUE_ENTRIES;/credit := queue_count() + s4_count() + 1 <= QUEUE_ENTRIES;/
