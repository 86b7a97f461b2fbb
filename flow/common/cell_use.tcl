# Cells barred from repair
# The kit's smallest cells (x1p, xp) crowd pin access, and DFFHQx4 has no scan
# twin. SLVT stays barred except while repair_timing runs.
set barred_cells [get_lib_cells {*/*x1p*_ASAP7_75t_* */*xp*_ASAP7_75t_* */DFFHQx4_ASAP7_75t_*}]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $barred_cells
set_dont_use $slvt_cells
