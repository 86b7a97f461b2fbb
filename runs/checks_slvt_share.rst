SLVT share check
================

``make checks-slvt-share`` counts the standard cells of each level's netlist whose master ends in ``_SL``. Taps, fillers and decaps carry no logic and are left out. The design's share counts the slice four times. The specification allows at most 25%, and the check holds each level and the design to it.

========== ========================================= ================= =======
Level      Netlist                                   SLVT cells        Share
========== ========================================= ================= =======
ula_top    written from build/ula_top/3_place.odb    22 of 11,530      0.19%
ula_slice  written from build/ula_slice/3_place.odb  375 of 18,112     2.07%
ula_encap  written from build/ula_encap/3_place.odb  22 of 9,638       0.23%
design     top, four slices, encapsulator            1,544 of 93,616   1.65%
========== ========================================= ================= =======

The synthesized netlists have no SLVT cell at any level, because synthesis may not use them. The table's figures are from placed databases. The flow leaves SLVT to timing repair, most of which runs after the clock tree, so the share will rise and the check is rerun on the routed databases.

Shown to fail
-------------

In a copy of the slice's netlist under build/checks/, every third standard cell was moved to its ``_SL`` twin::

    slvt_share: ula_slice     6400 of   18172 cells SLVT, 35.22%
    slvt_share: design       25600 of   92795 cells SLVT, 27.59%  (slice counted four times)
    slvt_share: FAIL ula_slice, design over the specification's 25%

A level without a netlist fails too, since the design's share cannot be formed without it.
