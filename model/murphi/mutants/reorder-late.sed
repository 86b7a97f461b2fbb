# expect: expiry skipped a packet that was later by less than the timer
s/^  LATENESS : 1;/  LATENESS : 2;/
