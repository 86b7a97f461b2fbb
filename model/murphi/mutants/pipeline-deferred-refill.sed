# expect: window data does not match its sequence number
# An entry that a read takes can be filled in the same cycle, before S4
# has its data.
s/free\[h\] := isundefined(deferred\[h\].bearer) | drain\[h\];/free[h] := isundefined(deferred[h].bearer) | drain[h] | (!isundefined(read_entry) \& read_entry = h);/
