Encapsulator floorplan: core width and the macro grid
=====================================================

The first floorplan of the encapsulator stopped at macro placement::

    [ERROR MPL-0034] Cannot place u_counters.u_counter1.u_macro at (79.704, 1.104) (88.064, 34.704), outside of the core (1.08, 1.08) (81.378, 145.8).

Its cells came to 1,160 um2 after scan, so 56% utilization with the tall aspect of 1.8 gave a core of 80.3 x 144.7 um. A row of three fakeram_256x64 and two fakeregfile_128x64, each with its 4 um pin channel, needs 87 um. The floorplan now takes the core width as the larger of the aspect's width and the longest macro row, and the height from the area. The encapsulator came out at 88.6 x 132.8 um with 56.0% utilization. The slice is not affected, since its rows (97 and 83 um) are shorter than its 128 um width.

The next run, on a newer netlist, stopped in pdngen::

    [WARNING PDN-0178] Remaining channel (65.3400, 98.2710) - (89.6940, 99.3690) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The register files are 8.4 um shorter than the fakerams in the same row, so rows run below them, and with the rows' 2 um halo also set as the macro grid's halo, the M5 straps stopped short of the top rows there. The macro grid's halo is now zero, so the core straps run up to the macro edges, and pdngen completed.

=================== ==================== ============ ========================
Run                 Core (um)            Utilization  Result
=================== ==================== ============ ========================
aspect only         80.3 x 144.7         55.9%        MPL-0034
width from rows     88.6 x 133.4         55.8%        PDN-0179
grid halo 0         88.6 x 132.8         56.0%        placed, WNS -0.005 ns
=================== ==================== ============ ========================

Pin channels of the register files
----------------------------------

A global route of the placed encapsulator, in a scratch session (``global_route -allow_congestion`` with a 0.3 adjustment on M2 to M5), overflowed 1,172 times, and 1,637 times once each register file had its own tie cell for its write mask::

    M2              173579         55016           31.70%             2 /  0 / 810
    M3              218548        122399           56.01%             0 /  2 / 479
    Total           708907        269539           38.02%             3 /  5 / 1637

Nine tenths of the overflow had capacity 0. It lay over the four register files and along the lower edge of the north row, and the nets were the register files' and QoS banks' read data. A register file has 213 pins on 33.6 um of edge, against 139 pins on 42 um for a fakeram, and its 4 um channel holds fewer vertical tracks than it has nets, so the router spilled over the macros. The register files' channels are now 6 um wide in both partitions, and rows shorter than 3 um are no longer kept, so the wider channels stay free of cells. The encapsulator grew to 91.2 x 129.6 um, which left its 450 east pins only 42 um of band, so pins may now stand on neighbouring tracks.

============================ ============ ========== ===================== ==============
Run                          Core (um)    Overflow   WNS at global route   Router time
============================ ============ ========== ===================== ==============
4 um channels                88.6 x 132.8 1,172      -0.040 ns             7 min
4 um, a tie cell a macro     88.6 x 132.8 1,637      -0.016 ns             5.5 min
6 um register file channels  91.2 x 129.6 0          -0.025 ns             1 min
============================ ============ ========== ===================== ==============

Placed timing stayed at +0.028 ns, with 57.5% utilization.
