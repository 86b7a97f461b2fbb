Slice layout after the timer, register and rate mends
=====================================================

The slice was laid out again from the RTL of commit 4282ccd, which keeps T_REORDER to bits 14:0, keeps a passed deadline passed with a due bit, and moves one packet per cycle through multi-packet releases with a three-entry output queue and two deferred-write entries. The run is ula_slice_final_13, at 12 threads, on a machine whose build folder started empty. The encapsulator was rebuilt beside it at 4 threads (ula_encap_final_13) and signed off again (ula_encap_signoff_10).

Placement and the clock tree met timing as before (+28 ps and +13 ps, 55.7% after the tree). Global routing did not converge.

Clock spacing at global route
-----------------------------

The tree builder gives the root net of each clock tree double spacing, 171 nets in the slice with its 64 cache entry gates. With them the router still overflowed after 50 iterations and then dropped the rule one net per 50 further iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_cache.g_entry\[12\].state_clk

After 11 nets in 70 minutes the stage was stopped. A probe on the same clock-tree database (ula_slice_grt_11) took the rule off every net: 377 overflowed GCells after 5 iterations, all at the mouths of the pin channels of banks 1, 5 and 6, and none after 33. Commit 5c41601 takes the rule off in the slice's global-route stage. The clock-tree database of the rerun was the same byte for byte.

=============================== ============= ========== ==========
Global route                    Overflow      Setup SS   Hold FF
=============================== ============= ========== ==========
with the tree's spacing rule    not converged            
default spacing, before repair  0 (33 iter.)  -140.3 ps  -38.4 ps
after repair                    0             -96 ps     none short
=============================== ============= ========== ==========

The write bus
-------------

The 96 ps that repair left are on the new deferred write. The worst path runs from the release engine's mask through the walk's bank compare into the drain order of the two entries, which chose the single write bus, and through its buffer tree into every bank's write data (excerpt of the stage's report)::

    u_release.mask[8]$_SDFF_PN0_/QN   374.8
    _20904_/Y (AO21x2)                818.0   select of the write bus
    _23505_/Y (AOI21x1)              1055.1   bus bit
    u_window.g_bank[5].u_bank.u_macro/wd_in[5]  1422.5
    slack (VIOLATED)                  -95.7

Commit f9ddfdf lets the second entry write only while the first is empty or waits for the walk, so the bus is chosen by flops and the bank compare reaches only the eight banks' enables. The bench, with every workload pattern at the same rate, and the pipeline model give the same results as before. A variant that kept the old order, with each bank choosing between two buses, overflowed at global route (ula_slice_grt_12) and was not kept.

The placement of f9ddfdf overflowed in 63 GCells at the same channel mouths (ula_slice_grt_13, 110 in all), so its timing after repair has not been read. A trial that lowered the global router's reserve at the mouths (ula_slice_grt_14) was not read as meant by the router and was not kept. A study of the same clock-tree database with the global router keeping back a fifth of each layer instead of a quarter (ula_slice_grt_15, the stage's script copied outside the tree) routed with no overflow, and repair then met setup at +18.2 ps at SS with hold at +5.0 ps. The bus was no longer among the worst paths, which are back on the cache's tag-gate enables as in the old layouts. So the write-bus mend holds at global route, and what is left at the channel mouths is one or two tracks in about 60 GCells. Commit 8dd82cd sets the slice's reserve to a fifth, and make grt-ula_slice gives the same figures (ula_slice_grt_16). Whether the detailed router routes the mouths clean with that reserve has not been run.

=============================== ========= ============ =========
Global route, RTL and reserve   Overflow  Setup SS     Hold FF
=============================== ========= ============ =========
4282ccd, 0.25                   0         -96 ps       none short
f9ddfdf, 0.25                   110       not reached  
f9ddfdf, 0.20 (study, 8dd82cd)  0         +18.2 ps     +5.0 ps
=============================== ========= ============ =========


What was not run
----------------

The slice on the RTL of f9ddfdf has no committed global route, and no detailed route, ECO or sign-off. The detailed route of ula_slice_final_13 was resumed only for its figures. The top was not rebuilt on either slice, so the top's sign-off, flat timing and the own checks of the top all still read the layouts of ula_top_final_14 and the old RTL.
