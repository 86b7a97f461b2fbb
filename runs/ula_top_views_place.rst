Top placement on the partitions' views
======================================

These runs placed the top against the abstracts and Liberty that the partition flow writes from its placed databases under build/ula_slice/views and build/ula_encap/views, at first from a copy written by the same commands under build/top-flow before those folders existed. The slice's view is 130.9 x 119.3 um and the encapsulator's 90.8 x 135.0 um, so the outline follows as 392.7 x 251.4 um (core 390.6 x 249.2 um). The partitions stand with channels of 9.96 to 10.00 um, and all 1,792 of their signal pins lie on the top's M4 and M5 tracks. The die is one row taller than the slices need, so that the mirrored row can be moved onto the tracks without widening the channel.

Synthesis against these views gave 10,435 cells of the top's own logic, 1,569 um2, with 3,150 flops and 31 clock gates. SLVT is barred in synthesis, and repair after placement used none.

Scan enable against the views
-----------------------------

The first placement on the views missed by 283 ps, at the partitions' ``scan_en`` pins only::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
      100.0  100.0 v input external delay
             270.5   data arrival time
    -1090.6  -12.6   library setup time
             -283.1   slack (VIOLATED)

The views give ``scan_en`` a setup time of 1,051 to 1,091 ps, which no top can meet at 1,111 ps. ``scan_en`` is a static control, and sign-off holds it by case analysis in both modes. Placement therefore repairs setup with ``scan_en`` held at 0, after ``repair_design`` has buffered it with the port free. A first try held it from the start, and ``repair_design`` then left the constant net unbuffered (15.7 ns of slew at 3,200 SE pins).

Fixed header fields
-------------------

``signoff run signoff/ula_top.toml --early`` then failed ``constrained`` with 156 unconstrained endpoints, all in the egress skid buffer behind ``out_hdr``. The encapsulator drives the fixed fields of the outer header (0x45, identification, flags, protocol 17, port 2152, the zero UDP checksum, the GTP-U flags and type, and the container bytes) from constants, so its timing view has no arc on those 156 pins. The integration notes say that ``out_hdr`` comes from flops. The SDC now gives each of these pins its value by case analysis, listed by field from the interface's header table, and the early run passes.

Grid beside the partitions
--------------------------

A drop estimate in a scratch openroad session (PSM, bumps every 50 um, 55 mW for each slice and 51 mW for the encapsulator, the top's cells at 6.6 mW from OpenSTA's default activity with the SDC) found rows next to a partition whose rails reached no M5 strap. pdngen had stopped the top's M5 straps one row short of the partition halo, so the first row of each channel hung on M1 and M2 alone. The partition grid now has no halo, the straps run to the last rail, and the rows keep their 1 um halo.

======================================= ============ ============ ============
Figure                                  First run    Scan enable  Final
======================================= ============ ============ ============
WNS, func at SS (ns)                    -0.283       +0.104       +0.044
TNS (ns)                                -1.372       0.000        0.000
Worst hold, ideal clock (ns)            +0.014       +0.014       +0.013
Cells of the top's own logic            11,530       11,522       11,422
Cell area, taps included (um2)          2,141        2,143        2,107
Buffers                                 1,761        1,753        1,653
Scan chains                             3 x 788, 1 x 786
SLVT share                              0.2%         0.0%         0.0%
Top cells' worst drop, VDD / VSS (mV)   --           --           7.1 / 9.6
======================================= ============ ============ ============

The final run's worst path is the reset from its port to the register hub's read data (+44 ps at 500 ps input delay). The interfaces keep more than 200 ps each (measured on the run before, with the same floorplan and timing within 5 ps):

=========================== ===========
Paths                       Worst slack
=========================== ===========
legs in                     277 ps
distributor to slices       449 ps
slices to merge             734 ps
merge to encapsulator       520 ps
egress out                  234 ps
register port in            255 ps
register port out           269 ps
=========================== ===========

``make check-floorplan-ula_top`` passed all eight checks, and ``signoff run signoff/ula_top.toml --early build/ula_top/3_place.odb --out build/top-flow/early`` gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.

The drop figures are estimates and not sign-off's: PSM's own bump model stood in for the bump file, the powers are assumed, and PSM puts each partition's current on one node, which read 20 to 26 mV (2.9 to 3.8%) and includes the partitions' own M5 straps. Sign-off's ir needs the final layout and the workload's power. Not checked here: the clock tree, hold with a propagated clock, and timing at FF. Global routing followed, and its changes are in "Top global routing trial and the grid's via stacks".
