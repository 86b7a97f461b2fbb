# expect: deferred write over a stored packet
# A deferred entry is written while the walk has still to read the older
# packet of its slot.
s/writable\[h\] := !deferred\[h\].wait & /writable[h] := /
