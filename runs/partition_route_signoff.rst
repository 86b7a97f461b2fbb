Partition routing and the first sign-off of the encapsulator
=============================================================

The encapsulator went from its placed database through the clock tree, global route with repair, detailed route, fill and the final database to GDS (``make gds-ula_encap``), and then through the full sign-off (``signoff run signoff/ula_encap.toml -j 4``). Routing stays on M2 to M5. Openroad ran at 4 threads. The slice stopped at global route.

Encapsulator
------------

The global route had no overflow at a 0.25 layer adjustment, so the router never needed ``-allow_congestion``. Detailed routing took 38 to 43 minutes and ended with no violation. The kit's technology LEF has no antenna rules, so ``check_antennas`` found nothing and no diode was inserted.

================================ ========== ========== ========== ========== ========== ========== ==========
Pass                             GRT WNS    Router     Wire       Extracted  Extracted  Extracted  Slew
                                 (ps)       violations (um)       setup SS   hold SS    hold FF    misses
                                                                  (ps)       (ps)       (ps)
================================ ========== ========== ========== ========== ========== ========== ==========
1, no slew margin                +16        0          147,629    -1.7       +10.9      +6.0       36
2, 10% slew margin, HB hold      +7         0          147,348    -6.0       +8.8       +2.5       3
3, 20% slew margin, hold repair  +21        0          147,169    +6.4       +8.3       +2.2       0
   keeps 20 ps of setup
================================ ========== ========== ========== ========== ========== ========== ==========

In the first pass one AO21x1 drove 32 loads, 15 ps over the 320 ps slew limit once extracted. The global-route repair now keeps a slew and capacitance margin. At 10% three output-buffer inputs still came 3 to 7 ps over, so the margin is now 20%.

The worst setup path in both passes runs from ``in_desc[90]`` through the input buffer to ``u_lookup.u_qos0.u_macro/ce_in``. Hold repair put a 229 ps HB4 delay cell on the port net itself, which the path to the QoS bank shares, because the same pin needs 50 ps of hold against the port's zero minimum delay::

     600.0  877.4 ^ input external delay
      58.0  938.2 ^ input137/Y (BUFx2_ASAP7_75t_L)
     228.6 1166.8 ^ hold2416/Y (HB4xp67_ASAP7_75t_R)
      71.8 1278.5 v _13407_/Y (AO221x1_ASAP7_75t_L)
             -6.0   slack (VIOLATED)

Hold repair now keeps 20 ps of setup slack, as setup repair does. The input reaches the SRAM enable with no flop between, so the 600 ps budget and the macro's 50 ps hold meet on one pin. In the third pass hold repair stopped at -6.8 ps on the SRAM enables and addresses at global route rather than take setup below its margin, and the extracted hold came to +2.2 ps at FF.

The third pass took 47 minutes from the placed database to GDS: 78 s for the tree, 222 s for the global route, 41 minutes for the detailed route, 69 s for the final stage and 6 s to stream the GDS. Hold buffers are 6.1% of the standard-cell area (963 cells, 98.3 um2).

Sign-off of the encapsulator
----------------------------

The first sign-off stopped in every check that reads the netlist. The floorplan names each macro's tie cell and its net alike (``macro_tie_1``), and Yosys can't read a wire and an instance of one name::

    final.v:39550: ERROR: Failed to detect width for identifier \macro_tie_1!

The final stage now renames such nets. The second and third passes then signed off as follows.

============== ========== ========== ====================================================================
Check          Pass 2     Pass 3     Figures and cause
============== ========== ========== ====================================================================
drc            PASS       PASS       no marker
lvs            PASS       PASS       SRAMs as black boxes
routing        PASS       PASS       no router marker, opens or shorts
placement      PASS       PASS
clocks         PASS       PASS       34 ps of skew, port registers within 19 ps of the mean
equiv          PASS       PASS
gatesim        PASS       PASS
power          PASS       PASS       74.5 mW
structure      FAIL       PASS       160 constant outputs and 4 unread inputs, now listed
slack          FAIL       PASS       pass 2: setup -5.9 ps at SS from in_desc[90] to both QoS bank enables
electrical     FAIL       PASS       pass 2: 3 pins over the 320 ps slew limit, worst 327 ps
grid           FAIL       FAIL       11 cells cut off from both supplies
ir             ERROR      ERROR      VDD and VSS are not in one piece (the grid failure)
mutants        OPEN       OPEN       25 of 30 caught, already on the pending list
============== ========== ========== ====================================================================

In the third pass setup came to +6.8 ps at SS and hold to +2.3 ps at FF (+8.3 ps at SS), with an insertion of 257 ps at SS. Its figures are recorded in runs/signoff.csv, and the run took 17 minutes.

The constant outputs are the reserved descriptor bits 95:92 and the fixed fields of the outer header, and the unread inputs are the reserved input bits. They are now listed under ``[[allow]]`` in signoff/ula_encap.toml, and ``--only structure`` passes.

The cells cut off from the grid stand in a 1.9 um row at the foot of a pin channel (ROW_0_5, 79.7 to 81.6 um at y = 1.08), which no M5 strap crosses: its end cap and four BUFx4f repair buffers from placement (``wire586``, ``wire623``, ``wire629``, ``wire660``). The floorplan keeps that row.

Slice
-----

The slice's global route had no overflow after 21 extra iterations (35.9% usage), but its setup was -317 ps before repair, TNS -42.3 ns. The worst path runs from ``s4_release_sn[0]`` through a buffer tree to a NAND2 of the window read mux that stands at the south-west corner of the core, in a 4 um row at the foot of the register file's pin channel (ROW_0_1, 1.08 to 5.08 um), and from there 100 ps of wire back to the output queue. ``repair_design`` then stopped in its own legalization, which a stage can't widen::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  _23871_
    [INFO DPL-0035]  _23661_
    [ERROR DPL-0036] Detailed placement failed.

Those are the two read-mux cells in that row. The free sites nearest to them lie 36 um up, over the register file. In a scratch run without ``repair_design``, setup repair on the routes' parasitics came to about zero, but the stage ended at -218 ps after hold repair and the last incremental route, on the same read-mux path. The slice goes no further until the floorplan drops that row and the read mux is placed near the output queue.

What was not run
----------------

The slice was not detailed-routed, so it has no GDS, no routed views and no sign-off. The encapsulator's routed views (build/ula_encap/views_routed) were written from the third pass, in a session a corner (``make views-routed-ula_encap``). They read an insertion of 252 ps slow, 185 ps typical and 147 ps fast, without the clock port's driver. The top still reads the placed views.
