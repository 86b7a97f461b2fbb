Slice at 24 cache entries: channels, legalization and congestion
================================================================

With CACHE_ENTRIES = 24 the slice synthesizes at 21,537 cells with 4,050 flops, and the core comes to 132.6 x 121.0 um at 55.8% after scan. Placement met timing (+0.027 ns) on the first floorplan, but a scratch global route of it (0.3 adjustment on M2 to M5) had not converged after 28 minutes.

Cells in the pin channels
-------------------------

The register files' 6 um channels (encap_floorplan.rst) left 2 to 4 um row stubs inside them, and at the core's west edge, where a channel has a halo on one side only, cells were placed in the channel. The floorplan now removes every row that lies in a pin channel. The next placement then stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 21 instances:
    [ERROR DPL-0036] Detailed placement failed.

Global placement stops at 10% overflow, and it had left 21 NAND2 cells of the window read mux over the bottom of u_window.g_bank[0] (at 19.5, 1.6 to 6.9 um), next to its read-data pins and 40 um from the nearest row. A placement blockage over the channels changed nothing there, and a blockage that touched a row end broke check_placement, so it was dropped. Legalization may now move a cell 30 um across and 60 um up or down.

Congestion
----------

A global route with ten congestion iterations overflowed in 362 GCells, 308 of them with no capacity, over u_window.g_bank[3] at (80 to 100, 20 to 30 um). The nets were the banks' read data: the output queue that takes them sat in the free corner east of the south row, while every bank's pins face west. The south row is now split like the north row, with the register file and two banks from the west edge and two banks at the east edge, so the free area lies between them and the read data reach the queue through the channels.

=========================== ========= ========= ======= ===== ========== ============= ============= ================
Run                         WNS (ns)  TNS (ns)  Cells   SLVT  Cell area  Utilization   GRT overflow  WNS at GRT (ns)
=========================== ========= ========= ======= ===== ========== ============= ============= ================
first floorplan, 24 entries +0.027    0.000     21,446  2.7%  3,415 um2  58.1%         no end        
channel rows removed        +0.016    0.000     21,468  4.4%  3,408 um2  58.0%         362           -0.345
south row split             -0.036    -1.018    21,422  2.2%  3,395 um2  58.0%         15            -0.370 to -0.665
=========================== ========= ========= ======= ===== ========== ============= ============= ================

Placed timing stays within the -0.056 ns target, but the slice reads far worse at global route. The worst path there runs from s4_release_sn[0] through a buffer tree of fanout 64 to 200 into a NAND2x1 of the window read mux that drives 29 fF (486 ps slew), and on into bit 39 of an output queue entry: 1,424 ps against 1,054 ps required. The mux cells are pulled towards the read-data pins, which the R0 south row has at the bottom of each macro, 20 to 40 um down its channel. This is not solved yet; turning the rows so that the read data face the band, and repairing on global-route parasitics, are the next steps.
