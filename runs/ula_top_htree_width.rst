Top drc: held patches, the H-tree's width and corner spacing
=============================================================

ula_top_check_15 on ula_top_final_8 found drc open in three groups: 10 markers of M6.W.3 and M7.W.3 at the H-tree's centre, 20 markers of M4.S.2 and M5.S.2, and 197 corner-to-corner markers (M2.S.6, M3.S.6) along the nets that the held-wire ECO routed. This record covers the two builds that followed, both by ``make top-gds`` at 8 threads on the partitions' final views (ula_slice_final_3, ula_encap_final_6).

Held wires lost their patches
-----------------------------

The layout at the M4 and M5 markers (read in the GDS of ula_top_final_8 and in its database) shows a held net's patch, a RECT item of its wire, 27 nm from an ECO wire's line end on the same track (M4 at (12.76, 145.74) um, a patch of ``u_distributor.g_slice[2].chosen[60]``; M5 at (29.20, 142.10), net2195; M4 at (148.93, 218.30), net5581). The held wire's copy in the route session's DEF had no such patch: the path iterator that ``hold_wires`` read the wire with leaves RECT items out, and the database held 26,474 of them. ``hold_wires`` now decodes each wire's patches and copies them to the special wire (commit ac18069).

ula_top_final_9 (commit ac18069) is that change alone, from ula_top_final_8's routed database: recovery 217 hold buffers, ECO 90 new cells and 2 resized, 1,102 nets routed with no router violation; final stage setup +41.2 ps at SS, hold +18.7, +9.5 and +4.5 ps at SS, TT and FF. ula_top_check_16 (``signoff run --only drc,lvs -j 3``, ``runs/excerpts/ula_top_check_16.txt``): lvs passes; drc has no M4.S.2 or M5.S.2 marker left, but M2.S.6 79, M3.S.6 143 and the 10 H-tree markers.

Corner spacing beside held wires
--------------------------------

The corner markers of ula_top_check_16 read in the database (four of them, at (20.51, 140.27), (28.13, 139.46), (28.04, 143.27) and (38.91, 141.31) um) each join a line end, via or patch of a net that the ECO routed and a via, patch or wire end of a held net on the adjacent track: 3 nm apart in x and 18 nm in y, 18.2 nm against the 20 nm of the rule. Nothing of the held nets was missing from the route session this time. The router keeps that spacing between wires that it routes (no stock route and no full route of this project has such a marker), but not between a routed wire and one that it reads as special metal. Its own ``drt::check_drc`` on ula_top_final_10, where every net is regular again, reports 73 violations of type Corner Spacing in (10 to 40, 138 to 146) um, each between an ECO-routed and a held net. A count of such pairs over the whole die of ula_top_final_10 by a Tcl probe (not kept in the repository) found 704 pairs on M2 and M3 along the 1,122 routed nets.

So routing again both nets of each pair, with the rest held, would meet the same blindness along the nets routed again; that was written but not run. A try of the router's single-step mode with every signal net regular and the ECO nets unrouted (its first step with ripup mode 3) was stopped after 13.6 minutes at 60% of its first iteration, with 2,570 violations, when sign-off needed the memory; whether it kept the held nets' wires was not read. The markers stay in the pending drc row.

H-tree at 160 nm
----------------

The M6.W.3 and M7.W.3 markers sit on short pieces of the H-tree's double-width (64 nm) wires at its centre, under 641 nm long, whose ends the deck measures: 64 nm is an even multiple of the 32 nm minimum, which the rules forbid, and the layers' width table lists 32, 160, 288 nm and up. The long runs of the tree are just as wide; the deck only sees the short pieces. The tree's rule is now 160 nm wide with 96 nm of spacing (``flow/ula_top/cts.tcl``, commit 8460e0c; the spacing table asks 72 nm beside a wire over 33 nm).

ula_top_final_10 (commit 8460e0c, built from the tree stage on in a second work tree of the same content and copied into ``build/ula_top``):

============================== ================= =================
Figure                         ula_top_final_9   ula_top_final_10
============================== ================= =================
H-tree on M6 and M7            64 nm             160 nm
Global route overflow          (as before) 0     0
Detailed route violations      (as before) 0     0 (31.9 minutes)
Hold buffers removed           217               429
ECO new cells, resized         90, 2             58, 2
Nets routed by the ECO         1,102             1,122
ECO route violations           0                 0
Final, setup SS                +41.2 ps          +14.4 ps
Final, hold SS / TT / FF       18.7 / 9.5 / 4.5  13.7 / 9.5 / 3.9
Tap spread SS / TT / FF        4.3 / 6.8 / 10.0  7.1 / 2.4 / 4.8
Skew, both levels SS/TT/FF     88.0 / 76.4 / 70.6 82.8 / 71.3 / 65.4
Insertion, both levels, SS     544.0 ps          539.6 ps
============================== ================= =================

The final stage's clock figures are on the partitions' views. At global route the wider tree read a tap spread of 23.0 ps at SS (15.4 before), the encapsulator's tap 23 ps ahead of the slices'; after detailed routing and extraction it is 7.1 ps. Flat timing (flat_timing_9, ``runs/excerpts/flat_timing_9.txt``) passes: setup +5.3 ps at SS, hold +9.6 ps at SS and +0.5 ps at FF, insertion 556.8 ps, skew 95.2 ps at SS (99.3 on ula_top_final_8) and 76.4 at FF, tap spread 11.3 and 2.2 ps, every partition boundary met (worst 8.5 ps of hold at u_slice2's outputs at FF). The own checks on ula_top_final_10 (checks_10, ``runs/excerpts/checks_10.txt``) pass: hold buffers top 6.49%, SLVT top 5.56% and 6.00% in all, scan shift through every chain, the four-state reset, utilization and channels.

Sign-off runs on ula_top_final_10
---------------------------------

- ula_top_check_17: ``--only drc`` on ula_top_final_10, stopped after two minutes for the full run.
- ula_top_signoff_18: the full run at two jobs, killed for memory 20 minutes in: its 19 GB main process and two yosys jobs of 13 to 14 GB, beside an experiment of 6 GB and the own checks. The machine has 47 GB; the later runs had a 24 GB swap file on the machine.
- ula_top_signoff_19: the full run with ``--record``, stopped 45 minutes in when sign-off's routing check (the router's own check on the final database) failed with no pending row: 274 violations (Corner Spacing 101 on M2, 160 on M3, 4 on M4, 1 on M5; 6 EOL keep-out and 2 end-of-line spacing), every one between a net that the ECO routed and a net that it held (``runs/excerpts/ula_top_signoff_19.txt``). The row was added and the run started again.
- ula_top_signoff_20: the full run with ``--record`` on ula_top_final_10 (below, ``runs/excerpts/ula_top_signoff_20.txt``).

ula_top_signoff_20 took 121 minutes at two jobs and ended in SIGNOFF FAIL: 25 checks passed, among them slack (setup +14.4 ps at SS, hold +4.2 ps at FF, both modes), lvs, clocks, bench, coverage, mutants and gatesim. Electrical failed on one pin (below), which no pending row named when the run started. Routing (the 274 faults), drc and ir stood open with their rows. drc found M2.S.6 88 and M3.S.6 155 in the 238 windows drawn, and no M6.W.3 or M7.W.3 marker: the 160 nm tree cleared them. IR is as before (9.47% on VDD and 6.49% on VSS at the encapsulator), and ``make checks-ir-sum`` on its reports gives 9.93% and 6.92% (checks_ir_11).

Slew on net7058
---------------

Sign-off's electrical check failed in ula_top_signoff_20 with one pin over the 320 ps slew limit, in both modes and at every corner: wire6827/A at 337.8 ps at SS, 333.4 at TT and 332.1 at FF. The final stage's own report of ula_top_final_10 lists the same pin at 337.83 ps; it had not been read. Its net, net7058, runs 139 um from wire7066 (BUFx16f, at (153.9, 275.7) um) to wire6827 (BUFx12, at (292.6, 251.9) um) on M2 (137.7 um) and M3 (37.5 um). The ECO stage routed it again (it is among its changed nets), and its estimate after the repairs read no slew miss. ula_top_final_11 routes it the same way. The row ``ula_top:electrical`` lists it.

The whole block routed again: ula_top_final_11
---------------------------------------------

Commit 4b5e4eb sets the top's ECO stage to route every signal net again, as the partitions' ECO stages do. ula_top_final_11, from ula_top_final_10's routed database (``make top-gds`` at 8 threads): recovery 429 hold buffers, ECO 58 new cells and 2 resized, the block routed in 33 minutes with no violation (5,633 after the first iteration). Sign-off's routing check passes on it (ula_top_check_21, ``--only routing``, 10 minutes). But the final stage reads setup -7.1 ps at SS (u_merge.g_slice[2].u_buffer.count[1] to u_merge.out_desc[22]), against +40.3 ps that the ECO predicted before the route, with hold +14.0, +9.4 and +2.4 ps at SS, TT and FF; tap spread 5.4, 2.2 and 5.1 ps; skew across both levels 83.7 ps at SS. Its drc, slack and electrical checks were not run. It is the database that the committed flow builds.

Not done
--------

- The held-wire route's corner faults: routing both nets of each pair again would meet the same blindness along the nets routed again (a count over ula_top_final_10 found 704 pairs along its 1,122 routed nets), so that was not run; the full reroute is the committed way.
- ula_top_final_11's setup miss of 7.1 ps at SS and the slew on net7058: a repair after the full route (a threshold-swap or resizing stage on the routed block) or a larger margin ahead of it, and the long net on M6 or M7.
- A full ``signoff run`` of ula_top_final_11.
