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
