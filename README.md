# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed top level](doc/images/ula_top_routed.png)

The picture is the routed top of run ula_top_final_13 (after its ECO and threshold stages), with its M6 wires in orange and M7 in green over the four slices and the encapsulator; `doc/images/ula_top_placed.png` is an earlier placement.

Both partitions are **signed off**: `signoff run` in full, both modes, ends in SIGNOFF PASS for the encapsulator (ula_encap_signoff_8, on ula_encap_final_6) and for the slice (ula_slice_signoff_4, on ula_slice_final_3, whose threshold-swap stage closed its last hold and slew misses without a new route). The top is **not signed off**. Its last full `signoff run` in both modes, ula_top_signoff_22 on ula_top_final_13 (commit 11e6785), ended in SIGNOFF OPEN: 28 checks passed, drc, routing, electrical, lvs and slack among them (setup +34.0 ps at SS, hold +2.0 ps at FF), and ir is the one check open, as listed in `signoff/pending` (9.47% VDD and 6.49% VSS at the encapsulator against 2.5%). ula_top_final_13 is built by `make top-gds` on the partitions' final views, with the clock H-tree on 160 nm M6 and M7 wires and an ECO stage that routes the whole block again. Its ECO times the nets it changes with M2's resistance on every layer and closes the strips between the partitions and the die's north and south edges while it routes globally, so that its new nets cross the partitions on M6 and M7 rather than run 137 um along M2 in a strip, and the threshold stage mends the last setup miss without a new route (`runs/ula_top_eco_slew.rst`). Flat timing across both levels on ula_top_final_13 meets setup, hold, insertion, skew and tap spread (flat_timing_10). A rebuild of both partitions with legal wider supply straps for the IR drop has been studied to global route and is not built (below).

## RTL freeze

The RTL is frozen at commit 94e0340 (the last RTL change, the round-robin arbiter's order table written as generate loops so that Icarus can run the four-state reset check). After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. No RTL has changed since.

The outline comes from the top floorplan of runs ula_top_final_1 to ula_top_final_5 (first at commit c18161b; the same as at the freeze's run ula_top_grt_1): die 403.9 x 283.8 um (114,620 um2, 1.42:1), core 401.8 x 281.6 um, slice 135.2 x 135.5 um, encapsulator 93.3 x 138.8 um. Each partition's core is sized so that it comes to 56% once placed, clocked and repaired: the slice at 52% before scan and repair (56.06% final), the encapsulator at 53% (56.01% final). The encapsulator grew in height only, so the die is unchanged.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Sign-off figures are from `signoff run`; the others are the flow's own reports or the project's checks at the stage named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`) | sign-off bench at every level, 94e0340 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | sign-off bench at every level, 94e0340 |
| Setup and hold, encapsulator | WNS at least 0 at SS, hold at SS and FF | +4.7 ps setup, +0.46 ps hold; SIGNOFF PASS | ula_encap_signoff_8 on ula_encap_final_6, ee1c664 |
| Setup and hold, slice | as above | +5.26 ps setup, +1.87 ps hold, no pin over the 320 ps slew limit; SIGNOFF PASS | ula_slice_signoff_4 on ula_slice_final_3, ee1c664 |
| Setup and hold, top | as above | setup +34.0 ps at SS, hold +2.0 ps at FF, both modes; no pin over the 320 ps slew limit (electrical passes) | ula_top_signoff_22 on ula_top_final_13, 11e6785 |
| Flat timing, both levels | as above, every partition boundary | setup +5.3 ps at SS; hold +9.6 ps at SS and +0.5 ps at FF; every partition boundary met, the worst at 8.2 ps of hold (u_slice2's outputs at FF) | flat_timing_10: `make flat-timing` on ula_top_final_13, ula_slice_final_3, ula_encap_final_6, 11e6785 |
| Cells, slice | estimate 22,000 | 21,106 (sign-off's synth_cells figure) | ula_slice_signoff_4 |
| Cells, encapsulator | estimate 19,000 | 8,736 (sign-off's synth_cells figure) | ula_encap_signoff_8 |
| Cells, top's own logic | estimate 12,000 | 15,692 at global route, 16,447 in the final database | ula_top_final_5 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.06%, encapsulator 56.07% (final databases) | checks_12 (`make checks-utilization` and the other own checks but the IR sum), ula_slice_final_3, ula_encap_final_6 |
| Channels between partitions | at most 10 um | 6 channels, the widest 9.984 um | checks_12, ula_top_final_13 |
| Outline | about 1.5:1 | 403.9 x 283.8 um (1.42:1) | ula_top_final_5 |
| SLVT share | under 25% per level and in all | top 5.55%, slice 6.29%, encapsulator 4.12%, all 6.00% (cells) | checks_12 on ula_top_final_13, ula_slice_final_3, ula_encap_final_6 |
| Scan chains | at most 1,500 flops, inside each level | top 24 chains (longest 788), slice 4 (1,221), encapsulator 4 (469); every chain shifts through | checks_12 on the final netlists of ula_top_final_13, ula_slice_final_3, ula_encap_final_6 |
| Reset | no control output unknown after reset | no X or Z on any control output in 400 cycles, on the RTL and on each level's final netlist | checks_12 |
| Partition clock trees | one insertion target, 250 ps at SS | slice 203.5 ps routed (unpadded), encapsulator 245.7 ps routed with two pad buffers (not at one target) | routed views of ula_slice_final_3, final stage of ula_encap_final_6 |
| Insertion, both levels | at most 595 ps at SS | 553.8 ps at SS, 363.5 ps at FF | flat_timing_10 |
| Skew, both levels | at most 100 ps | 95.1 ps at SS, 76.3 ps at FF (99.3 and 81.7 with the double-width H-tree, flat_timing_8); 83.2 ps at SS in the top's own report on the views | flat_timing_10, ula_top_final_13 |
| Tap spread | at most 20 ps at every corner | 10.2 ps at SS, 1.5 ps at FF; 5.8, 1.8 and 4.7 ps at SS, TT and FF in the top's own report | flat_timing_10, ula_top_final_13 |
| Hold buffers | under 10% of standard-cell area | top 6.49% (10.82% in ula_top_final_5), slice 4.18%, encapsulator 5.20% | `make checks-hold-buffers` on ula_top_final_13, ula_slice_final_3, ula_encap_final_6 (checks_12) |
| Static IR drop, per rail | 3% in all: 2.5% top, 0.5% each partition | top 9.47% VDD, 6.49% VSS (at the encapsulator, over its 2.5%); encapsulator 0.351% VDD, 0.349% VSS; slice 0.46% VDD, 0.44% VSS; in all 9.93% VDD, 6.92% VSS (missed) | ula_top_signoff_22 (the same in ula_top_signoff_9 to _20), ula_encap_signoff_8, ula_slice_signoff_4, `make checks-ir-sum` (checks_ir_12) |

## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The full-size RTL of all three levels, with all 46 macros, frozen at 94e0340. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap`, with throughput 1.000 and latency 13 cycles.
- Mutants: the top's run catches 29 of 30, the slice's 30 of 30 and the encapsulator's 26 of 30, each above its bar. Coverage is 99.8% of lines and 99.4% of branches at the top, 100% and 99.6% at the slice, and 99.4% and 98.9% at the encapsulator, and `make ci` runs it at every level.
- Both partitions are signed off in both modes. The encapsulator (ula_encap_final_6, whose ECO stage gave each of its 158 constant output ports that shared a net a tie cell of its own) passes 28 checks (ula_encap_signoff_8, `runs/excerpts/ula_encap_signoff_8.txt`). Its ECO stage, run again from its routed database under the committed scripts, gave the same database byte for byte (ula_encap_eco_5). The slice (ula_slice_final_3) passes 27 checks with `--record`, which wrote its figures to `runs/signoff.csv` (ula_slice_signoff_4, `runs/excerpts/ula_slice_signoff_3_4.txt`).
- The threshold-swap stage (`runs/partition_vt_swap.rst`): after the ECO stage, each level's flow swaps the threshold flavour of the drivers of pins near the slew limit and of one cell on each path short of hold, which changes no wire. On the slice it made 9 swaps, and took the worst slew from 332.3 to 311.9 ps and hold at FF from 0.1 to 1.9 ps, with no new route.
- Every level is routed to GDS with no router violation, the ECO stages included.
- The top is rebuilt from synthesis by `make top-gds` on the partitions' final views (ula_top_final_5, `runs/ula_top_final_5.rst`; from its routed database ula_top_final_8 and ula_top_final_9; from the tree stage ula_top_final_10; from its ECO stage ula_top_final_11 to ula_top_final_13). Its SDC limits slew to 320 ps on every pin, since the partitions' views set no limit on their inputs. The H-tree is on 160 nm M6 and M7 wires (commit 8460e0c): skew across both levels is 95.1 ps at SS in flat timing (flat_timing_10, 99.3 ps with the double-width tree), which meets setup and hold, insertion (553.8 ps), tap spread (10.2 ps at SS) and every partition boundary.
- The top's ECO stage (`runs/ula_top_eco_held.rst`, `runs/ula_top_eco_slew.rst`). A session ahead of it takes out each hold buffer whose paths keep 8 ps of hold at SS and FF without it (429 on ula_top_final_13). The ECO session then repairs on extracted wires and routes every signal net again on its guides. Routing only the changed nets, with every other net held as special metal (`flow/common/held_wires.tcl`, up to ula_top_final_10), took 17 to 19 minutes against about 34, but the router keeps no corner or line-end spacing against held wires, which left 274 faults in sign-off's routing check. The nets that the ECO changes are estimated with M2's resistance on every signal layer, and the strips between the partitions and the die's north and south edges are closed by obstructions on M2 to M5 while the recovery and ECO sessions route globally (`flow/ula_top/strips.tcl`): on ula_top_final_11 and _12 the router had taken new nets 137 um along M2 in the strip above u_slice3, 327.7 to 341.7 ps of slew at their loads and setup at SS down to -16.7 ps. A global routing region adjustment over the strips changed no capacity (ula_top_grt_strips_1). The sessions read the SDC after extraction: read before, the port budgets took a reference register that the routed tree clocks 16.8 ps later at FF than the one sign-off takes, so the leg inputs' hold read 16.8 ps better than in sign-off. They extract in a child session too, since extraction rewrites wires in memory (three M2 wire ends were lost from ula_top_final_7's GDS that way). The top's hold buffers fell from 10.82% of its cell area on ula_top_final_5 to 6.49% on ula_top_final_13.
- The top's last full sign-off, ula_top_signoff_22 on ula_top_final_13 at two jobs with `--record` (`runs/excerpts/ula_top_signoff_22.txt`), ended in SIGNOFF OPEN in about 137 minutes: 28 checks pass (lock, size, design, structure, equiv, placement, crossings, lvs, rtl, grid, power, parasitics, electrical, slack at +34.0 ps setup and +2.0 ps hold, corners, macros, exceptions, clocks, constrained, sdc, routing, coverage, bench, gatesim, mutants, drc, levels and goals), and ir stands open with its pending row. It wrote its figures to `runs/signoff.csv`. The run before it, ula_top_signoff_21 on ula_top_final_12, was stopped after 54 minutes once ula_top_final_13 was built. ula_top_signoff_20 on ula_top_final_10 ended in SIGNOFF FAIL (electrical failed unlisted on wire6827/A; routing and drc open on the held-wire faults). At two jobs the run's main process (about 22 GB) and two yosys jobs of 13 to 14 GB come near the machine's 47 GB: ula_top_signoff_18 was killed for memory beside a 6 GB experiment, and later runs had a 24 GB swap file on the machine (not part of the repository).
- The project's own checks on the final databases and netlists (checks_12: `make checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers` on ula_top_final_13, ula_slice_final_3 and ula_encap_final_6, `runs/excerpts/checks_12.txt`): utilization, channels, SLVT share, hold buffers, scan shift through every chain of every level, and the four-state reset on the RTL and every level's netlist pass. The IR sum fails (checks_ir_12, below).
- The Murphi models: two directed runs of the pipeline model at window 4 catch the four mutants that the full run's depth cut missed, and found a model case, a packet held in S3 in the cycle its bearer's release ends (`doc/model_checking.rst`).

What is open, each listed in `signoff/pending` or below:

- IR drops of the levels added: 9.93% on VDD and 6.92% on VSS against 3% per rail (`make checks-ir-sum` on the reports of ula_top_signoff_22, ula_slice_signoff_4 and ula_encap_signoff_8, checks_ir_12, `runs/excerpts/checks_ir_12.txt`), from the top's own drop below.
- The top's IR drop at the partitions (`runs/ula_top_ir_partitions.rst`): each partition's current enters its 0.12 um M5 supply straps (3.9 ohm/um) at their middles in sign-off's model, and no change to the top's grid alone brought the encapsulator under 50 mV. The first study's straps of 0.5 and 1.0 um exceed the 480 nm that the deck allows an M5 shape (M5.W.2). A second study (ula_top_ir_study_2, commits 3d182e7 to a8cf946 on the branch ir-straps, not merged) keeps to the deck's M5 widths with more straps per pitch: two pairs of 0.312 um straps per 5.4 um on the slice and three pairs of 0.408 um on the encapsulator, kept out of the macros' pin channels, with the top's M8 and M9 1.7 um wide, partition stacks of up to four rows and four columns and the bump file rewritten. Both partitions route globally with it without overflow and meet setup and hold after repair there (ula_slice_grt_10, ula_encap_grt_9), and the estimate at the top reads 13.0 mV on VDD and 12.7 mV on VSS at the encapsulator (1.86%). Builds of both partitions to GDS on that branch did not finish: the encapsulator's detailed route had no violation, but its ECO stage ended with 3 router violations on one net between a strap pair and a macro (ula_encap_final_7), and the slice's detailed route was stopped for the end of this pass in its eighth stubborn-tiles iteration, at 9 violations (ula_slice_final_4). The top has not been rebuilt on them; sign-off's ir and drc have not read that grid.
- At the top's global route the register tree had a balance pad on a leaf net about 130 um long (clknet_3_2_0_clk), which the estimate read at 89.6 ps at FF and -33.8 ps of hold; extracted after detailed routing the same paths read -2.8 ps. The pads of that net were placed at their registers, far from their driver; the tree stage was not changed.
- The partitions' trees were built to 250 ps at SS on the clock-tree stage's estimate; routed, the slice's came to 203.5 ps and the encapsulator's to 245.7 ps. The top's taps take up the difference, but the two trees are not at one target. Padding the slice's root needs a new slice clock tree and route.
- The partitions' ECO stages reroute every net: with the changed nets' wires alone taken off, the router starts again from the routed block (541,721 violations on the slice, ula_slice_eco_3). The slice's reroute takes about two hours (ula_slice_eco_4) and the encapsulator's 34 minutes. The held-wire route, which the top used up to ula_top_final_10, was not tried on them. Their ECO and threshold stages read `eco_steps.tcl` and `vt_swap_steps.tcl`, which changed for the top (the hook after the global route, and the setup step that only the top turns on); their own path through them is unchanged, but they have not run again under them, so `make` would run them again.
- The partitions' timing views carry no derates (write_timing_model leaves them out), and their clock-to-output arcs only the late delay. The top's repairs leave margins for this (`runs/ula_top_timing_study.rst`); a consumer of the views for hand-off would need the same.
- `make signoff` has not run end to end from a clean checkout. Every result above was made by the make targets of the committed flow (`make gds-ula_slice views-routed-ula_slice`, `make eco-ula_encap gds-ula_encap views-routed-ula_encap`, `make top-gds`, `make signoff-run-LEVEL`, `make flat-timing`, `make checks-all`), and each level's stage stamps matched the committed files until the change of `eco_steps.tcl` (c80e01d), which the partitions' ECO stages read (above); a make of both partitions in a fresh clone of a05ad6b with an empty build folder gave the same synthesized netlists and the same placed and clock-tree databases, byte for byte. Its global-route databases differ in their bytes while their DEF, their route guides and their stage reports are the same, so every later stage runs again there. The encapsulator's detailed route in that clone (0 violations, 37 minutes at 4 threads) gave the same DEF as the signed-off build's, byte for byte. Its ECO stage was stopped to free memory for the top's recorded run, so the clone's final database and GDS were not compared.
- `make model` passes at its default of four threads (every model, every mutant caught; run at 4bc531d), but the full pipeline run took 210 s of its 300 s limit on a loaded machine. At two threads the full pipeline run exceeds its 300 s limit (14.2 million states), since the bounded search's state count depends on the thread count.
- The pipeline model's case of a packet held in S3 as its bearer's release ends has not been checked against the slice's RTL, which is built differently; no bench test covers it yet.
- The one-packet-per-cycle rate holds for the traffic that the interface names. A slice falls to six packets in seven cycles when multi-packet releases of one bearer meet in-order packets of another in consecutive cycles.
- A teardown is ordered with the bearer's packets unless a leg buffer holds one of them behind a packet for another, stalled slice while 32 packets of this slice pass (`doc/integration.rst`).
- The encapsulator's in_desc[90] reaches the QoS bank enables through logic with no register at its input, so that boundary is not register to register. Its setup at the encapsulator's edge is met by the input budget alone.
- Four of the encapsulator's mutants cannot be reached from the top's ports (a spare table re-read, unused counter bank reads, an error response during the reset walk); catching them would need a bench at the encapsulator's own ports. The top's surviving mutant needs over a million packets of one bearer.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `lib/` wrappers and the skid buffer, `slice/`, `encap/`, `top/` |
| `tb/` | the top-level testbench and the project's SRAM simulation models |
| `model/` | the Python reference model with its tests, and the Murphi models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the Tcl stages of each level, and the floorplan check |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The build needs the tools installed on the chip-design machine: `signoff` (the project's sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with pytest (Debian's `python3-pytest`), and rumur (Debian's package) for `make model`. `.ci/run` installs the Debian packages it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants at every level, the slice through placement with the flow's checks and the floorplan check, and `signoff run --early` at every level |
| `make model` | the Murphi models and their mutants, with the directed runs (outside CI; see `doc/model_checking.rst` for times) |
| `make place-ula_slice place-ula_encap top-place` | the flow to placement at every level |
| `make gds-ula_slice gds-ula_encap top-gds` | every level to GDS (the top reads the partitions' routed views) |
| `make signoff` | every level rebuilt to GDS, `signoff run` in full at every level, then the project's own checks, judged against `signoff/pending` |
| `make flat-timing` | flat timing across both levels in sta at SS and FF, with clock insertion, skew, tap spread and boundary hold |
| `make checks-all` | the project's own checks on the final database of each level |

Make `build/` a link to a folder outside the checkout before building. Every stage redoes its work only when the content of its inputs changes.
