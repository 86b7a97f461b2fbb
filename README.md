# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed top level](doc/images/ula_top_routed.png)

The picture is the routed top of run ula_top_final_14 (after its ECO and threshold stages, on the partitions with the wider supply straps), with its M6 wires in orange and M7 in green over the four slices and the encapsulator; `doc/images/ula_top_placed.png` is an earlier placement, and `doc/images/ula_slice_routed.png` is the routed slice on the frozen RTL (ula_slice_final_19, made by `make image-routed-ula_slice`), with M4 in green and M5 in orange.

The RTL holds the slice's timer, register, rate and write-bus mends, its expiry marks, its queued release job and the marks that order a setup or teardown behind its bearer's packets upstream (below). It is frozen at 6b41659, and the design as a whole is **not signed off** on it. The encapsulator, whose RTL did not change, passes every sign-off check on it (SIGNOFF PASS, ula_encap_signoff_20 on ula_encap_final_20, `runs/excerpts/ula_encap_signoff_20.txt`). The slice on 6b41659 has no finished layout: its route stage still ends with a router fault at an SRAM's edge, the last one against the stage's own keep-out strip (ula_slice_final_20 to _23, `runs/slice_route_macro_edges.rst`), so the top has not been built on it either. The last finished layout of all three levels is that of commit cc91df0 (ula_slice_final_19, ula_encap_final_18 and ula_top_final_21), which holds the RTL of 689031a, without the command's marks. On it the slice passes sign-off (ula_slice_signoff_18), while the top meets setup (+1.4 ps at SS), misses hold by 8.1 ps at FF on one leg input and the insertion target by 11 ps, and has had no sign-off run apart from drc (see the list of open items). The top's last full sign-off, on the old RTL (ula_top_signoff_24 on ula_top_final_14), failed on drc alone, whose M4.W.3 markers lie on the kit's SRAMs nested in the partitions, which sign-off reads as empty at the top (pending row starting 'tool:'). The old slice layout (ula_slice_final_12, ula_slice_signoff_5) and that top, with flat_timing_11 and checks_13, are the last complete and measured build of all three levels.

## RTL freeze

The RTL was frozen at commit 94e0340. Since then each RTL change has named its reason, a failing test or a report: 6ca6650 (T_REORDER keeps bits 14:0; test=registers), d151f78 (a passed deadline stays passed through a long stall; test=backpressure), 55ce335 and 4282ccd (one packet per cycle when multi-packet releases meet in-order packets; test=workload), 51e677f (the held write data as a packed array, which synthesis maps), f9ddfdf (the deferred write's bus chosen by flops; the global-route timing report of ula_slice_final_13), 6276c63 (a queued release job beside the walk, so that two bearers that release in turn move one packet per cycle; test=workload, the pattern A4 A3 A2 A1 B4 B3 B2 B1 A0 B0) and fc8c701 (an expiry waits for the packets of its bearer that reached a leg before its tick, marked in the leg buffers, the distributor and the slice's input buffer, with four new slice ports; test=window, its stalled round). The testbench cases of 407b9c3 (the window run's stalled late packets at 20 distances from the deadline and behind another slice's head packet, and the workload's A(k) ... A1 B(k) ... B1 A0 B0 for k of 2 to 8) fail on the RTL before these two changes and pass after them. After 689031a one change followed: 6b41659 (a setup or teardown waits for the packets of its bearer that transferred on a leg before the request, marked upstream as for an expiry, where it had waited for an empty input buffer or 32 packets; test=conflicts, whose new round of four teardowns and four setups behind a packet for a stalled slice fails on 689031a and passes on 6b41659). The RTL is frozen again at 6b41659.

The outline comes from the top floorplan of runs ula_top_final_1 to ula_top_final_5 (first at commit c18161b; the same as at the freeze's run ula_top_grt_1): die 403.9 x 283.8 um (114,620 um2, 1.42:1), core 401.8 x 281.6 um, slice 135.2 x 135.5 um, encapsulator 93.3 x 138.8 um. Each partition's core is sized so that it comes to 56% once placed, clocked and repaired. For that, the floorplan sizes the slice's core at 52% of its synthesized cells and macros and the encapsulator's at 53%. On the final databases the slice measures 56.33% and the encapsulator 56.20% (checks_13). The encapsulator grew in height only, so the die is unchanged. On the RTL of 689031a the slice's core is 134.568 x 135.000 um (ula_slice_final_19); the top's die, which follows the slice's size, has not been made again on a routed top.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Sign-off figures are from `signoff run`; the others are the flow's own reports or the project's checks at the stage named. No finished layout of the slice or the top holds the frozen RTL of 6b41659, so every layout figure of the slice and the top below is of an earlier RTL (ula_slice_final_19 and ula_top_final_21 hold that of 689031a); the encapsulator's RTL is the same in all of them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`), with every release pattern of the workload at 1.000, two bearers that release in turn among them, and the two kinds of traffic that the interface names below it measured at 0.952 to 0.968 and 0.567 to 0.632 (see the list of open items) | func_19: sign-off's function checks at every level on 6b41659 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | func_19 |
| Setup and hold, encapsulator | WNS at least 0 at SS, hold at SS and FF | +4.8 ps setup, +0.98 ps hold, scan_en timed in shift; SIGNOFF PASS on the frozen RTL | ula_encap_signoff_20 on ula_encap_final_20, e40062e |
| Setup and hold, slice | as above | RTL of 689031a only: +3.04 ps setup, +1.61 ps hold, both modes; SIGNOFF PASS; no finished layout on the frozen RTL (ula_slice_final_20 to _23, detailed route) | ula_slice_signoff_18 on ula_slice_final_19, ac38060 |
| Setup and hold, top | as above | RTL of 689031a, flow's final stage on extracted wires: setup +1.4 ps at SS, hold -1.6 ps at TT and -8.1 ps at FF (not met; no sign-off run; pending row); no top on the frozen RTL | ula_top_final_21 |
| Setup and hold, top (old) | as above | old RTL only: setup +39.2 ps at SS, hold +3.3 ps at FF, both modes; no pin over the 320 ps slew limit (electrical passes) | ula_top_signoff_24 on ula_top_final_14, 37ef0e9 |
| Flat timing, both levels | as above, every partition boundary | setup +2.1 ps at SS; hold +10.6 ps at SS and +1.0 ps at FF; every partition boundary met, the worst at 1.6 ps of hold (u_slice3's outputs at FF) | flat_timing_11: `make flat-timing` on ula_top_final_14, ula_slice_final_12, ula_encap_final_8, 30dabf6 |
| Cells, slice | estimate 22,000 | 22,910 (sign-off's synth_cells figure), 23,158 placed, 26,476 in the final database | ula_slice_signoff_18, ula_slice_final_17, ula_slice_final_19 |
| Cells, encapsulator | estimate 19,000 | 8,736 (sign-off's synth_cells figure) | ula_encap_signoff_10 |
| Cells, top's own logic | estimate 12,000 | 15,328 at global route, 15,330 in the final database | ula_top_final_14, checks_13 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.05%, encapsulator 56.20% (final databases) | checks_18 (`make checks-utilization` and the other own checks on the partitions; the top has no final database in this build), ula_slice_final_19, ula_encap_final_18 |
| Channels between partitions | at most 10 um | 6 channels, the widest 9.984 um | checks_13, ula_top_final_14 |
| Outline | about 1.5:1 | 403.9 x 283.8 um (1.42:1) | ula_top_final_5 to ula_top_final_14 |
| SLVT share | under 25% per level and in all | slice 6.82%, encapsulator 4.07% (cells); the top's 5.33% and the figure in all are of the old layouts | checks_18 on ula_slice_final_19 and ula_encap_final_18; checks_13 for the top |
| Scan chains | at most 1,500 flops, inside each level | top 24 chains (longest 788), slice 4 (1,221), encapsulator 4 (469); every chain shifts through | checks_13 on the final netlists of ula_top_final_14, ula_slice_final_12, ula_encap_final_8 |
| Reset | no control output unknown after reset | no X or Z on any control output in 400 cycles, on the RTL and on each level's final netlist | checks_13 |
| Partition clock trees | one insertion target, 250 ps at SS | slice 269.3 ps routed (mean clock arrival at SS, unpadded), encapsulator 249.0 ps routed with two pad buffers (not at one target) | ula_slice_signoff_18, ula_encap_signoff_18 (clock arrival at SS) |
| Insertion, both levels | at most 595 ps at SS | RTL of 689031a: 606.0 ps at SS (not met; pending row), 388.5 ps at FF (flow's clock report); old RTL: 541.4 ps at SS, 361.7 ps at FF | ula_top_final_21; flat_timing_11 |
| Skew, both levels | at most 100 ps | RTL of 689031a: 93.2 ps at SS, 56.9 ps at FF (flow's clock report); old RTL: 99.1 ps at SS, 83.8 ps at FF | ula_top_final_21; flat_timing_11 |
| Tap spread | at most 20 ps at every corner | 1.9 ps at SS, 10.3 ps at FF | flat_timing_11 |
| Hold buffers | under 10% of standard-cell area | slice 4.31% (1,804 buffers, the 11 at pins among them), encapsulator 5.96% (972, 31 at pins), counting every buffer that the flow inserts for hold; the top's 7.13% is of the old layout, counted before the check took every hold_eco buffer | `make checks-hold-buffers` (checks_18: the partitions only, the check failing for the top's missing database); checks_13 for the top |
| Static IR drop, per rail | 3% in all: 2.5% top, 0.5% each partition | slice 0.172% VDD, 0.163% VSS; encapsulator 0.120% VDD, 0.106% VSS; the top's 1.870% VDD and 1.810% VSS and the sum of 2.021% VDD and 1.985% VSS are of the old layouts | ula_slice_signoff_18, ula_encap_signoff_18; ula_top_ir_1 on ula_top_final_14 and checks_ir_13 for the top and the sum |

## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The full-size RTL of all three levels, with all 46 macros, frozen again at 6b41659. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap`, with throughput 1.000 and latency 13 cycles (func_19). The conflicts run includes four teardowns and four setups of a bearer whose packet transferred on its leg before the request and waits behind a packet for a stalled slice, with egress stalled for 60 to 200 cycles after the request. They include the late packet that reaches its leg before the deadline while egress is stalled, alone on its leg and behind a head packet for another slice, and two bearers that release in turn at a bar of one packet per cycle.
- Coverage and mutants on the frozen RTL (func_19, `signoff run --only lock,design,bench,coverage,mutants -j 2` at each level on 6b41659): 100% of lines and 99.69% of branches at the slice, 99.84% and 99.48% at the top, 99.44% and 98.85% at the encapsulator. Mutants caught: slice 29 of 30 and 19 of 20 in control logic, top 29 of 30 and 18 of 20, encapsulator 26 of 30 and 18 of 20, each at or above its bar. The survivors are listed below.
- The partitions were signed off in both modes on their layouts of the old RTL, with M5 supply straps that the deck's width rule allows (two 0.312 um pairs per 5.4 um on the slice, three 0.408 um pairs on the encapsulator; `runs/ula_top_ir_partitions.rst`). The encapsulator (ula_encap_final_8, whose ECO stage gives each of its 158 constant output ports that shared a net a tie cell of its own) passes 27 checks with its own drop at 0.12% (ula_encap_signoff_9). Its ECO and threshold stages, run again under each later change of their scripts, wrote the same databases byte for byte (ula_encap_final_10 to _12). The slice (ula_slice_final_12) passes 27 checks with `--record`, with its own drop at 0.175% against 0.46% on the old straps (ula_slice_signoff_5, `runs/excerpts/ula_slice_signoff_5.txt`). The encapsulator, rebuilt from an empty build folder with the partition SDC that times scan_en as data in shift, came to the same final figures and passes 27 checks again (ula_encap_final_13, ula_encap_signoff_10). Rebuilt twice more under the committed flow, it has the same figures again (ula_encap_final_14 and ula_encap_final_18), and with the frozen RTL and testbench it passes 27 checks (ula_encap_signoff_17 and ula_encap_signoff_18). The slice on the RTL of 689031a (ula_slice_final_19) passes 27 checks with `--record` (ula_slice_signoff_18), with its own drop at 0.172%. The encapsulator, rebuilt from an empty build folder on another machine with the same figures, passes 27 checks on the frozen RTL of 6b41659 (ula_encap_final_19, ula_encap_signoff_19), and so it does once more, built beside the slice on a third machine (ula_encap_final_20, ula_encap_signoff_20).
- The threshold-swap stage (`runs/partition_vt_swap.rst`): after the ECO stage, each level's flow swaps the threshold flavour of the drivers of pins near the slew limit and of one cell on each path short of hold, which changes no wire; the top and, since commit b3b6ab4, the slice also swap one cell faster on each path under 3 ps of setup at SS. On ula_slice_final_12 it made 12 swaps and took setup at SS from -1.3 ps to +2.1 ps with no new route.
- Every level of the old RTL is routed to GDS with no router violation, the ECO stages included. On the old RTL the slice's ECO kept every wire that its edits do not touch and routes only the changed nets among them, extracting in a session of its own (commit 7a6e888): on ula_slice_final_8's routed database it routed clean in 89 minutes (ula_slice_final_11), where the full reroute had held 3 faults at the supply via pads for over three hours (ula_slice_final_9 and _10). The encapsulator and the top keep the full reroute, and so does the slice since 1b245c5: on the mended slice's layout the kept-wire route met two scan-enable pins without an access point and then held about 25,000 violations after its fifth iteration (ula_slice_final_15, stopped). The retry that clears such a pin's net now finds instance names that keep their escapes (a230223).
- The top is rebuilt from synthesis by `make top-gds` on the partitions' final views (ula_top_final_14, 8 threads, about 2 hours; `runs/ula_top_ir_partitions.rst`). Its SDC limits slew to 320 ps on every pin, since the partitions' views set no limit on their inputs. The H-tree is on 160 nm M6 and M7 wires (commit 8460e0c): skew across both levels is 99.1 ps at SS in flat timing (flat_timing_11, `runs/excerpts/flat_timing_11.txt`), which meets setup and hold, insertion (541.4 ps), tap spread (1.9 ps at SS, 10.3 ps at FF) and every partition boundary. Two faults in the flow came up in that build and were fixed: the top's ECO stopped on an undefined level name in the full reroute's keep-out lookup (commit ed420ae), and the GDS merge stopped on a via cell of the encapsulator's GDS with the top's name and other shapes, which is now renamed with the partition's name in front (commit b48e0c7).
- The top's ECO stage (`runs/ula_top_eco_held.rst`, `runs/ula_top_eco_slew.rst`). A session ahead of it takes out each hold buffer whose paths keep 8 ps of hold at SS and FF without it (128 on ula_top_final_14). The ECO session then repairs on extracted wires and routes every signal net again on its guides. Routing only the changed nets, with every other net held as special metal (`flow/common/held_wires.tcl`, up to ula_top_final_10), took 17 to 19 minutes against about 34, but the router keeps no corner or line-end spacing against held wires, which left 274 faults in sign-off's routing check. The nets that the ECO changes are estimated with M2's resistance on every signal layer, and the strips between the partitions and the die's north and south edges are closed by obstructions on M2 to M5 while the recovery and ECO sessions route globally (`flow/ula_top/strips.tcl`): on ula_top_final_11 and _12 the router had taken new nets 137 um along M2 in the strip above u_slice3, 327.7 to 341.7 ps of slew at their loads and setup at SS down to -16.7 ps. A global routing region adjustment over the strips changed no capacity (ula_top_grt_strips_1). The sessions read the SDC after extraction: read before, the port budgets took a reference register that the routed tree clocks 16.8 ps later at FF than the one sign-off takes, so the leg inputs' hold read 16.8 ps better than in sign-off. They extract in a child session too, since extraction rewrites wires in memory (three M2 wire ends were lost from ula_top_final_7's GDS that way). The top's hold buffers fell from 10.82% of its cell area on ula_top_final_5 to 6.49% on ula_top_final_13, and are 7.13% on ula_top_final_14.
- The project's own checks on the final databases and netlists (checks_13: `make checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers` on ula_top_final_14, ula_slice_final_12 and ula_encap_final_8, `runs/excerpts/checks_13.txt`): utilization, channels, SLVT share, hold buffers, scan shift through every chain of every level, and the four-state reset on the RTL and every level's netlist pass. The IR sum passes: 2.021% on VDD and 1.985% on VSS against 3% (checks_ir_13, on sign-off's reports of ula_top_ir_1, ula_slice_signoff_5 and ula_encap_signoff_9).
- The Murphi models follow the slice's release engine as built at 6276c63, a walk with a queued job behind it, with its two deferred entries (the second written only while the first is empty or waits), the three-entry queue and the appended deliveries (`doc/model_checking.rst`). Under `make model THREADS=2` the reorder run and the one-, two- and three-bearer runs pass and all 29 mutants are caught. The full pipeline run stops at the 300 s limit there, and passes in 1123 s under a limit of 1500 s.
- CI (`make ci`, run by `.ci/run`): on a2ed359, with the frozen RTL, `.ci/run` passed in 1273 s. The partitions' and the top's synthesis run ORFS serially (8b9c723, 62debd0), since ORFS's two-target Yosys rule runs Yosys twice at once under a parallel make, and a failing synthesis prints the tails of ORFS's step logs.

What is open, each listed in `signoff/pending` or below:

- The slice and the top on the frozen RTL of 6b41659 (`runs/slice_route_macro_edges.rst`). The slice's router leaves a few spacing faults at the south-west corner of bank 5's SRAM, where the bank's pin channel opens into the logic band. The first fault was an M3 line end 13 nm below the SRAM's south edge, which the router kept from its 27th to its 53rd iteration (ula_slice_final_20, stopped). The route stage now stops the router at its 32nd iteration so that the reroute rounds run, and keeps M3 line ends 70 nm off the SRAMs' south and north edges (e40062e). With both, three faults were left at the corner itself, against the ends of the keep-out strips and the SRAM's corner, and the first reroute round, which takes the wires of about 90 nets around them, stayed at 11 faults there (ula_slice_final_22, stopped). At the corner stand the 26 slew buffers of bank 5's write-data pins, packed at the row ends since no row reaches along the pin channel. The placement now pads the buffers that drive SRAM pins by four sites on each side while it legalizes them (74d8eb0), which halves those at the worst channels' corners with the same cells and slack; with it the router cleared that corner (ula_slice_final_23). It left one fault instead, an M3 wire that reaches 21 nm into the keep-out strip below bank 6's SRAM, 49 nm from the SRAM itself. The strip is removed before the database is written, so the fault is against the keep-out alone, but the route stage counts every fault of the router's last run, and its first reroute round came back to the same fault. So the slice has no finished layout, views or sign-off on 6b41659, and the top has not been built on it. Until it has, the slice's and the top's layout figures in this file are of the RTL of 689031a, and the top's hold and insertion misses stand in `signoff/pending`.
- The top's hold ECO stage 5_5_hold (`flow/ula_top/hold.tcl`, commit 4a7a5e0) extracts the closing ECO's routed database again and repairs the hold that its full reroute left, routing only the changed nets among the kept wires. It is part of `make top-gds` but has not run on any top, so it is not known to mend the leg input's -8.1 ps at FF of ula_top_final_21. The top's hold buffer share has not been measured on a top since the check counts every buffer that the flow inserts for hold; the 7.13% in the table is of ula_top_final_14.
- The insertion across both levels (606.0 ps at SS on ula_top_final_21, 595 ps allowed). Stronger clock gates (ICGx4 in place of ICGx1 on all 80 gates and copies) moved no figure on the clock-tree views of the new slice, since the latest arrival there is inside the partitions (ula_top_clock_gate_size_1), and were not kept. No other change of the tree has been tried.
- The top's drc (pending row starting 'tool:'): ula_top_signoff_24 on ula_top_final_14 ended in SIGNOFF FAIL with drc the one failed check, 8,357 markers of M4.W.3, all inside the merged partitions. They are the M4 pads of the partitions' M4-M5 vias on the supply bars of the kit's SRAMs, which are empty cells in the partitions' GDS. Sign-off takes those SRAMs as their LEF pins when it checks a partition (its drc note says so), but not when they are nested in a partition at the top. On the encapsulator's GDS the flow's M4.W.3 rule gives 15,048 marker edges as streamed and none with the SRAMs drawn as their LEF metal; `make checks-sram-m4` stands in for the item and has not run on a top GDS. Sign-off 1.6d, run with `--only drc` on ula_top_final_20's GDS, gives 8,131 M4.W.3 markers of the same kind (ula_top_drc_pre_1). It has not been tried again since, as no top GDS exists on the frozen RTL. Why ula_top_signoff_22 on the old straps had no such marker has not been read.
- The top's IR drop on the old 0.12 um partition straps was 9.47% on VDD at the encapsulator (ula_top_signoff_22); the cause, the straps' resistance and one column of cuts per stack, and the move to legal wider straps are in `runs/ula_top_ir_partitions.rst`. On the new straps the top's ir check passes on its own run (ula_top_ir_1) on the old RTL's top; it has not run on the new top.
- At the top's global route the register tree had a balance pad on a leaf net about 130 um long (clknet_3_2_0_clk), which the estimate read at 89.6 ps at FF and -33.8 ps of hold; extracted after detailed routing the same paths read -2.8 ps. The pads of that net were placed at their registers, far from their driver; the tree stage was not changed.
- The partitions' trees were built to 250 ps at SS on the clock-tree stage's estimate; routed, the slice's came to 269.3 ps on the RTL of 689031a (236.4 ps on the old one) and the encapsulator's to 249.0 ps (sign-off's mean clock arrival at SS). The top's taps take up the difference, but the two trees are not at one target.
- The ECO script's kept-wire route repeats the full reroute's seven lines of keep-outs, route and rounds in `flow/common/eco_steps.tcl` instead of sharing them in a procedure; the comment over the reroute now states the three routes and their records (0db48fc). The encapsulator's ECO still routes its whole block again (78 minutes at 4 threads), and since 1b245c5 so does the slice's.
- The partitions' timing views carry no derates (write_timing_model leaves them out), and their clock-to-output arcs only the late delay. The top's repairs leave margins for this (`runs/ula_top_timing_study.rst`); a consumer of the views for hand-off would need the same.
- `make signoff` has not run end to end from a clean checkout. Every result above was made by the make targets of the committed flow (`make place-ula_slice`, `make route-ula_slice`, `make gds-ula_slice views-routed-ula_slice` and the same for the encapsulator, `make top-gds`, `signoff run` as `make signoff-run-LEVEL` runs it, `make flat-timing`, the `checks-*` targets). Both partitions' stage stamps match the committed files at 76bf2aa, where `make gds-ula_slice views-routed-ula_slice gds-ula_encap views-routed-ula_encap` ran no stage. An earlier make of both partitions in a fresh clone (of a05ad6b) gave the same synthesized netlists and the same placed and clock-tree databases byte for byte, while its global-route databases differed in their bytes with the same DEF and guides, so every later stage ran again there; the encapsulator's global route, run again in place under a changed script (ula_encap_final_18), differed the same way and came to the same final figures. The final databases and GDS of a fresh clone were not compared.
- `make model` fails: its full pipeline run (window 2, 36 firings) stops at its 300 s limit at two threads. Under a limit of 1500 s the same model found no error in 19,457,765 states in 1123 s (on 6276c63's engine). The other runs and every mutant pass. The models do not check how long a queued release job waits, so the timer's release bound is checked by the bench alone.
- The rate. On one leg with egress ready and the timers out of the way (T_REORDER 0x7FFF, PRESCALE 0xFFFF), every release pattern of the workload run moves one packet per cycle, two bearers that release in turn among them, but two kinds of traffic that the interface names stay below it (measured in the workload run, func_19): a release of more than one packet behind 16 or more in-order packets of another bearer (A2 A1 B0 A0 B1 ... B16 repeated 0.952, A8 ... A1 B0 A0 B1 ... B20 0.968), and a bearer whose next stores fall on slots that its own walk has still to read (A15 A14 ... A1 A0 A16 repeated 0.567, and 0.588 and 0.632 with A16 to A19 or A16 to A23 behind A0).
- The slice's ECO routes its whole block again on the route stage's guides. Routing only the changed nets among the kept wires held over 20,000 violations on ula_slice_final_15's layout, with the guides restored too (ula_slice_final_15_eco, ula_slice_eco_trial_17), and why was not read. On the layout of 689031a the full reroute ended clean in 12 iterations (ula_slice_final_19), while on the earlier layout it was still at three faults after more than four hours (ula_slice_final_16_eco_2). Passing the routed block through to the threshold stage (eco_repair 0, commit 348e7b2) was tried and left setup at -20.1 ps (ula_slice_final_18), so the slice's ECO repairs again; the pass-through stays in `flow/common/eco_steps.tcl` and no level uses it now.
- The top on the new slice is laid out to GDS but not signed off, and its flat timing and own checks have not run on it. `make top-gds` on the routed views of ula_slice_final_19 and ula_encap_final_18 (ula_top_final_20, then ula_top_final_21 from its threshold stage; `runs/runs.csv`) routes with no router violation at every stage. On the first build of the new slice the tree builder put three levels of buffers below each clock gate, whose registers the placement spreads over up to 140 um of the strips, and the balance then padded every branch to the latest (insertion 805 ps and skew 202 ps at global route; `runs/ula_top_gate_copies.rst`). The tree stage now gives each clock gate a copy beside each 40 um group of its registers (commit bbd3c6d); with it the final figures at SS are insertion 606.0 ps (target 595 ps, not met), skew 93.2 ps and tap spread 18.9 ps. The ECO's setup repair diverged on its estimate with M2's resistance and is left to the threshold stage (182411b). A closing ECO stage after the threshold stage (`flow/ula_top/fix.tcl`, 5_4_fix) takes out serial rebuffers on paths short of setup and repairs hold on that estimate: setup is met (+1.4 ps at SS), but hold misses by 8.1 ps at FF and 1.6 ps at TT from leg2_desc[84] to its leg buffer's spare register, since that estimate, pessimistic for setup, reads hold too well (+10.0 ps there). A try that put a hold cell at each endpoint under 3 ps ended with a congested incremental global route (ula_top_final_22) and is not kept. No sign-off run has read this layout apart from drc (below). scan_en in shift meets setup and hold at every corner in the final stage's own check, which runs on every top build now.
- The scanner's deferral of a due bearer whose offer has waited over 64 cycles is never reached by the bench; in every traffic tried the offer waited at most 47 cycles. A parked bearer takes about 67 cycles of the 70 that the interface allows it.
- The teardown check takes an egress with nothing offered as an empty egress stage, which the interface does not state.
- The partitions' flow constraints keep scan_en as a 9-cycle setup and 8-cycle hold multicycle when no sign-off mode is set, with no proof or assertion for it; sign-off times scan_en as data in shift. The top's own shift-mode check of scan_en (`flow/ula_top/shift_timing.tcl`) ran in the final stage of ula_top_final_20 and _21 and passed.
- Surviving mutants (func_19): slice 100 (the scanner steals S1 after 48 cycles instead of 64, inside the interface's bounds) and 3 (bit 0 of the earliest parked deadline inverted while it is held, which moves the start of the scanner's sweep by one tick either way; the release of a parked bearer is bounded by the sweep, not by the tick); top 16 (bit 20 of a packet counter, which needs over a million packets of one bearer), 102 (u_slice1 never takes a command at once, so every command waits the three cycles of a mark request; the interface sets no bound on a command's acknowledge) and 106 (u_slice0's cache takes another entry as the oldest, which changes only which bearer is evicted, an order that the interface does not define); no test has been added for the three new ones, and their reasons come from reading the RTL, not from a run or a proof; six of the encapsulator's, 11, 19, 24, 26, 93 and 105. Of the encapsulator's, 11, 26 and 24 change its outputs only for inputs that the top never gives it (a teardown marker entering in the cycle of a table access, and a register request during its reset walk), and 19, 93 and 105 change no output at any port (extra counter-bank reads whose data is never used, and the local address reloaded with its own value). The reasons come from reading the RTL and comparing each mutant with the design on a scratch bench at the encapsulator's own ports under random and directed traffic, not from a proof. The top's case for mutant 7 relies on the cache evicting the bearer it targets, which the interface does not define, so a change of the replacement order could leave that case passing without reaching the held read.
- An expiry waits for the marked packets of its bearer that reached a leg before its tick, and a setup or teardown for those that transferred on a leg before its request. Up to eleven can be upstream of the slice (two in each leg buffer, one in the distributor register and two in the slice's input buffer), and one held in a leg buffer behind a packet for another slice that cannot take it delays the release until that slice moves. The interface states this; the bench does not measure the longest such delay. While a slice holds any packet upstream, an expiry takes S1 no sooner than its third cycle.
- The mark bits beside the leg buffers (`ula_leg_input`) and beside the slice's input buffer repeat the two-entry buffer's load rules and keep their own copy of its spare entry's valid bit and bearer, since `ula_skid` does not show them. A buffer with the mark inside it would serve both places; the RTL is frozen with the copies.
- The encapsulator's in_desc[90] reaches the QoS bank enables through logic with no register at its input, so that boundary is not register to register. Its setup at the encapsulator's edge is met by the input budget alone.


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
