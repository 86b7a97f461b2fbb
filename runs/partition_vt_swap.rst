Threshold swaps after the ECO stage
===================================

Sign-off on ula_slice_final_2 (ula_slice_signoff_2) failed hold by 0.023 ps at FF on one input path (rst_n through the input buffer input127 to reset_n_q) and slew on 7 pins at SS, the worst 332.3 ps against 320 ps. Each of those nets is driven by one cell of the routed block, and the ECO stage before had repaired them on estimates that its full reroute then moved. Another ECO round would reroute the whole slice again (about two hours, ula_slice_eco_4).

Stage
-----

A cell of the kit comes in three threshold flavours (RVT, LVT, SLVT) with the same outline and pins, so a swap changes no wire. The stage 5_3_vt (``flow/common/vt_swap_steps.tcl``, with a wrapper per level) runs between the ECO stage and the final stage in two sessions: the first extracts the routed wires and finds the swaps, the second makes them on the ECO stage's database and writes its own. Extraction drops the router's patches in memory, which is why the session that finds the swaps writes no database.

- Slew: every pin within 5% of the 320 ps limit at SS gets its net's driver one flavour faster.
- Hold: every endpoint under 2 ps at SS or FF gets one cell of its data path one flavour slower, the one whose output has the most setup slack at SS and at least 40 ps. Flops, latches, clock gates and dont_touch cells stay.

Run on the slice (ula_slice_final_3)
------------------------------------

On ula_slice_final_2's ECO database, at 8 threads, 91 s to find and 79 s to make the swaps. The stage's own figures, on its extraction:

==================================== ============ ===========
Figure                               Before       After
==================================== ============ ===========
Setup at SS                          5.3 ps       5.3 ps
Hold at FF                           0.1 ps       1.9 ps
Pins within 5% of the slew limit     15           2
Worst slew at SS                     332.3 ps     311.9 ps
==================================== ============ ===========

Nine swaps: six input buffers (BUFx2, LVT to SLVT) that drive the spare-data inputs over the logic band, one scan flop (SDFHx1, LVT to SLVT), one AO22x2 (RVT to LVT), and input127 (BUFx2, LVT to RVT) for the hold. The endpoint u_window.g_bank[7].u_bank.u_macro/wd_in[16] stays at 1.87 ps of hold at FF: no cell of its path has a slower flavour with the setup slack to spare. The final stage, GDS and routed views were then made again from the stage's database.

Sign-off on ula_slice_final_3 (ula_slice_signoff_3, at four jobs) passed slack (setup +5.26 ps, hold +1.87 ps) and electrical; it failed only on the two pending rows that this made stale, which were then removed.

Encapsulator
------------

The encapsulator's ECO stage ran again from its routed database under the committed scripts (its stamp was older than the ECO script's last change), at 4 threads in 2,063 s. The threshold stage found nothing to swap (hold +0.5 ps at FF, no pin within 5% of the slew limit). The final stage's input stamp came out unchanged, so the ECO stage's database is byte for byte the one that ula_encap_final_6 was made from, and the final stage, GDS and views were not made again.
