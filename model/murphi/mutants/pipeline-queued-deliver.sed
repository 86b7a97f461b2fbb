# expect: a delivery takes an output cycle from a waiting job
# While a job is queued, only a release waits for the walk's last step.
s/^              | ((need_engine | deliver) \& full \& !append)/              | (need_engine \& full \& !append)/
