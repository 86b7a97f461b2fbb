Slice floorplan for global routing
==================================

The slice was rebuilt from its current RTL (one-hot bank and entry selects, 32 cache entries) with the partitions' new clock trees of SLVT buffers. Each floorplan below went through placement and the clock tree, and its global route was judged. The routes ran with a 0.25 layer adjustment on M2 to M5 and 50 congestion iterations. The probes ran three iterations with ``-allow_congestion`` to read the overflow.

================================================ ============ ============================================
Floorplan                                        GRT overflow Where
================================================ ============ ============================================
south row R0, north MX, channels 4 and 6 um       1,566        over bank 1 and the north-west banks, M2 and M4
read data facing the band (south MX, north R0)    1,312 (5 it.) channel mouths and pins at the core edges
channels 7 and 9 um                               1,591        over bank 1, M2 and M4
west banks mirrored to face the middle gap        1,437        over banks 1 and 5, M2 and M4
the same, layer adjustment 0.05                   669          over banks 1 and 5
three groups, each bank facing one of two gaps    2,506        over banks 1 and 2, towards the other gap
================================================ ============ ============================================

In every run the overflowing GCells had no horizontal capacity at all: they lie over a fakeram, which blocks M1 to M4 whole. Their nets were the banks' read data and the state register file's read data. The window's read mux combines bit k of all eight banks and is placed in the gaps between the macro groups, so a bank whose pins faced another macro sent its read data straight across that macro. The router did not find the way round by the logic band, which lies outside the nets' bounding boxes, and it did not converge in 50 iterations or after dropping the clock nets' non-default rules.

Giving each bank a gap of its own to face did not help: the mux for a bit takes banks that face different gaps, and its cells in one gap drew the read data of the other banks across the macros beside them.

The floorplan now has no gaps. Each row spreads its free width over its pin channels, so no cell stands between two macros, and the mux sits in the band, which every bank reaches up or down its own channel. The band must then hold every cell, so the core is square and sized at 52% before scan and repair (133.1 x 133.4 um).

On this floorplan the global route converged after 10 extra iterations with no overflow. Repair on its parasitics took setup from -49.6 to +21 ps and hold from -10.3 to +5.0 ps, with 24,020 cells at 56.1% utilization (run ula_slice_grt_8).
