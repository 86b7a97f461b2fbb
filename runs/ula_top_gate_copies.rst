Top clock gate copies
=====================

The top built on the frozen RTL (ula_top_final_18, commit 76bf2aa) came out of its tree stage with insertion across both levels at 601.3 ps and skew at 135.8 ps at SS, and out of global route at 805.3 ps and 202.1 ps, against 595 ps and 100 ps. Study ula_top_clock_diag_1 ran the tree stage's script on that build's placement up to the branch balance, at 4 threads, and listed each branch of the register tree with its mean register arrival at SS and its driver chain; a second pass listed the buffers below three clock gates.

Cause
-----

The tree builder's branches stood at 278 to 522 ps before the balance. The 25 free-register branches were the earliest (278 to 306 ps); the 31 gated branches (a clock gate and the registers behind it) were the latest, with the leg buffers' gates at 434 to 522 ps and the egress buffer's at 488 to 492 ps. Behind one gate the builder put three levels of BUFx12 buffers, since the gate's registers were spread: g_leg[0]'s main gate drove 91 registers from x 2 to 118 um and y 145 to 232 um, in the west strip and along the horizontal channel between the slices, where the leg buffers now also meet the slices' mark ports; the egress buffer's gates drove 443 registers each over 140 um of the east strip. At g_leg[0]'s main gate the clock reached the gate at 299 ps, its output at 385 ps and the registers at 470 to 490 ps. The balance then padded every other branch to the latest (534 pads), so the top's registers came at 540 to 588 ps and the taps had to follow.

Change
------

Before the tree is built, each gate's registers are cut at the widest gap across their longer side until each group spans 40 um or less, and each group after the first gets a copy of the gate with the same clock, enable and test enable, at the register nearest the group's middle (commit bbd3c6d, ``flow/ula_top/clock_groups.tcl``). Sign-off's equivalence check proves clock gates as enables and takes cloned gates.

=============================== ========================== ==========================
Figure, at SS                   ula_top_final_18 (76bf2aa) ula_top_final_20 (bbd3c6d)
=============================== ========================== ==========================
gate copies                     none                       55
branches before the balance     278 to 522 ps (56)         305 to 473 ps (120)
balance pads after the tree     534                        687
after the tree: insertion, skew 601.3 ps, 135.8 ps         553.9 ps, 69.0 ps
global route: branches unpadded 528.8 to 674.2 ps          472.7 to 564.1 ps
global route: insertion, skew   805.3 ps, 202.1 ps         598.6 ps, 89.0 ps
global route: setup; FF hold    -143 ps, not read          -25.4 ps, +0.1 ps
=============================== ========================== ==========================

With the copies the latest branches are the egress buffer's gates at the east edge: the clock reaches them at about 386 ps, 80 ps after the free registers nearest the crossing, and each gate still drives two levels of buffers. Study ula_top_route_diag_1 compared each clock net's wire delay on the tree stage's database between the placement estimate (clock wires as on M5) and the global routes: the largest growth was 24.4 ps on clknet_3_3_1_clk, and no other net grew by more than 9 ps, so the rest of the growth on the routes is in the buffers' delays under the routed loads. That was read no further.

The first build with the copies (ula_top_final_19) stopped at global route, where the legalizer found no site within 30 by 60 um for one repair buffer (DPL-0036) at 78.7% utilization. Legalization on the routes now widens the reach to 100 by 200 um for such a cell (commit bbd3c6d); in ula_top_final_20 the retry placed every cell, the largest move 58.8 um.
