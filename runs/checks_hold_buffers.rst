Hold-buffer area check
======================

``make checks-hold-buffers`` reads each level's final database in OpenROAD and adds up the area of every buffer that the flow inserted for hold. The sum is compared with the area of every standard cell of class CORE, so macros, partitions, taps, fillers and decaps are left out. The specification asks for less than 10% in each partition and at the top.

The flow inserts hold buffers in two ways, and the check knows each by the name that it gives:

======= ================ ===================== ==========================================================
Kind    Name             Cells                 Inserted by
======= ================ ===================== ==========================================================
repair  ``hold<n>``      HB*xp67, BUF          ``repair_timing -hold`` after the tree, at global route
                                               and in the ECO stage, at every level
pin     ``hold_eco_<n>`` HB1xp67, BUFx2        the partitions' global route, in front of each pin that
                                               repair leaves short of hold
======= ================ ===================== ==========================================================

The name decides, whatever the cell, since a later repair or threshold swap can change a buffer's master. An HB cell under any other name fails its level, because it comes from an insertion that the check does not know, and that insertion may also have placed BUF cells. No other step adds a cell for hold: the threshold stage slows cells that are already there, the top's hold recovery only takes HB cells out, and the top's balance pads sit on clock nets. The check prints the count of each kind by master.

Figures
-------

Up to checks_13 the check counted ``hold<n>`` and HB cells only, so each BUFx2 named ``hold_eco_<n>`` was left out. The slice's 5.00% and the encapsulator's 5.95% on ula_slice_final_12 and ula_encap_final_8 are lower bounds for that reason. The top has no pin buffers, so its 7.13% stands. No final database of any level was on hand for the new rule. It was run on the encapsulator's rebuild (encap_build_1) as far as that had gone:

========================== ============= ============= ========================= =======
Database                   repair        pin           Hold buffers              Share
========================== ============= ============= ========================= =======
ula_encap 4_cts            735 (7 BUF)   0             74.81 of 1,598.13 um2     4.68%
ula_encap 5_1_grt          940 (10 BUF)  31 (1 BUF)    97.47 of 1,631.30 um2     5.97%
========================== ============= ============= ========================= =======

On the global-routed database the earlier rule read 97.39 um2, so the one BUFx2 at a pin was the whole difference there. The ECO stage can still add ``hold<n>`` buffers, and the slice and the top are to be measured on their new final databases.

Shown to fail
-------------

Two copies of the encapsulator's clock-tree database were altered in ``build/scratch`` and given to the check as CHECK_DATABASES. In the first, 1,008 data-path buffers (``load_slew``, ``wire``, ``input``, ``output`` and ``rebuffer`` cells) were renamed ``hold_eco_<n>``, which brings the hold buffers to 10.5% of the cell area. The earlier rule read 4.68% on that copy and let it pass::

    hold_buffers: ula_encap repair    735 (7 BUFx2_ASAP7_75t_R, 728 HB4xp67_ASAP7_75t_R)
    hold_buffers: ula_encap pin      1008 (21 BUFx10_ASAP7_75t_R, ..., 600 BUFx2_ASAP7_75t_L, ...)
    hold_buffers: FAIL ...; ula_encap at 10.50%, not under 10.0%; ...

In the second, three HB4xp67 hold buffers were renamed ``delay_0`` to ``delay_2``::

    hold_buffers: ula_encap unknown     3 (3 HB4xp67_ASAP7_75t_R)
    hold_buffers: FAIL ...; ula_encap has 3 HB cells under names of no known hold insertion (delay_0, delay_1, delay_2); ...

Both runs failed for the slice and the top as well, since neither had a database. A missing database, or a missing OpenROAD, fails the level.
