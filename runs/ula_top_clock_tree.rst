Top clock tree and global route
===============================

Run ula_top_grt_1 built the top at the outline of the RTL freeze with ``make top-final SLICE_VIEWS=build/ula_slice/views_cts ENCAP_VIEWS=...``: the slice's views came from its clock-tree database (``make views-cts-ula_slice``, run ula_slice_cts_4) and the encapsulator's from its routed database of ula_encap_final_4. Openroad ran at 8 threads.

The clock is an H-tree of SLVT buffers on M6 and M7, with double width and spacing, from the clock pin on the south edge to one tap per partition. The top's own registers have their own tree, padded so that they sit one partition insertion (250 ps at SS) after the taps. The figures below are late arrivals from one corner loaded per session, on placement estimates after the tree and on the global routes after repair, each partition's registers taken from its view.

=========================== ============== ============== ==============
Figure                      SS             TT             FF
=========================== ============== ============== ==============
Tap spread, after the tree  0.5 ps         8.3 ps         12.6 ps
Tap spread, global route    22.9 ps        13.7 ps        8.5 ps
Tap mean, global route      282.2 ps       210.5 ps       171.0 ps
Top registers               540 to 585 ps  412 to 458 ps  340 to 391 ps
Slice registers             479 to 554 ps  366 to 427 ps  302 to 357 ps
Encapsulator registers      495 to 563 ps  369 to 423 ps  299 to 347 ps
Insertion, both levels      584.9 ps       458.2 ps       390.8 ps
Skew, both levels           105.7 ps       92.7 ps        92.1 ps
=========================== ============== ============== ==============

Insertion is within 595 ps at SS. Skew at SS is 5.7 ps over its 100 ps limit and tap spread at SS 2.9 ps over its 20 ps limit. On the global routes the encapsulator's tap came 22.9 ps ahead of the slices' at SS, while after the tree the taps were within 0.5 ps: the H-tree's tap buffers were sized on the placement estimate, and the encapsulator's branch is shorter. The top's registers end 31 ps after the slices' latest, which makes most of the skew. Setup was +31 ps at SS and the global route had no overflow.
