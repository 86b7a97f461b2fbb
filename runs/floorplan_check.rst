Floorplan and scan check
========================

``make check-floorplan-LEVEL`` holds a placed database of one level, and the level's flow settings, to the specification's floorplan and scan targets. It runs flow/check/check_floorplan.tcl in openroad on build/LEVEL/3_place.odb, or on the database that ``CHECK_ODB`` names, and ``make check-floorplan`` runs it on all three levels. Each check prints PASS or FAIL with its reasons, the last line is the count of both, and the session ends with an error on any failure. A check that cannot run, for example on a missing settings variable or an unreadable limits file, fails with the reason.

============== ==========================================================================================
Check          What it holds
============== ==========================================================================================
utilization    a partition's cells, taps and macros over its core within 3 points of 56%, and its
               settings at 0.56
keep-outs      a halo set around every macro, no row inside it, and once the cells are legalized no cell
               inside it
pin-sides      every port on the edge its settings give; legs west, egress east, register port north and
               clk at the middle of the south edge at the top; in links west, out links east, and clock
               and register pins north in a slice; a partition's clock at its set share of its edge
orientation    north-row macros (the north slices at the top) mirrored MX, south-row macros R0, every
               macro fixed, and four slices at the top
channels       every gap between two facing partitions with nothing between them at most 10 um, and the
               top's channel settings at most 10 um
scan-chains    each chain traced from scan_in[k] through buffers to scan_out[k], at most 1,500 flops, never
               through a partition pin at the top, every scan flop on exactly one chain, no plain flop
               left, and the chain limit in the settings at most 1,500
routing-layers the limits' top layers (M5 and M5 in a partition, M7 and M9 at the top) equal to the flow's
               settings, signal pins at or below the signal layer, supply pins on the supply layer, no
               supply wire above it, and at the top no partition pin or obstruction above M5
power-sources  at the top, every bump point in signoff/ula_top.bumps.toml on an M9 wire of its net
============== ==========================================================================================

Routed signal wires are left to sign-off's routing check, which judges the same top layer.

Results
-------

============ ======================================= ============ ==========================================
Level        Database                                Result       Notes
============ ======================================= ============ ==========================================
ula_slice    build/ula_slice/3_place.odb             8 passed     utilization 58.1%, chains 4 x 1,012
ula_slice    build/ula_slice/3_1_global_place.odb    8 passed     utilization 56.0%, cells not legalized (an
                                                                  earlier slice)
ula_encap    build/ula_encap/3_place.odb             8 passed     utilization 57.5%, chains 3 x 469, 1 x 467
ula_top      build/ula_top/3_place.odb               8 passed     chains 3 x 788, 1 x 786, 705 bump points
============ ======================================= ============ ==========================================

On a globally placed database the cells are not yet on rows, so the keep-out check then holds only the rows to the halo. ``make check-floorplan-ci`` runs that case for CI.

The first run on the encapsulator failed, and the fault was in the check: it held every partition's register port to the north edge, which the plan asks only of the slices. The encapsulator's clock and register pins are on its west edge, facing the merge strip and the register hub. The partition targets now come per level, and a partition's own pin groups and clock position come from its settings.

Shown to fail
-------------

A copy of the placed top was spoiled by build/top-flow/bad/spoil.tcl (not committed): u_slice2 turned to R0, the clock pin moved 54 um east, and the SI pin of the first scan flop opened. The check then failed four of seven::

    FAIL pin-sides
      clk is 53.91 um from 0.5 of the south edge
    FAIL macro-orientation
      u_slice2 (ula_slice) is R0, not MX
    FAIL channels
      129.98 um between u_slice0 and u_slice2
    FAIL scan-chains
      chain 1 ends without a scan output
      g_leg\[0\].u_leg.accepted$_SDFF_PN0_ is on no chain
      ... 630 more
    3 passed, 4 failed

These runs were made before the power-sources check existed. The channel failure follows from the turned slice, which moved it off its row. A copy of the flow and signoff folders under build/top-flow/bad/tree, with the top's channel set to 12 um, the chain limit to 2,000 and the signal layer to M8, failed the settings on the good database::

    FAIL channels
      settings: channel of 12.0 um
    FAIL scan-chains
      settings: chain limit 2000
    FAIL routing-layers
      settings: signal M8, supply M9
    4 passed, 3 failed

A third copy, whose bump file had every point moved 2 um east, failed the power-sources check alone, with all 720 points of that file on no M9 wire of their net.
