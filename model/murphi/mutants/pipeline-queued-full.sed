# expect: release handed over while both jobs are in use
# S3 hands a release to the engine while both jobs are in use.
s/^    full := !isundefined(waiting.bearer) \& !finishing;/    full := false;/
