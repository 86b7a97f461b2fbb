Partition clock trees: SRAM clocks, gated branches and insertion
=================================================================

The clock tree stage (``make cts-ula_slice cts-ula_encap``, flow/common/cts.tcl) builds each partition's tree with clock wires estimated on M5, repairs setup at SS and hold at SS and FF in one session, and legalizes. Figures are read with ``estimate_parasitics -placement`` and propagated clocks. Insertion is the mean of early and late arrival at the flops, as sign-off's port budgets count it.

SRAM clock pins
---------------

The SRAM clock pins leave the clock net before ``clock_tree_synthesis`` and join the register tree after it. In the first run each pin was connected to the leaf net nearest to it. An SRAM clock pin is 25 fF, as much as 40 flops, and in the encapsulator several macros landed on one leaf, so that leaf reached the macros 100 ps late with a 109 ps slew::

    19  201.8  108.8   38.4  177.4 ^ clkbuf_4_15_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
               233.1  100.8  278.1 ^ u_lookup.u_tunnel2.u_macro/clk (fakeram_256x64)
                             -117.9   slack (VIOLATED)

Hold repair then needed 118 ps at the tunnel tables' data inputs. It also stopped on its buffer limit (``-max_buffer_percent 10``) in both partitions::

    final |       0 |    2425 |            0 |    +1.9% | -14.520 | -408.228 | u_state.u_macro/wdata_in[14]
    [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now gets a leaf buffer of its own, a copy of the nearest leaf's driver, placed beside its pins and driven from that leaf's parent net. Hold repair has no count limit, the 10% bound being on area and checked by ``make checks-hold-buffers``, and it may use the kit's HB hold cells, which are barred elsewhere with the other small cells.

Gated and free branches
-----------------------

Most flops are behind clock gates (3,039 of 4,050 in the slice, 1,741 of 1,874 in the encapsulator). The tree builder clocks the gates from a tree of their own and balances the free register tree against them with a chain of delay buffers below the root. On the encapsulator that chain overshot, and the free flops came 29 ps later than the gated ones at SS (late arrivals, 297.2 against 267.9 ps). The stage now takes delay buffers off the chain while the difference is more than half a buffer. One came off, leaving 273.6 against 266.5 ps. On the slice the two groups were already within 3 ps, and nothing came off.

The clock gates themselves are clocked about 120 ps before their flops, so the gate enable paths lose that much. They were the worst setup paths after the tree (``u_wb_gate.u_icg/ENA`` at -136 ps on the slice, ``u_input.u_spare_gate.u_icg/ENA`` at -164 ps on the first run) and were repaired by sizing and Vt swaps.

Insertion
---------

The plan gives 250 ps tap to register inside either partition, with the shorter tree padded at its root. The slice's own tree comes to 272 ps at SS, so both partitions are padded up to a common target of 270 ps with BUFx4 cells between the clock port and the root. The encapsulator took one pad buffer (19 ps). The slice's tree is over the plan's figure by 22 ps, which the plan's 595 ps total still covers (240 + 272 = 512 ps).

================== ============ ============ ============ =========== ============ ============ ===========
Partition          Insertion    Insertion    Pad buffers  Setup WNS   Hold WNS     Hold         Runtime
                   SS (ps)      FF (ps)                   (ps)        (ps)         buffers
================== ============ ============ ============ =========== ============ ============ ===========
ula_slice          271.7        155.2        0            +0.2        +4.9         1,225, 3.4%  1,184 s
ula_encap          266.9        153.2        1            +10.0       +4.9         800, 5.1%    120 s
================== ============ ============ ============ =========== ============ ============ ===========

Hold is with the 5 ps margin of repair, and the hold buffer share is of the standard-cell area. The slice's placement had come in at -36 ps, so the setup repair after the tree also closed that.

On the routed encapsulator, with extracted parasitics, sign-off read an insertion of 258.0 ps at SS, 188.7 ps at TT and 149.6 ps at FF, 34.5 ps of clock skew, port registers within 18.6 ps of the mean (the limit is 55.6 ps), and a clock-pin slew of 25.9 ps at TT.

Open points
-----------

The SRAMs are clocked late against the flops next to them: ``u_state.u_macro/rclk`` arrives at 340 ps against 227 to 308 ps at the flops (late, SS), and the encapsulator's counter banks at 331 ps. The leaf buffer is driven from the leaf's parent net, which runs 30 to 60 um to the macro, and it drives two 25 fF pins where it is a register file. This costs hold buffers at the SRAM inputs and gives setup into the SRAMs. Driving each SRAM's buffer from a net one level further up would bring it in line.

``report_clock_skew`` reads 200 to 220 ps of setup skew on both partitions, but its worst pair is a flop against a clock gate, which is the gate enable check above and not register skew.
