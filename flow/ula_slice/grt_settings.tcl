# Reorder slice settings for the global-route stage, read by that stage only

# The constant output ports get their tie cells here, so that the ECO can
# pass the routed block through untouched (eco_settings.tcl).
set port_ties_at_global_route 1
