Top placement on placeholder partition views
============================================

The first runs of the top's stages (``make top-place``) used abstracts and Liberty of the partitions at their planned sizes, written under build/top-flow/ before the partition flow had placed anything. The slice abstract was 132 x 120 um and the encapsulator's 88 x 160 um, with the pins on the edges that the plan gives them and M5 supply straps at a 2.976 um pitch. Every output had a clock-to-output of 450 ps and every input a setup time of 450 ps at SS, about what the partitions' 600 ps port budgets leave inside. The figures below are therefore estimates of the floorplan and of the top's own paths, not of the final views.

Synthesis of the top with the flow's Yosys step gave 10,588 cells of its own logic (1,581 um2, 3,142 flops), with the partitions as black boxes read from their Liberty cells. The die came out at 392.2 x 252.2 um, a core of 390.0 x 250.0 um with a margin of four rows.

First run
---------

Placed timing in func at SS missed by 133 ps, and only on scan paths::

    Startpoint: u_encap (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[20] (output port clocked by clk)
      472.50  472.50 v u_encap/scan_out[0] (ula_encap)
      184.99  708.39 v output4340/Y (BUFx6f_ASAP7_75t_SL)
     -500.00  578.00   output external delay
                       -133.28   slack (VIOLATED)

The scan ports then had 500 ps each way in func, the legs' budget. A partition's scan output or input costs its own 450 ps, and the wire from the south edge to the encapsulator is about 200 um, so no placement closes these paths at 1,111 ps. The scan ports carry data only in shift, where the period is 10 ns. The SDC now gives them 100 ps in func and 4.5 ns (45% of the period) in shift, and sign-off's port table in signoff/ula_top.toml says the same. The reset keeps 500 ps in func, since it reaches every register of the top through a buffer tree.

The first stitching also stopped on the tie of ``scan_out[0]``: Yosys drives a constant output through a buffer, so the chain end now walks back from the port through buffers to the tie cell and removes both.

Second run
----------

With the new scan budgets, synthesis buffers removed ahead of placement, and signal wires estimated with the M6 and M7 resistance (the layers that cross the partitions), placement met timing.

===================================== ========= =========
Figure                                Run 1     Run 2
===================================== ========= =========
WNS, func at SS (ns)                  -0.133    +0.001
TNS (ns)                              -1.859    0.000
Worst hold, ideal clock (ns)          +0.013    +0.014
Cells of the top's own logic          --        11,787
Cell area, taps included (um2)        --        2,143
Scan chains                           --        3 x 788, 1 x 786
SLVT share                            --        0.0%
===================================== ========= =========

The scan swap turned all 3,150 flops into SDFH of the same drive. The four chains run along a serpentine through 10 um bands, and each starts at ``scan_in[k]`` and ends at ``scan_out[k]`` for k = 0 to 3. ``signoff run signoff/ula_top.toml --early build/ula_top/3_place.odb`` gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc all passing. That run used a scratch copy of the configuration with a design JSON written for it, because design.json did not exist yet, and the placeholder views by ``-D slice_views=... -D encap_views=...``.

Not checked here: clock tree, routing, congestion at global route, IR drop, and any figure that depends on the partitions' real views.
