Slice placement: repair rounds and the long paths
=================================================

Placed timing is read at SS in func with the scan flops, the clock gates, 5% OCV (10% on the SRAMs), 33 ps setup uncertainty and ideal clocks, after ``estimate_parasitics -placement``. The target is the specification's period within about 5%, so WNS no worse than -0.056 ns.

Legalization loss
-----------------

On the netlist of 05:46 repair_timing reached +0.3 ps, and the slice came out of detailed placement at -16 ps (TNS -87 ps). repair_timing now works to a 30 ps setup margin.

One round is not enough
-----------------------

The next netlist added the timer expiry step to S3. One round of repair stopped short::

    final |  0 | 726 |  8 |  2 |  8 | +0.0% | -91.261 | -11806.4 | -1430.8 |  69 | u_release.mask\[13\]$_SDFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from the prescaler's tick count through the 16-bit deadline compare of the expiry command (``tick - state.deadline`` in ula_slice_update, a MAJx2 carry chain and an XNOR), the expiry and jump decision (AO22, OA31, OA211, OR5, OR3) and the release start, to ``u_release.mask`` and ``u_release.base``: 1,138 ps of arrival against 1,048 ps required, with most of its cells already SLVT. A second round of repair_timing on the legalized database, in a scratch session, went from -89.9 to +4.4 ps after detailed placement, so the stage now runs two rounds with legalization between them.

================================ ========= ========= ====== ===== ========== =============
Run                              WNS (ns)  TNS (ns)  Cells  SLVT  Cell area  Utilization
================================ ========= ========= ====== ===== ========== =============
one round, margin 0              -0.016    -0.087    17,701 0.8%  2,763 um2  57.6%
one round, margin 30 (new RTL)   -0.090    -1.452    18,025 3.9%  2,814 um2  57.8%
two rounds, margin 30            +0.024    0.000     18,206 1.0%  2,839 um2  57.6%
two rounds, latest netlist       +0.027    0.000     18,119 1.1%  2,820 um2  57.8%
================================ ========= ========= ====== ===== ========== =============

The last two rows are newer netlists of the slice, synthesized by the flow as the RTL changed. The stage takes about 140 s.

Worst paths now
---------------

================================================ ========= ===============================================
Path                                             Slack     Why it is long
================================================ ========= ===============================================
u_regs.tick to u_scan.early_deadline             +24 ps    the parked-bearer scanner compares the tick
                                                           with a deadline and keeps the earlier one in
                                                           the same cycle
expiry_pending to u_cache.valid, u_scan.steal    +25 ps    the expiry decision reaches the cache's victim
                                                           and valid logic and the scanner's stall
s3_state to s3r_state                            +27 ps    the release register merges S3's result when
                                                           the bearers match
cache entry state to wb_state                    +31 ps    the write-back takes one of 16 entries of 64
                                                           bits, and the index fans out to 1,024 mux
                                                           inputs through four levels of buffers
================================================ ========= ===============================================

All of them met at placement. The expiry compare in S3 and the scanner's compare are the two that an RTL change would relieve most if the clock tree takes the margin away: the compare of the expiry command can be made in S2 from the selected state and carried as a flag, and the scanner has cycles to spare for a registered compare.
