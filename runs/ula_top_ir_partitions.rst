Top IR drop at the partitions
=============================

Sign-off's ir check on ula_top_final_2 (ula_top_signoff_3) read 9.47% on VDD (66.3 mV) and 6.49% on VSS (45.4 mV), worst at the encapsulator, and 3.1 to 3.7% at the slices, against the top's share of 2.5%. The average drop over the top's own cells was 1.1 mV. Study ula_top_ir_study rebuilt that analysis on copies of the top's databases in a scratch folder: the same layer and via resistances, the same instance powers (each slice 65.3 mW, the encapsulator 74.9 mW) and the same bump points, solved by OpenROAD's analyze_power_grid one rail a run. Its baseline on 6_final.odb gave the check's figures to the tenth of a millivolt.

Cause
-----

A partition is one instance in the top's analysis, and its whole current enters at one node. That node is joined to the middle of each of the partition's supply straps, which are M5 straps 0.12 um wide (3.9 ohm/um). The current then runs along the strap to the nearest stack from M8, and crowds into the one or two M8 straps beside the partition's centre line. A dump of the network (write_pg_spice) showed each stack as one column of four cuts, since a 0.12 um strap takes one column only. Of the encapsulator's 66 mV, about 50 mV lie in the straps and stacks and about 15 mV in M8 and M9. With M5 made ideal, the same top grid drops 4.3 mV at the encapsulator.

Variants
--------

Drops in mV at the encapsulator and at the four slices; 14 mV is 2.0%. Variant A is the grid of ula_top_final_2. B lifts the row limit on the partitions' stacks. C makes V5 to V7 ideal, which cannot be built. D widens the partitions' straps to 0.504 um (slice) and 0.984 um (encapsulator), with stacks of up to 8 columns, the M8 straps offset to 2.67 um, and M8 and M9 straps 1.7 um wide.

======= ================================ ================================
Variant VDD                              VSS
======= ================================ ================================
A       66.3 / 22.0 / 21.6 / 25.8 / 25.4 45.4 / 38.3 / 37.7 / 37.9 / 37.3
B       54.4 / 14.9 / 14.5 / 15.5 / 15.2 27.5 / 31.2 / 30.9 / 30.8 / 30.3
C       50.1 / 4.8 / 4.4 / 11.6 / 11.2   22.4 / 28.3 / 27.7 / 27.5 / 26.9
D       12.5 / 10.7 / 10.5 / 11.5 / 11.2 12.1 / 9.1 / 9.1 / 10.2 / 10.1
======= ================================ ================================

No change to the top's grid alone brought the encapsulator under 50 mV, since its VDD and VSS straps stand 0.192 um apart at the same places and an M8 stack reaches one of them only. Variant D ran on copies of the partitions' abstracts with wider straps, not on rebuilt partitions. Narrower straps (0.792 um on the encapsulator, 0.408 um on the slices), stacks of four rows, or M8 and M9 at their present widths each left one figure between 14.4 and 15.6 mV. Its global route on the clock-tree database had no overflow, with 10% more wire and M7 demand up from 48.9k to 74.4k.

Outcome
-------

The fix needs the partitions rebuilt with wider M5 supply straps (the floorplan's strap width becomes a setting of each partition) and the top's grid changed with them, and the bump file regenerated for the wider M9. It has not been built, so ula_top:ir stays in ``signoff/pending``. The check charges the partitions' own strap metal to the top's share, at one attach point a strap; the drop along the straps is a real one, which neither level's analysis places where the current is drawn.
