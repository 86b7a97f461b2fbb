# expect: a queued job waits behind a walk
# The queued job never moves up when the walk ends.
s/^    moved := finishing \& !isundefined(waiting.bearer);/    moved := false;/
