Scan shift check
================

``make checks-scan-shift`` reads the chain order of each level from a netlist written from its placed database. A chain is followed from ``scan_in[k]`` through buffers and inverters to the SI pin of each flop and on from its QN, up to ``scan_out[k]``. Every flop must be on exactly one chain, and no chain may be longer than the specification's 1,500 flops. The netlist is then shifted in Icarus at 100 MHz with ``scan_en`` high. Each chain gets a walking one, its complement and a pseudo-random run, each a little longer than the longest chain. The delay and polarity at which ``scan_out[k]`` repeats what went into ``scan_in[k]`` must be the traced length, inverted when the chain has an odd number of flops, since ASAP7's SDFH has only QN.

In these runs the flop outputs of the kit's models get 20 ps in the run-time copy under build/checks/cells. With zero delay everywhere, a flop behind a clock gate sampled the new value of the flop before it in the same time step.

At the top the partitions are black boxes whose ``scan_in[i]`` leads straight to ``scan_out[i]``. The top's check then covers its own chains 0 to 3 and the wiring of chains 4 to 23, which must pass through slice s at bits 4 + 4s to 7 + 4s and through the encapsulator at bits 20 to 23, as the integration notes' Scan section says. The partitions' own chains are shifted at their own level.

Results
-------

========== ============================ ======== ======================= ======================================
Level      Database                     Flops    Chains                  Result
========== ============================ ======== ======================= ======================================
ula_slice  build/ula_slice/3_place.odb  3,172    4 of 793                PASS, each inverting
ula_encap  build/ula_encap/3_place.odb  1,874    3 of 469 and 1 of 467   PASS, each inverting
ula_top    build/ula_top/3_place.odb    3,150    3 of 788 and 1 of 786   PASS, partition chains wired as listed
========== ============================ ======== ======================= ======================================

The slice took 38 s and the top 32 s, within the two minutes allowed to each simulation.

Shown to fail
-------------

Two copies of the slice's netlist were made under build/checks/. In the first, the SI pins of the 11th and 21st flops of chain 1 were swapped. Chain 1 then shifts through 783 flops as traced, and the ten flops between the two form a loop that no chain reaches::

    scan_shift: 10 of 3172 flops are on no chain, first \s3_state[17]$_DFF_P_
    scan_shift: FAIL ula_slice: 1 problem in 4 chains

In the second, the SI pin of the 16th flop of chain 1 was tied low::

    scan_shift: chain 1 is broken after \s3_state[42]$_DFF_P_
    scan_shift: 778 of 3172 flops are on no chain, first \s2_alternate[4]$_DFF_P_
    scan_shift: chain 1 shifts no pattern to scan_out[1]

The synthesized netlist, which has no chains, fails on every chain. A missing netlist or Icarus also fails.
