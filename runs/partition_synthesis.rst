Partition synthesis
===================

The first synthesis of both partitions ran the flow's Yosys step (``make synth-ula_slice synth-ula_encap``, ORFS ``synth`` under build/NAME/orfs) with the settings in flow/common/synth.mk: CORNER = WC, ASAP7_USE_VT = LVT RVT SLVT with SLVT and DFFHQx4 barred on make's command line, an empty ADDER_MAP_FILE, SYNTH_ARGS = -noabc and ABC_AREA = 0 at 1,111 ps. The SRAMs are black boxes from the kit's LEF and Liberty.

========== ======= ====== ========== ============== ==================================
Level      Cells   Flops  Clock      Cell area      Estimate in the specification
                          gates      (um2)
========== ======= ====== ========== ============== ==================================
ula_slice  18,305  3,172  48         2,349          22,000 cells
ula_encap  8,221   1,807  23         1,100          19,000 cells
========== ======= ====== ========== ============== ==================================

Cells exclude the macros. Both took one to two minutes. ABC maps most of the logic to RVT and the critical parts to LVT, as the flops are. No SLVT is left after synthesis.

The slice came out at 18,305 cells with CACHE_ENTRIES = 16, under the 22,000 of the estimate and far under the 44,000 ceiling, so the planned 16 entries stay. The encapsulator is less than half of its estimate. Later syntheses of newer RTL gave 17,759 and 18,163 cells for the slice and 8,736 for the encapsulator.

The partitions' cores are sized from these netlists after the scan swap (floorplan stage), so the outline that the plan gave before synthesis (132 x 120 um and 14,000 um2) shrinks to about 128 x 117 um and 89 x 133 um.
