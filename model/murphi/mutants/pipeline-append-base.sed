# expect: stored packets are in the window
# A delivery that joins the queued job is fitted against the walk's base.
s/^          offset := distance(sn_of(s3.id), waiting.base);/          offset := distance(sn_of(s3.id), engine.base);/
