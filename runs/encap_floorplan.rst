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
