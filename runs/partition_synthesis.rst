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

The slice came out at 18,305 cells with CACHE_ENTRIES = 16, under the 22,000 of the estimate and far under the 44,000 ceiling. The RTL now sets 24 entries, the size nearest the estimate, and the slice then synthesizes at 21,483 cells with 4,048 flops. The encapsulator is less than half of its estimate, at 8,736 cells on its latest netlist.

The partitions' cores are sized from these netlists after the scan swap (floorplan stage), so the outline that the plan gave before synthesis (132 x 120 um and 14,000 um2) comes to 132.6 x 121.0 um for the slice at 24 entries and 91.2 x 129.6 um for the encapsulator.
