Top register clock leaves
=========================

Sign-off's clocks check on ula_top_final_2 (ula_top_signoff_3) read 133.5 ps of clock-pin slew at TT on 102 of the top's 3,150 register clock pins, against 60 ps. Study ula_top_leaf_study listed those pins on the routed database with its SPEF at TT, then ran the tree stage and the global route stage with a change on a copy of ula_top_final_2's placement, at 4 threads.

Cause
-----

The top's registers sit in the strips and channels around the partitions. The tree builder divides the box of each net's registers, so its leaf points fall on the partitions, and the leaf buffers land in the nearest free rows, 30 to 91 um from their registers. The balance step's own leaf drove registers spread over 126 x 41 um. Leaf nets route on M2 and M3, since the clock layers hold only between buffers, and repair_design leaves clock nets alone.

==================================================== ==== ========== ====== ==============
Driving net                                          Pins Worst (ps) Routed Driver offset
==================================================== ==== ========== ====== ==============
clknet_3_7__leaf_u_distributor.g_slice[2].gated_clk  19   116.5      88 um  71 um
clknet_3_7__leaf_u_distributor.g_slice[1].gated_clk  19   71.4       70 um  44 um
clknet_3_5__leaf_u_distributor.g_slice[1].gated_clk  12   87.0       98 um  50 um
clock_leaf_3_net4199 (the balance step's leaf)       11   105.8      170 um 39 um
clknet_2_2_0_u_register_hub.request_clk              2    133.5      155 um 39 um
==================================================== ==== ========== ====== ==============

Eight more nets had one to eight pins over.

Change
------

The tree stage now splits the registers of every leaf net slower than 35 ps at TT, and the free registers beside clock gates or buffers, at the widest gap until each group spans 30 um or less. A slow leaf's buffer drives its first group and a copy of it each other group, and each buffer stands at the register nearest its group's middle.

Figures at SS unless named, both levels, from the stage reports:

================================ ================ ================ =================== ===================
Figure                           Tree, before     Tree, after      Global route before Global route after
================================ ================ ================ =================== ===================
Worst clock-pin slew at TT       140.1 ps         37.0 ps          120.1 ps            43.5 ps
Top registers                    434.6-533.2 ps   437.2-520.3 ps   495.2-537.8 ps      481.1-525.5 ps
Insertion                        557.4 ps         541.5 ps         559.8 ps            542.1 ps
Skew                             122.8 ps         104.2 ps         71.9 ps             71.9 ps
Tap spread                       5.7 ps           5.8 ps           15.9 ps             15.7 ps
================================ ================ ================ =================== ===================

The change added 30 leaf buffers. Detailed routing and extraction were not run in the study; on ula_top_final_2 the extracted slew came out about 10% above the global route's figure.
