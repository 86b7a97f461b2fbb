Top rebuilt on the partitions' final views
==========================================

ula_top_final_3 was built against the slice's views from before its ECO stage, so ``make`` from the committed files would not have given it. ula_top_final_4 and ula_top_final_5 were built by ``make top-gds`` from synthesis, on the routed views of ula_slice_final_3 and ula_encap_final_6, at 8 threads.

Changes
-------

- The top's SDC sets the kit's 320 ps slew limit on the whole design. The partitions' views give their input pins no limit, and in ula_top_final_3 the nets that reach only partitions went unrepaired: a trial of the threshold stage on its ECO database, with the limit set on every pin, read up to 595.2 ps at u_slice2/cfg_addr[11] and 30 more partition pins over 305 ps at SS. In ula_top_final_5 the final stage reports no pin over the limit at any corner.
- The threshold-swap stage 5_3_vt (``runs/partition_vt_swap.rst``) runs at the top too, with the ECO stage's margins at the partitions' pins.
- For ula_top_final_5, the ECO stage repairs hold 12 ps over the clock's uncertainty (below).

Hold at the leg inputs
----------------------

=========================== ================ ================
Figure                      ula_top_final_4  ula_top_final_5
=========================== ================ ================
Global route, setup SS      +13.5 ps         (same stage)
Global route, hold FF       -33.8 ps         (same stage)
ECO stage input, hold FF    -2.8 ps          -14.8 ps (with 12 ps margin)
ECO hold buffers            11               289 (726 endpoints)
Hold after ECO repair       +2.7 ps          +2.0 ps over the 12 ps margin
Threshold stage input, FF   -11.7 ps         -2.6 ps
Threshold swaps             26               12
Final, setup SS             +39.4 ps         +33.4 ps
Final, hold FF              -8.7 ps          -0.0 ps (about -0.05)
=========================== ================ ================

The global route's -33.8 ps came from a balance pad of the register tree (clock_balance_pad_2944803) hanging off a leaf net that spans about 130 um from its BUFx12 (clknet_3_2_0_clk, six pads); the estimate gave that pad 89.6 ps at FF. Extracted after detailed routing, the same stage read -2.8 ps.

The paths that stay short run from the leg input ports through the input buffer to the skid registers of g_leg[0] and g_leg[1]. Their input delay is referred to the top register nearest the mean clock arrival (the port budgets of the SDC), and the skid registers are among the latest top registers at FF (336.0 ps against a reference of 277.1 ps on the worst path). The ECO stage's full reroute routes the tree's wires again, and in both builds it moved these paths by 11 to 16 ps after their repair. In ula_top_final_5 the threshold stage slowed 12 input buffers from LVT to RVT; the last path (leg1_desc[71] to g_leg[1].u_leg.u_skid.out_data[71]) has an HB4xp67, its input buffer and an AO21 left, all RVT already.

At FF on the final database the leg strip's 744 registers are clocked 308.9 to 340.1 ps (mean 325.5), the distributor's 376 at 308.9 to 343.4 ps, and the egress, merge and register hub's at 300 to 322 ps. A leg input's hold is checked from the reference register's early arrival to the skid register's late one, with no reconvergence credit since the launch is a port, so the 5% early and late derates on some 300 ps of tree add about 30 ps to the skew of the registers themselves (277.1 against 336.0 ps on the worst path).

Clock
-----

The final stage's clock reports of ula_top_final_5 on the partitions' views: top registers 467.8 to 516.5 ps at SS, skew across both levels 87.0 ps at SS, 75.5 at TT and 69.8 at FF, tap spread 4.5, 5.9 and 9.2 ps. Flat timing on the final netlists and parasitics (flat_timing_5) read insertion 561.2 ps at SS, skew 98.3 ps at SS and 80.9 ps at FF, and tap spread 8.9 and 4.9 ps, all within the specification; setup +5.3 ps, every partition boundary met, and hold -0.3 ps at FF on the same leg input path.

Not done
--------

The reroute's effect on the tree was not taken out of the ECO stage: the stage's steps are shared with the partitions, whose ECO stages would run again (two hours for the slice). Keeping the clock nets' wires in the top's reroute, or a last round that inserts hold buffers on the few leg inputs and reroutes only their nets, are the next steps.
