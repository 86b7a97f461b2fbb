Hold-buffer area check
======================

``make checks-hold-buffers`` reads each level's newest database in OpenROAD and adds up the area of the buffers that ``repair_timing -hold`` inserted, which the resizer names ``hold`` followed by a number. The sum is compared with the area of every standard cell of class CORE, so macros, partitions, taps, fillers and decaps are left out. The specification asks for less than 10% in each partition and at the top.

========== ============================ ============= ===================== =======
Level      Database                     Hold buffers  Standard-cell area    Share
========== ============================ ============= ===================== =======
ula_top    build/ula_top/3_place.odb    0             1,923.93 um2          0.00%
ula_slice  build/ula_slice/3_place.odb  0             2,718.11 um2          0.00%
ula_encap  build/ula_encap/3_place.odb  0             1,436.92 um2          0.00%
========== ============================ ============= ===================== =======

These databases are from before the clock tree, so hold repair has not run on them and the pass says nothing yet. The check notes this on such a database and must be rerun on the routed ones.

Shown to fail
-------------

In a copy of the slice's placed database under build/checks/, standard cells other than flops were renamed ``hold1``, ``hold2`` and so on until they covered 11% of the cell area::

    hold_buffers: ula_slice 3113 hold buffers, 300.79 of 2733.63 um2, 11.00%
    hold_buffers: FAIL ula_slice over the specification's 10.0%

A missing database, or a missing OpenROAD, fails the level.
