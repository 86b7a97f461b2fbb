# expect: packet delivered twice or out of order
# A delivery joins only the walk of its bearer, so in the walk's last step
# it leaves ahead of its bearer's queued job.
s/joins := deliver \& (walking(waiting, b) | (walking(engine, b) \& !finishing));/joins := deliver \& walking(engine, b) \& !finishing;/
