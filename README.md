# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed top level](doc/images/ula_top_routed.png)

The picture is the routed top of run ula_top_final_14 (after its ECO and threshold stages, on the partitions with the wider supply straps), with its M6 wires in orange and M7 in green over the four slices and the encapsulator; `doc/images/ula_top_placed.png` is an earlier placement.

Both partitions are **signed off** on their current layouts, with supply straps of widths that the M5 rules allow: `signoff run` in full, both modes, ends in SIGNOFF PASS for the encapsulator (ula_encap_signoff_9, on ula_encap_final_8) and for the slice (ula_slice_signoff_5, on ula_slice_final_12). The top is **not signed off**. Its full `signoff run` in both modes on ula_top_final_14 (ula_top_signoff_24, two jobs, `--record`, `runs/excerpts/ula_top_signoff_24.txt`) ended in SIGNOFF FAIL on drc alone: 28 checks pass, slack (setup +39.2 ps at SS, hold +3.3 ps at FF), electrical, lvs, routing and ir (1.87% on VDD and 1.81% on VSS against 2.5%) among them, and the deck found 8,357 markers of M4.W.3 (an M4 vertical width that is an even multiple of the minimum) new with this build; read from the marker file, they lie inside the merged partitions (6,380 in the slices' columns, 1,977 in the encapsulator), as edge pairs 0.312 um apart over 0.096 um of height, likely M4 pads of the vias under the partitions' new supply straps, which the partitions' own sign-offs did not flag on their sampled windows. They stand in `signoff/pending`; their cause in the via cells or the GDS merge has not been found. ula_top_final_14 is built by `make top-gds` on those partitions' final views, with the clock H-tree on 160 nm M6 and M7 wires and an ECO stage that routes the whole block again; it reads setup +39.2 ps at SS and hold +3.3 ps at FF in its own final report. Flat timing across both levels on it meets setup, hold, insertion, skew and tap spread (flat_timing_11), and the project's own checks pass but for the IR sum (checks_13).

## RTL freeze

The RTL is frozen at commit 94e0340 (the last RTL change, the round-robin arbiter's order table written as generate loops so that Icarus can run the four-state reset check). After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. No RTL has changed since.

The outline comes from the top floorplan of runs ula_top_final_1 to ula_top_final_5 (first at commit c18161b; the same as at the freeze's run ula_top_grt_1): die 403.9 x 283.8 um (114,620 um2, 1.42:1), core 401.8 x 281.6 um, slice 135.2 x 135.5 um, encapsulator 93.3 x 138.8 um. Each partition's core is sized so that it comes to 56% once placed, clocked and repaired. For that, the floorplan sizes the slice's core at 52% of its synthesized cells and macros and the encapsulator's at 53%. On the final databases the slice measures 56.33% and the encapsulator 56.20% (checks_13). The encapsulator grew in height only, so the die is unchanged.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Sign-off figures are from `signoff run`; the others are the flow's own reports or the project's checks at the stage named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`) | sign-off bench at every level, 94e0340 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | sign-off bench at every level, 94e0340 |
| Setup and hold, encapsulator | WNS at least 0 at SS, hold at SS and FF | +4.8 ps setup, +0.98 ps hold; SIGNOFF PASS | ula_encap_signoff_9 on ula_encap_final_8, 5fe54ef |
| Setup and hold, slice | as above | +2.08 ps setup, +1.67 ps hold, no pin over the 320 ps slew limit; SIGNOFF PASS | ula_slice_signoff_5 on ula_slice_final_12, 7fada34 |
| Setup and hold, top | as above | setup +39.2 ps at SS, hold +3.3 ps at FF, both modes; no pin over the 320 ps slew limit (electrical passes) | ula_top_signoff_24 on ula_top_final_14, 37ef0e9 |
| Flat timing, both levels | as above, every partition boundary | setup +2.1 ps at SS; hold +10.6 ps at SS and +1.0 ps at FF; every partition boundary met, the worst at 1.6 ps of hold (u_slice3's outputs at FF) | flat_timing_11: `make flat-timing` on ula_top_final_14, ula_slice_final_12, ula_encap_final_8, 30dabf6 |
| Cells, slice | estimate 22,000 | 21,106 (sign-off's synth_cells figure) | ula_slice_signoff_5 |
| Cells, encapsulator | estimate 19,000 | 8,736 (sign-off's synth_cells figure) | ula_encap_signoff_9 |
| Cells, top's own logic | estimate 12,000 | 15,328 at global route, 15,330 in the final database | ula_top_final_14, checks_13 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.33%, encapsulator 56.20% (final databases) | checks_13 (`make checks-utilization` and the other own checks but the IR sum), ula_slice_final_12, ula_encap_final_8 |
| Channels between partitions | at most 10 um | 6 channels, the widest 9.984 um | checks_13, ula_top_final_14 |
| Outline | about 1.5:1 | 403.9 x 283.8 um (1.42:1) | ula_top_final_5 to ula_top_final_14 |
| SLVT share | under 25% per level and in all | top 5.33%, slice 6.05%, encapsulator 4.07%, all 5.78% (cells) | checks_13 on ula_top_final_14, ula_slice_final_12, ula_encap_final_8 |
| Scan chains | at most 1,500 flops, inside each level | top 24 chains (longest 788), slice 4 (1,221), encapsulator 4 (469); every chain shifts through | checks_13 on the final netlists of ula_top_final_14, ula_slice_final_12, ula_encap_final_8 |
| Reset | no control output unknown after reset | no X or Z on any control output in 400 cycles, on the RTL and on each level's final netlist | checks_13 |
| Partition clock trees | one insertion target, 250 ps at SS | slice 236.4 ps routed (unpadded), encapsulator 249.0 ps routed with two pad buffers (not at one target) | ula_slice_signoff_5, ula_encap_signoff_9 (clock arrival at SS) |
| Insertion, both levels | at most 595 ps at SS | 541.4 ps at SS, 361.7 ps at FF | flat_timing_11 |
| Skew, both levels | at most 100 ps | 99.1 ps at SS, 83.8 ps at FF | flat_timing_11 |
| Tap spread | at most 20 ps at every corner | 1.9 ps at SS, 10.3 ps at FF | flat_timing_11 |
| Hold buffers | under 10% of standard-cell area | top 7.13%, slice 5.00%, encapsulator 5.95% | `make checks-hold-buffers` on ula_top_final_14, ula_slice_final_12, ula_encap_final_8 (checks_13) |
| Static IR drop, per rail | 3% in all: 2.5% top, 0.5% each partition | top 1.870% VDD, 1.810% VSS (at the encapsulator; the same in ula_top_signoff_24); slice 0.151% VDD, 0.175% VSS; encapsulator 0.122% VDD, 0.106% VSS; in all 2.021% VDD, 1.985% VSS (top and worst partition) | ula_top_ir_1 on ula_top_final_14, ula_slice_signoff_5, ula_encap_signoff_9, `make checks-ir-sum`'s script on them (checks_ir_13) |

## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The full-size RTL of all three levels, with all 46 macros, frozen at 94e0340. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap`, with throughput 1.000 and latency 13 cycles.
- Mutants: the top's run catches 29 of 30, the slice's 30 of 30 and the encapsulator's 26 of 30, each above its bar. Coverage is 99.8% of lines and 99.4% of branches at the top, 100% and 99.6% at the slice, and 99.4% and 98.9% at the encapsulator, and `make ci` runs it at every level.
- Both partitions are signed off in both modes on their current layouts, with M5 supply straps that the deck's width rule allows (two 0.312 um pairs per 5.4 um on the slice, three 0.408 um pairs on the encapsulator; `runs/ula_top_ir_partitions.rst`). The encapsulator (ula_encap_final_8, whose ECO stage gives each of its 158 constant output ports that shared a net a tie cell of its own) passes 27 checks with its own drop at 0.12% (ula_encap_signoff_9). Its ECO and threshold stages, run again under each later change of their scripts, wrote the same databases byte for byte (ula_encap_final_10 to _12). The slice (ula_slice_final_12) passes 27 checks with `--record`, with its own drop at 0.175% against 0.46% on the old straps (ula_slice_signoff_5, `runs/excerpts/ula_slice_signoff_5.txt`).
- The threshold-swap stage (`runs/partition_vt_swap.rst`): after the ECO stage, each level's flow swaps the threshold flavour of the drivers of pins near the slew limit and of one cell on each path short of hold, which changes no wire; the top and, since commit b3b6ab4, the slice also swap one cell faster on each path under 3 ps of setup at SS. On ula_slice_final_12 it made 12 swaps and took setup at SS from -1.3 ps to +2.1 ps with no new route.
- Every level is routed to GDS with no router violation, the ECO stages included. The slice's ECO keeps every wire that its edits do not touch and routes only the changed nets among them, extracting in a session of its own (commit 7a6e888): on ula_slice_final_8's routed database it routed clean in 89 minutes (ula_slice_final_11), where the full reroute had held 3 faults at the supply via pads for over three hours (ula_slice_final_9 and _10). The encapsulator and the top keep the full reroute.
- The top is rebuilt from synthesis by `make top-gds` on the partitions' final views (ula_top_final_14, 8 threads, about 2 hours; `runs/ula_top_ir_partitions.rst`). Its SDC limits slew to 320 ps on every pin, since the partitions' views set no limit on their inputs. The H-tree is on 160 nm M6 and M7 wires (commit 8460e0c): skew across both levels is 99.1 ps at SS in flat timing (flat_timing_11, `runs/excerpts/flat_timing_11.txt`), which meets setup and hold, insertion (541.4 ps), tap spread (1.9 ps at SS, 10.3 ps at FF) and every partition boundary. Two faults in the flow came up in that build and were fixed: the top's ECO stopped on an undefined level name in the full reroute's keep-out lookup (commit ed420ae), and the GDS merge stopped on a via cell of the encapsulator's GDS with the top's name and other shapes, which is now renamed with the partition's name in front (commit b48e0c7).
- The top's ECO stage (`runs/ula_top_eco_held.rst`, `runs/ula_top_eco_slew.rst`). A session ahead of it takes out each hold buffer whose paths keep 8 ps of hold at SS and FF without it (128 on ula_top_final_14). The ECO session then repairs on extracted wires and routes every signal net again on its guides. Routing only the changed nets, with every other net held as special metal (`flow/common/held_wires.tcl`, up to ula_top_final_10), took 17 to 19 minutes against about 34, but the router keeps no corner or line-end spacing against held wires, which left 274 faults in sign-off's routing check. The nets that the ECO changes are estimated with M2's resistance on every signal layer, and the strips between the partitions and the die's north and south edges are closed by obstructions on M2 to M5 while the recovery and ECO sessions route globally (`flow/ula_top/strips.tcl`): on ula_top_final_11 and _12 the router had taken new nets 137 um along M2 in the strip above u_slice3, 327.7 to 341.7 ps of slew at their loads and setup at SS down to -16.7 ps. A global routing region adjustment over the strips changed no capacity (ula_top_grt_strips_1). The sessions read the SDC after extraction: read before, the port budgets took a reference register that the routed tree clocks 16.8 ps later at FF than the one sign-off takes, so the leg inputs' hold read 16.8 ps better than in sign-off. They extract in a child session too, since extraction rewrites wires in memory (three M2 wire ends were lost from ula_top_final_7's GDS that way). The top's hold buffers fell from 10.82% of its cell area on ula_top_final_5 to 6.49% on ula_top_final_13, and are 7.13% on ula_top_final_14.
- The project's own checks on the final databases and netlists (checks_13: `make checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers` on ula_top_final_14, ula_slice_final_12 and ula_encap_final_8, `runs/excerpts/checks_13.txt`): utilization, channels, SLVT share, hold buffers, scan shift through every chain of every level, and the four-state reset on the RTL and every level's netlist pass. The IR sum passes: 2.021% on VDD and 1.985% on VSS against 3% (checks_ir_13, on sign-off's reports of ula_top_ir_1, ula_slice_signoff_5 and ula_encap_signoff_9).
- The Murphi models: two directed runs of the pipeline model at window 4 catch the four mutants that the full run's depth cut missed, and found a model case, a packet held in S3 in the cycle its bearer's release ends (`doc/model_checking.rst`).

What is open, each listed in `signoff/pending` or below:

- The top's drc: ula_top_signoff_24 on ula_top_final_14 ended in SIGNOFF FAIL with drc the one failed check, 8,357 markers of M4.W.3 in the 238 of 1,189 windows that the deck ran, from (287.45, 102.84) um inside u_slice1 on, all inside the merged partitions (above); ula_top_signoff_22 on the old straps had none. The via cells of the partitions' GDS at those points have not been read. The run before it, ula_top_signoff_23, was stopped after it had read the pending list before the IR rows were removed (`runs/excerpts/ula_top_signoff_23.txt`).
- The top's IR drop on the old 0.12 um partition straps was 9.47% on VDD at the encapsulator (ula_top_signoff_22); the cause, the straps' resistance and one column of cuts per stack, and the move to legal wider straps are in `runs/ula_top_ir_partitions.rst`. On the new straps the top's ir check passes on its own run (ula_top_ir_1); its full sign-off is the open item above.
- At the top's global route the register tree had a balance pad on a leaf net about 130 um long (clknet_3_2_0_clk), which the estimate read at 89.6 ps at FF and -33.8 ps of hold; extracted after detailed routing the same paths read -2.8 ps. The pads of that net were placed at their registers, far from their driver; the tree stage was not changed.
- The partitions' trees were built to 250 ps at SS on the clock-tree stage's estimate; routed, the slice's came to 236.4 ps and the encapsulator's to 249.0 ps (sign-off's clock arrival at SS). The top's taps take up the difference, but the two trees are not at one target. Padding the slice's root needs a new slice clock tree and route.
- The comment over the ECO's reroute in `flow/common/eco_steps.tcl` still says that a route on the kept wires starts again from the whole block (541,721 violations on the slice in ula_slice_eco_3, when the ECO session extracted the wires itself); the slice's kept-wire ECO shows otherwise. It was left, since any change to that file runs both partitions' ECO stages again; for the same reason the kept-wire route repeats the full reroute's seven lines of keep-outs, route and rounds in that file instead of sharing them in a procedure. The encapsulator's ECO still routes its whole block again (78 minutes at 4 threads).
- The partitions' timing views carry no derates (write_timing_model leaves them out), and their clock-to-output arcs only the late delay. The top's repairs leave margins for this (`runs/ula_top_timing_study.rst`); a consumer of the views for hand-off would need the same.
- `make signoff` has not run end to end from a clean checkout. Every result above was made by the make targets of the committed flow (`make eco-ula_slice`, `make final-ula_slice gds-ula_slice views-routed-ula_slice` and the same for the encapsulator, `make top-gds`, `signoff run` as `make signoff-run-LEVEL` runs it, `make flat-timing`, the `checks-*` targets), and each level's stage stamps match the committed files at e7e4d77. An earlier make of both partitions in a fresh clone (of a05ad6b) gave the same synthesized netlists and the same placed and clock-tree databases byte for byte, while its global-route databases differed in their bytes with the same DEF and guides, so every later stage ran again there; the final databases and GDS of such a clone were not compared.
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
