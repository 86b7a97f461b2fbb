# expect: stored packets are in the window
# A delivery joins the walk also in the walk's last step.
s/if deliver & engine_same & !finishing then/if deliver \& engine_same then/
