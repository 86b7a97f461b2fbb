# Reorder slice settings for the threshold stage, read by that stage only

# Setup: an endpoint under 3 ps at SS gets one cell of its path one flavour
# faster, as at the top. The ECO, which routes only its changed nets among
# the kept wires, predicted +2.4 ps at SS on its estimates, and the final
# stage read -1.3 ps on extracted wires, at the enable of a clock gate in
# the tag cache (ula_slice_final_11).
set vt_setup_margin 3.0
