# expect: scan read differs from the last written
# Mark a bearer parked when it is evicted rather than when its word is written.
/new_write_back.state := cache\[e\].state;/a\
            parked[cache[e].tag] := !bitmap_empty(cache[e].state);
/parked\[write_back.bearer\] := !bitmap_empty(write_back.state);/d
