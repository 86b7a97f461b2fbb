# expect: stored packets are in the window
# A delivery joins the walk also in the walk's last step.
s/joins := deliver \& (walking(waiting, b) | (walking(engine, b) \& !finishing));/joins := deliver \& (walking(waiting, b) | walking(engine, b));/
