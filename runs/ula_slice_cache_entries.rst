Slice cache size from the first synthesis
=========================================

The state cache is the part of the slice whose size moves most, so its entry count was set from the first synthesis. We ran the flow's synthesis of ``ula_slice`` (settings of ``flow/ula_slice/config.mk``, WC corner) at three sizes on commit 7eee2a8 with the slice RTL of that day, overriding ``CACHE_ENTRIES`` in a scratch copy of the configuration. The count is Yosys's cell count after mapping, SRAM macros included.

============= ========== ===================
Cache entries Cells      Area (um2)
============= ========== ===================
16            18,398     8,190
24            21,492     8,660
32            25,375     9,180
============= ========== ===================

The area column includes the nine macros (5,899 um2). The specification's estimate for a slice is 22,000 cells, and 24 entries comes nearest to it, so ``CACHE_ENTRIES`` is now 24. More entries also keep more bearers cached, which makes parking rarer when many bearers of one slice are active. Each step of eight entries costs about 3,500 cells, mostly the entries' state words and the wider compare and select in S2.

Placement adds repair buffers and the scan flops' area, so the placed count will come out somewhat above the synthesized one.

Second sizing after the select rework
-------------------------------------

Commit d3491b3 made the S2 entry select and the S4 bank select one-hot and moved the write-back read through S2, which removed a 24-way mux of 64-bit states and 64 flops. The slice then synthesized at 18,023 cells with 24 entries, so we sized the cache again the same way.

============= ========== ============================================
Cache entries Cells      Placed (scratch checkout of the same RTL)
============= ========== ============================================
24            18,023     17,922 cells, WNS +0.029 ns, 57.8%
32            21,115     20,937 cells, WNS +0.022 ns, 57.9%
============= ========== ============================================

32 entries now comes nearest the 22,000-cell estimate, and placed timing at SS holds, so ``CACHE_ENTRIES`` is 32, the top of the allowed range. The bench passed at 32 entries (``signoff run signoff/ula_slice.toml --only design,bench``, throughput 1.000, latency 13). The core grows to 134.4 x 122.6 um.
