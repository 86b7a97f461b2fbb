Top ECO with held wires and hold-buffer recovery
================================================

ula_top_final_5 missed hold by 0.22 ps at FF on one leg input in sign-off (ula_top_signoff_11, SIGNOFF OPEN) and had 10.82% of its cell area in hold buffers. Its ECO stage repaired hold 12 ps over the clock's uncertainty and then rerouted every net. ula_top_final_6 and ula_top_final_7 were built by ``make top-gds`` from the routed database of ula_top_final_5 (the stages before the ECO stage did not change), at 8 threads.

Changes
-------

- Held wires (``flow/common/held_wires.tcl``, ``flow/common/held_route.tcl``). The top's ECO stage routes only the nets that it changed. Every other signal net is made special for the route, with its wire's shapes copied to special wires, and its guides are set aside. The route runs in a session of its own read from DEF: run in the ECO session itself, the router stopped the program after its last iteration (``free(): invalid pointer``). The routed nets' wires are then copied from that DEF onto the database by decoding and encoding each wire, and the held nets get their own wires and guides back. A copy of all 16,948 wired nets of ula_top_final_5's routed database from its own DEF gave the same DEF, byte for byte. Held M1 and M2 wires over new cells left their pins no access (four shorts on M2 that the router had not cleared by its 16th iteration, when that try was stopped), so non-clock nets with such wires within 0.3 um of a new or resized cell are freed and routed too. The route keeps to the stage's routing layers (a try without them routed one net on the Pad layer and ended with 19 violations). The partitions keep the full reroute.
- Hold-buffer recovery (``flow/ula_top/hold_recovery.tcl``), a session ahead of the ECO session in the same make stage. Each HB cell comes out where the path with the least hold slack through its output, less its own delay on that path, keeps 8 ps at SS and at FF; those with the most slack go first. ``remove_buffers`` declined every hold buffer, so the buffer is taken out in the database, and the merged net loses its wire and gets new guides in a global-route increment. In the ECO session itself the repairs then stopped with EST-0104, hence the separate session.
- Port budgets on extracted wires (``flow/ula_top/eco_timing.tcl``). The SDC's port budgets refer to the register nearest the mean clock arrival. Read before the wires were extracted, the SDC took a register that the routed tree clocks 16.8 ps later at FF than the one that sign-off takes: on ula_top_final_6's ECO database the path leg1_desc[55] to g_leg[1].u_leg.u_skid.out_data[55] read +4.8 ps of hold at FF with the SDC read first and -12.0 ps with it read again after the SPEF, as in sign-off's timing (-10.0 ps in a single-corner session). The top's ECO sessions now read the SDC after extraction and the SPEF again after it. This, and not the full reroute moving the tree's wires, is the likelier cause of the leg-input misses of ula_top_final_4 and ula_top_final_5, whose ECO sessions read the SDC first; the threshold stage and the final stage read it after the SPEF.
- The ECO sessions raise the clock's hold uncertainty by 3 ps (was 12).

Runs
----

============================== ================= ================= ================= =================
Figure                         ula_top_final_5   ula_top_final_6   ula_top_final_7   ula_top_final_8
============================== ================= ================= ================= =================
SDC in the ECO sessions        before SPEF       before SPEF       after SPEF        after SPEF
Extraction in ECO sessions     in the session    in the session    in the session    own session
Hold buffers removed           (none)            439               217               217
ECO new cells, resized         755, 2            63, 2             90, 2             90, 2
Nets routed by the ECO         every net         1,157             1,102             1,102
ECO route violations           0                 0                 0                 0
Threshold stage input, FF hold -2.6 ps           -12.0 ps          +3.6 ps           +3.7 ps
Threshold swaps                12                201               2                 2
Final, setup SS                +33.4 ps          +41.0 ps          +40.8 ps          +41.7 ps
Final, hold SS / TT / FF       (FF -0.05 ps)     18.9 / 4.0 / -9.5 18.9 / 9.5 / 4.7 18.9 / 9.5 / 4.4
Hold buffers (own check)       10.82%            not run           7.48%             7.48%
============================== ================= ================= ================= =================

Hold at the final stage is the stage's own extraction and timing, one corner set per session. ula_top_final_7's ECO make stage took 3.3 minutes for the recovery and 20.7 minutes for the ECO session, of which 16.9 went to the route of 1,102 nets (33,775 um of wire; 2,488 violations after the first iteration, none after the seventh); ula_top_final_8's took 2.2 and 21.7 minutes (18.7 for the route, 33,795 um, none after the tenth iteration). The earlier stage rerouted the whole top in 34 minutes.

Extraction and held wires
-------------------------

Sign-off's lvs on ula_top_final_7 (ula_top_signoff_14) failed gds/wires: three M2 pieces of the database were missing from the GDS, at (152.754, 94.077), (2.856, 135.963) and (296.394, 207.477) um, where the GDS stream had joined paths with short end segments. Those nets were held through the ECO: the recovery session had extracted the wires in memory before it wrote its database, and extract_parasitics rewrites wires (net4857's end on M2 became a 3 nm stub of zero extension; the final stage writes its DEF before its extraction for the same reason). The top's ECO sessions now extract in a child session (``flow/common/extract_spef.tcl``) and read its SPEF, and ``eco_steps.tcl`` takes a caller's SPEF. In ula_top_final_8 the recovery database writes net4857 as the routed database does. Holding and giving back every wired net of the routed database, with no route between, wrote the same DEF byte for byte.

ula_top_final_7's checks (ula_top_final_8, checks_hb_8 and flat_timing_8, read the same figures but for tenths of a ps at a few boundaries): ``make checks-hold-buffers`` gives the top 7.48% (179.73 of 2,403.44 um2: 1,760 HB4xp67 and one BUFx4), and ``make flat-timing`` (flat_timing_7) meets setup (+5.3 ps at SS), hold (+9.6 ps at SS, +0.5 ps at FF), insertion (561.4 ps), skew (99.3 ps at SS, 81.7 at FF), tap spread (7.9 and 5.7 ps) and every partition boundary (worst 7.7 ps of hold at u_slice3's outputs at FF). The final stage's clock reports: tap spread 4.3, 6.8 and 10.0 ps at SS, TT and FF; skew across both levels 88.0, 76.4 and 70.6 ps.

DRC at the H-tree's centre
--------------------------

A ``signoff run --only drc`` on ula_top_final_6 (ula_top_drc_12) was stopped after 111 of its 238 windows, to free the cores for the full run; its window at the H-tree's centre held the same 10 markers of M6.W.3 and M7.W.3 at (151.3 to 151.6, 141.4 to 142.3) um as ula_top_signoff_9. Since the ECO stage now keeps the tree's wires as the detailed route stage left them, those jogs come from that stage, not from the ECO's reroute as recorded before. Clearing them needs the tree's non-default rule or the route of those nets changed, and a new route from the tree stage; that was not run.

Sign-off checks on ula_top_final_8
----------------------------------

``signoff run --only lvs,slack,electrical,clocks,drc`` at three jobs (ula_top_check_15, ``runs/excerpts/ula_top_check_15.txt``; no sign-off, since a part of the checks ran): slack passes all 30 items (setup +41.7 ps at SS, hold +4.4 ps at FF, +9.5 ps at TT and +18.9 ps at SS, in func and shift alike), and electrical, clocks and lvs pass. drc is open: besides the 10 markers of M6.W.3 and M7.W.3 at the H-tree's centre, it finds 217 spacing markers that ula_top_final_5 did not have (M2.S.6 63, M3.S.6 134, M4.S.2 16 and M5.S.2 4; corner-to-corner and line spacing), in the leg strip near (10 to 30, 139 to 146) um, where the ECO stage routed the leg inputs' merged and freed nets, and elsewhere along its routed nets. The router reported none. At four of the markers (17.09, 139.92 and 14.96, 141.07 on M2; 12.02, 144.89 on M3; 150.76, 86.76 on M2) the final database has one net that the ECO routed and one that it held, so the router does not apply these spacing rules between a routed wire and a held wire taken as special metal as it does between routed wires. The drc row of ``signoff/pending`` names them. Holding only the clock tree's nets and routing every other net again, or freeing the held nets next to each routed one, are the ways to try.

Not done
--------

- A full ``signoff run`` of ula_top_final_8 (about two hours at two jobs) was not started.
- The spacing markers of the held-wire route (above): the four read join a routed and a held net; the other 213 were not read.

- The partitions' ECO stage reads the changed ``eco_steps.tcl``. Their own path through it (every wire rerouted) is the same as before, but their ECO stages have not run again under it, so a make would run them again.
- The recovery's prediction was not checked path by path: on ula_top_final_6 it was made against the wrong reference register and so overestimated the leg inputs' slack; on ula_top_final_7 the ECO's hold repair after it added 90 cells.
