# expect: a delivery takes an output cycle from a waiting job
# A job that moves up from the queue starts its wait count at zero.
/^    elsif step then/,/^      endif;/s/walk_wait := STARVE_CYCLES;/walk_wait := 0;/
