Top clock balance against routed partitions
===========================================

Runs ula_top_grt_2 and ula_top_grt_3 took the top from its floorplan to global route in a separate build folder, at 4 threads, to judge changes to the top's clock before the full run. ula_top_grt_2 read the slice's clock-tree views and the encapsulator's views of ula_encap_final_4, as ula_top_grt_1 did. ula_top_grt_3 read the slice's routed views, written from its detailed route before the ECO stage (one corner a session, from the extracted SPEF of that database).

What ula_top_grt_1 showed
-------------------------

Its clock report (runs/ula_top_clock_tree.rst) had skew across both levels at 105.7 ps and tap spread at 22.9 ps at SS. Three causes were read from the reports and the paths:

* The report took each partition's earliest register from its view's ``min_clock_tree_path``, which carries the partition SDC's early derate (0.95), against late arrivals everywhere else. About 20 ps of the skew came from the two derates. Flat timing reads every arrival at the late derate.
* The taps were set a fixed 250 ps before the top's registers' mean. The top's registers then ended 31 ps after the slices' latest.
* The H-tree's buffers were sized on the placement's estimate, and on the routes the encapsulator's tap came 22.9 ps early.

Changes
-------

* ``view_tree.tcl`` reads both clock tree paths of a view at the late derate (the early figure times 1.05 / 0.95, since the tree's buffers and wires all take one derate).
* ``crossing_offset`` shifts every tap to the middle of the window that the specification's insertion (595 ps) and skew (100 ps) leave, from each partition instance's tap arrival and tree.
* On the routes the earliest tap gets pads. Resizing the H-tree's buffers there left the parasitics inconsistent, and the next buffer insertion stopped on ``EST-0104`` (two tries of ula_top_grt_2).
* The taps aim at offsets that bring the partitions' register middles together, within 15 ps of each other. The routed slice's tree came to 203.6 ps at SS against 240.4 ps at its tree's estimate, while the encapsulator's stayed near 250 ps, so their registers' middles stood about 60 ps apart.
* The register tree was built from the clock pin on the south edge, so the builder had put a repeater on the pin's wire to its first buffer. Once the register root moved to the crossing, that repeater stood 65 um south of it: the path to the top's latest register ran from the crossing 65 um south and 130 um back north-east before it turned west (about 55 ps). Single-load buffers on the register root's net are now taken off.

Figures
-------

Late arrivals at one corner a session, on the global routes after repair.

=============================== ================== ================== ==================
Figure                          ula_top_grt_1      ula_top_grt_2      ula_top_grt_3
=============================== ================== ================== ==================
Tap spread, SS / TT / FF        22.9 / 13.7 / 8.5  7.1 / 2.1 / 1.3    15.5 / 8.0 / 3.8
Skew, SS / TT / FF              105.7 / 92.7 / 92.1 90.0 / 81.2 / 78.4 93.7 / 72.9 / 65.5
Insertion at SS                 584.9 ps           605.9 ps           597.7 ps
Top registers at SS             540 to 585 ps      552 to 606 ps      541 to 592 ps
Setup / hold at SS, hold at FF  +31 ps             +17.2 / +11.8 / +2.7 +22.7 / +12.0 / +5.0
=============================== ================== ================== ==================

ula_top_grt_3 has a tap spread of 15.5 ps by design (the offsets) and meets skew at every corner, but its insertion is 2.7 ps over 595 ps at SS. What sets it is the top's own register tree: 541 to 592 ps, after 299 pads at the tree and 125 on the routes that hold every branch to the latest one, the far north-west corner of the leg strip. A faster register tree, with roots on the H-tree nearer the strips, is the fix that these runs point to; it has not been built.

Full run
--------

The top's full run (ula_top_final_1, then its ECO stage and ula_top_final_2) read the routed views of ula_slice_final_1 and ula_encap_final_5. The repeater step found none on the pin's wire there, and the top's registers came to 495 to 540 ps at SS on the global routes, against partitions' registers at 488 to 560 ps once the taps were shifted by three pads. Flat timing on the final netlists and SPEFs of every level (flat_timing_2) reads insertion 575.4 ps at SS (378.9 at FF), skew 97.5 ps at SS (78.8 at FF) and tap spread 11.6 ps at SS (3.0 at FF), each within its limit.
