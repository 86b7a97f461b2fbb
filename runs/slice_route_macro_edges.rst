Slice detailed route at bank 5's south-west corner
===================================================

On the RTL of 6b41659 the slice's router stops converging at one place: the south-west corner of bank 5's SRAM (``u_window.g_bank[5].u_bank.u_macro``, placed MX at 51.3, 93.528 um). Its pins are on the west edge, so the bank's pin channel opens into the logic band at this corner. The layouts of earlier RTL routed clean with the same floorplan (ula_slice_final_19).

Runs
----

All three runs are ``make gds-ula_slice views-routed-ula_slice`` at 12 threads from the same global route (26,330 cells, no overflow). The router is deterministic at a fixed thread count, so the second run repeats the first up to its iteration cap.

==================== =========================================== ============================ ==========================================
Run                  Route settings                              Router                       After the router
==================== =========================================== ============================ ==========================================
ula_slice_final_20   M3 and M5 strips at the west and east edges 1 fault from iteration 27    iteration 53 ran on one thread for over
                                                                 to 53                        38 minutes, stopped
ula_slice_final_21   the same, router stopped at iteration 32    1 fault at iteration 32      round 1: 944, then 31 faults, stopped
ula_slice_final_22   M3 strips at the south and north edges too  3 faults at iteration 32     round 1: 883, then 11 faults from its
                                                                                              thirteenth iteration, stopped
==================== =========================================== ============================ ==========================================

The fault of the first two runs was read from the router's database. It is an M3 line end of ``rdata[33]`` that stops 13 nm below the SRAM's south edge, 0.4 um east of its west edge, not at the bank's pin (which is on the west edge at y = 125.95 um)::

    violation type: Metal Spacing
        srcs: inst:u_window.g_bank\[5\].u_bank.u_macro net:u_window.g_bank\[5\].u_bank.rdata\[33\]
        bbox = (51.6960, 93.5150) - (51.7140, 93.5280) on Layer M3

The SRAM obstructs M1 to M4 over its whole outline, so an M3 wire can only end below it. The south and north strips of ula_slice_final_22 keep M3 line ends 70 nm off those edges, and that fault is gone. The router then left three faults at the corner itself, where the west strips and the new south strip meet, each between a wire and the end of a strip or the SRAM's corner::

    violation type: Short
        srcs: obstruction:  obstruction:  net:net1068
        bbox = (51.2640, 93.5280) - (51.2820, 93.5290) on Layer M3
    violation type: Metal Spacing
        srcs: net:net931 inst:u_window.g_bank\[5\].u_bank.u_macro
        bbox = (51.2570, 93.4800) - (51.3000, 93.5280) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  net:net1710
        bbox = (51.1920, 93.5280) - (51.2300, 93.6830) on Layer M5

Reroute rounds
--------------

A round takes the wires of the nets named in the report and of every signal net within 1 um of a fault, and runs the router again in the same session. Each round took the wires of about 90 nets and came back to tens of faults, at about two minutes an iteration. In ula_slice_final_22 the 14 faults of the round's tenth iteration all lie within 1.5 um of the same corner, on M3, M4 and M5: against the SRAM, against the strips' ends, between two signal nets, and twice between ``rdata[33]`` and a VSS shape. A fresh session on ula_slice_final_22's router database, with the wires of the three named nets taken off and the strips in place, stopped at once on a scan-enable pin without an access point (DRT-1231), as the kept-wire ECO of ula_slice_final_15 did.

What was read at the corner
---------------------------

On ula_slice_final_22's router database, 26 slew buffers of repair_design (``load_slew*``, BUFx2), each driven by a long-wire buffer (``wire*``) and driving one load, stand packed in a block of 1.1 x 2.2 um (x 48.06 to 49.14 um, y 91.26 to 93.42 um) at the ends of the rows beside bank 5's pin channel, 2 um west of the SRAM's corner, where the rows stop at the macro halo. A BUFx24 long-wire buffer (``wire1819``) and the SRAM's clock buffer (``clock_sram_6``) stand in the row just below the corner. The block's 52 pins and the wires from the channel meet at the corner. Each of these buffers drives one write-data pin of bank 5 (``wd_in[12]``, ``wd_in[50]``, ``wd_in[60]`` and ``wd_in[63]`` among those read), and its driver stands 19 to 22 um east of the corner, at the end of a chain of long-wire buffers from the write bus 40 to 50 um further east. The pins are on the SRAM's west edge, along its pin channel, where no row reaches, so the placement puts each slew buffer at the nearest row end, which is the channel's mouth. The same buffers exist from the placement stage on (833 ``load_slew`` and 796 ``wire`` buffers in the slice's 3_place database), so the tree and the global route did not add them.

Why the corner jams on the RTL of 6b41659 and not on that of 689031a has not been read, and the placement around the corner has not been compared between the two layouts. Padding
-------

The placement stage now gives each buffer that drives an SRAM pin four sites of padding on each side while it legalizes (``macro_driver_padding`` in the slice's settings). On the same global placement, the buffers that drive macro pins and stand at a pin edge's corners (up to 4 um west of the SRAM's west edge and up to 3 um beyond its south or north edge) came to:

============ ============ ============
SRAM         Without      With
============ ============ ============
bank 1       41           29
bank 2       30           18
bank 5       36           18
bank 6       19           7
state        10           10
============ ============ ============

Cell count, area and slack after placement are the same (22,677 cells, 3,765.6 um2, +20 ps).

With the padding (ula_slice_final_23) the global route again had no overflow, and the router cleared bank 5's corner: it was down to 5 faults at iteration 12, 2 at iteration 18 and 1 from iteration 21 to its stop at 32. The one left is an M3 wire of a write-bus net that reaches 21 nm into the south strip of bank 6's SRAM (placed MX at 84.78, 93.528 um), 49 nm below the SRAM's edge::

    violation type: Short
        srcs: obstruction:  net:net955
        bbox = (91.9080, 93.4580) - (91.9260, 93.4790) on Layer M3

The strip is the route stage's own keep-out and is taken out before the database is written, and 49 nm is more than M3's spacing, so this fault is against the keep-out alone. The stage still counts it, as it counts every fault of the router's last run. Reroute round 1 took the wires of 37 nets around it and came back to the same fault after 32 iterations; round 2, the same again, was running at 05:42. Narrowing the south and north strips, which only have to keep M3 line ends off the edge, or not counting a fault whose only other source is a keep-out, would let the stage pass; neither has been run.
