Slice placement: scan enable in the flow's timing
=================================================

The first placement of the slice (``make place-ula_slice``) ended at -19 ps WNS and -2.5 ns TNS. repair_timing started from 3,227 failing endpoints at -679 ps, and nearly all of them were SE pins::

    0* |  0 |   0 |  0 |  0 |  0 | +0.0% | -678.987 | -157958.2 | -938221.2 | 3227 | u_outq.out_item\[17\]$_DFF_P_/SE
    final | 11 | 794 | 91 | 57 | 35 | +0.3% | -13.281 | -11464.4 | -1989.5 | 371 | u_outq.g_entry\[3\].entry_q\[22\]$_DFF_P_/SE

The flow's SDC leaves ``scan_en`` free, so that hold repair also covers the shift paths, and so it timed ``scan_en`` at the functional period: 600 ps of input budget, then a tree to 3,172 SE pins and 48 clock-gate test enables. Sign-off never sees these paths, since it holds ``scan_en`` at 0 in func and at 1 in shift. The repair spent its moves on that tree, and the real paths were left behind. With the scan enable cut out in a scratch session, the same database read -12.5 ps WNS and -188 ps TNS.

In the flow only, the SDC now gives the paths from ``scan_en`` nine functional cycles for setup (the 10 ns shift period) and keeps their hold check at the launch edge. Sign-off's modes take the case-analysis branch and never read this exception.

================== ========= ========= ====== ====== ========== =============
Run                WNS (ns)  TNS (ns)  Cells  SLVT   Cell area  Utilization
================== ========= ========= ====== ====== ========== =============
scan_en timed      -0.019    -2.511    18,172 2.8%   2,773 um2  58.0%
scan_en relaxed    -0.004    -0.037    18,112 2.1%   2,758 um2  57.9%
================== ========= ========= ====== ====== ========== =============

What was left were paths from the cache index to the write-back state, the parked-bearer scanner, and the S3 forward into S2, all within 5 ps.
