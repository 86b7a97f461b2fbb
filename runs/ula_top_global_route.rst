Top global routing trial and the grid's via stacks
==================================================

The top's flow ends at placement, so global routing was tried in a scratch openroad session on build/ula_top/3_place.odb: M2 to M7, an adjustment of 0.3 on every layer, three rounds of congestion repair, clock nets routed as ideal nets, and timing from the global routes' parasitics with ``scan_en`` held low. These runs decided four changes to the flow.

Reset budget
------------

The first trial read -173 ps WNS and -14.8 ns TNS, where placement had read +44 ps. Every failing path started at ``rst_n``, which then had 500 ps of outside budget and reached the register hub through five levels of buffers::

    500.0  500.0 ^ input external delay
    233.4 1013.7 ^ place2001/Y (BUFx6f_ASAP7_75t_L)
    200.9 1214.6 ^ _16096_/Y (AND3x1_ASAP7_75t_R)
                   -172.7   slack (VIOLATED)

The reset reaches all 3,150 registers of the top from one pin on the south edge, and its tree took about 700 ps on global routes. The specification leaves the reset's budget to the project, so the SDC and sign-off's port table now give it 300 ps. Placement had also estimated every signal wire with the M6 and M7 resistance, which was optimistic for the tree's short wires on the lower layers. The flow now uses the platform's average, as the partitions do. With both changes the same trial read +82 ps.

Egress pin order
----------------

The congestion report put most overflow in the 8 um egress strip, near the middle of the die's height. The egress ports ran south along the east edge, while the encapsulator's outputs run north along its east edge, so nearly every bit crossed the strip from one end towards the other. The egress ports now run north. Vertical overflow went from 176 to 0 and the total from 679 to 349, although the partitions' views had also grown in between.

Via stacks of the grid
----------------------

What overflow was left, 349, sat on M6 at the two ends of the horizontal channel. The stacks from M5 to M8 were as tall as the 1.2 um M8 straps, so the M6 tracks under each strap were cut every 2.7 um, over the partitions and in the channels. Limiting each stack to rows of cuts traded overflow against drop:

================================= ============ ============ ============
Stack rows                        Full         2            4 (kept)
================================= ============ ============ ============
Overflow at global routing        349          23           105
WNS at global routing (ns)        +0.093       +0.093       +0.101
Top cells' worst drop VDD / VSS   --           5.7 / 5.1 mV 4.8 / 4.3 mV
Partition nodes, worst VDD / VSS  --           38 / 43 mV   29 / 35 mV
================================= ============ ============ ============

The drops are estimates from PSM with its own bumps every 50 um, 55 mW in each slice, 51 mW in the encapsulator and 6.6 mW in the top's cells at OpenSTA's default activity, at TT. PSM puts each partition's whole current on one node, so the partition figures include the partitions' own M5 straps and are pessimistic. They are still above the top's 2.5% (17.5 mV), and an earlier estimate with full stacks read 26 mV at the encapsulator. Four rows were kept as the balance, and the figure to judge is sign-off's ir with the partitions' own power.

Results
-------

After these changes the outline had grown with the partitions' new views to 402.9 x 258.9 um. Global routing of the kept placement used 7.8% of the resources, with 105 overflows (84 on M6, at the channel ends), and read +101 ps WNS at SS with no failing endpoint.

Not done: detailed routing, the clock tree, hold with a propagated clock, and sign-off's ir.
