# expect: stored packets are in the window
# A deferred entry that a read takes is left to be written.
/^      elsif !isundefined(read_entry) & read_entry = h then/,+1d
