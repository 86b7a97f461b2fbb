# expect: window data does not match its sequence number
# Store a forced-advance packet at once, while the release below SN-(W-1)
# has still to read the slot it shares with SN-W.
/^            limit := (sn_of(s3.id) + SN_SPACE - (WINDOW - 1)) % SN_SPACE;/a\
            store_slot := slot_of(sn_of(s3.id));
