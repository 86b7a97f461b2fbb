# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed top level](doc/images/ula_top_routed.png)

The picture is the routed top of run ula_top_final_3 (after its ECO stage), with its M6 wires in orange and M7 in green over the four slices and the encapsulator; `doc/images/ula_top_placed.png` is an earlier placement. The router left no violation.

Both partitions are **signed off**: `signoff run` in full, both modes, ends in SIGNOFF PASS for the encapsulator (ula_encap_signoff_8, on ula_encap_final_6) and for the slice (ula_slice_signoff_4, on ula_slice_final_3, whose threshold-swap stage closed its last hold and slew misses without a new route). TOP_STATUS_PLACEHOLDER

## RTL freeze

The RTL is frozen at commit 94e0340 (the last RTL change, the round-robin arbiter's order table written as generate loops so that Icarus can run the four-state reset check). After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. No RTL has changed since.

The outline comes from the top floorplan of runs ula_top_final_1 to ula_top_final_3 (first at commit c18161b; the same as at the freeze's run ula_top_grt_1): die 403.9 x 283.8 um (114,620 um2, 1.42:1), core 401.8 x 281.6 um, slice 135.2 x 135.5 um, encapsulator 93.3 x 138.8 um. Each partition's core is sized so that it comes to 56% once placed, clocked and repaired: the slice at 52% before scan and repair (56.06% final), the encapsulator at 53% (56.01% final). The encapsulator grew in height only, so the die is unchanged.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Sign-off figures are from `signoff run`; the others are the flow's own reports or the project's checks at the stage named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`) | sign-off bench at every level, 94e0340 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | sign-off bench at every level, 94e0340 |
| Setup and hold, encapsulator | WNS at least 0 at SS, hold at SS and FF | +4.7 ps setup, +0.46 ps hold; SIGNOFF PASS | ula_encap_signoff_8 on ula_encap_final_6, ee1c664 |
| Setup and hold, slice | as above | +5.26 ps setup, +1.87 ps hold, no pin over the 320 ps slew limit; SIGNOFF PASS | ula_slice_signoff_4 on ula_slice_final_3, ee1c664 |
| Setup and hold, top | as above | slack passes every item in both modes (setup +57.2 ps at SS and hold +0.4 ps at FF in the final stage's report); 1 pin over the 320 ps slew limit at SS (338.2 ps) | ula_top_signoff_5 on ula_top_final_3, 406d475 |
| Flat timing, both levels | as above, every partition boundary | met: setup +5.3 ps at SS, hold +0.1 ps at FF, every boundary met, the worst 0.1 ps of hold at u_slice0's outputs at FF and the encapsulator's inputs at +11.6 ps | flat_timing_4: `make flat-timing` on ula_top_final_3, ula_slice_final_2, ula_encap_final_6 |
| Cells, slice | estimate 22,000 | 21,106 cells in the synthesized netlist (sign-off's count) | ula_slice_signoff_4 |
| Cells, encapsulator | estimate 19,000 | 8,736 cells in the synthesized netlist (sign-off's count) | ula_encap_signoff_8 |
| Cells, top's own logic | estimate 12,000 | 15,500 at global route | ula_top_final_3 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.06%, encapsulator 56.07% (final databases) | `make checks-utilization`, ula_slice_final_2, ula_encap_final_6 |
| Channels between partitions | at most 10 um | 6 channels, the widest 9.984 um | `make checks-channels`, ula_top_final_3 |
| Outline | about 1.5:1 | 403.9 x 283.8 um (1.42:1) | ula_top_final_3 |
| SLVT share | under 25% per level and in all | top 5.63%, slice 6.26%, encapsulator 4.12%, all 5.99% | `make checks-slvt-share` on ula_top_final_3, ula_slice_final_2, ula_encap_final_6 |
| Scan chains | at most 1,500 flops, inside each level | top 24 chains (longest 788), slice 4 (1,221), encapsulator 4 (469); every chain shifts through | `make checks-scan-shift` on the final netlists of ula_top_final_3, ula_slice_final_2, ula_encap_final_6 |
| Reset | no control output unknown after reset | no X or Z on any control output in 400 cycles, on the RTL and on each level's final netlist | `make checks-reset-x` |
| Partition clock trees | one insertion target, 250 ps at SS | slice 203.5 ps routed (unpadded), encapsulator 245.7 ps routed with two pad buffers | ula_slice_final_2, ula_encap_final_6 |
| Insertion, both levels | at most 595 ps at SS | 577.1 ps at SS, 380.0 ps at FF | flat_timing_4 |
| Skew, both levels | at most 100 ps | 112.1 ps at SS (missed), 82.3 ps at FF; 94.6 ps at SS in the top's own report | flat_timing_4, ula_top_final_3 |
| Tap spread | at most 20 ps at every corner | 7.2 ps at SS, 6.3 ps at FF; 3.5, 7.2 and 10.5 ps at SS, TT and FF in the top's own report | flat_timing_4, ula_top_final_3 |
| Hold buffers | under 10% of standard-cell area | top 8.28%, slice 4.18%, encapsulator 5.20% | `make checks-hold-buffers` on the same databases |
| Static IR drop, per rail | 3% in all: 2.5% top, 0.5% each partition | top 9.47% VDD, 6.48% VSS (at the encapsulator, over its 2.5%); encapsulator 0.351% VDD, 0.349% VSS; slice 0.46% VDD, 0.44% VSS | ula_top_signoff_5, ula_encap_signoff_6, ula_slice_signoff_2 |

## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The full-size RTL of all three levels, with all 46 macros, frozen at 94e0340. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap`, with throughput 1.000 and latency 13 cycles.
- Mutants: the top's run catches 29 of 30, the slice's 30 of 30 and the encapsulator's 26 of 30, each above its bar. Coverage is 99.8% of lines and 99.4% of branches at the top, 100% and 99.6% at the slice, and 99.4% and 98.9% at the encapsulator, and `make ci` runs it at every level.
- The encapsulator: its ECO stage gave each of its 158 constant output ports that shared a net a tie cell of its own and rerouted the block with no violation (ula_encap_final_6). It is signed off in both modes with 28 checks passing (ula_encap_signoff_6, `runs/excerpts/ula_encap_signoff_6.txt`). A second run with `--record` (ula_encap_signoff_7, SIGNOFF PASS, 27 checks, since its record step writes instead of comparing) wrote its figures to `runs/signoff.csv`.
- Every level is routed to GDS with no router violation, the ECO stages included.
- The top (ula_top_final_3): setup is repaired to 55 ps at global route, since extraction read the merge strip up to 51 ps slower than the estimate, and its slack now passes in sign-off. The tree stage splits slow or spread register leaves into groups of 30 um, which brought clock-pin slew at TT from 120.1 to 43.5 ps on the global routes of a trial (`runs/ula_top_clock_leaves.rst`). The repairs give the partitions' clock pins 24 ps of hold uncertainty and their outputs an early derate of 0.90, for what the partitions' views leave out (`runs/ula_top_timing_study.rst`), and flat hold at the encapsulator's inputs went from -5.2 to +11.6 ps. Flat timing now meets setup and hold across both levels (flat_timing_4).
- The top's complete sign-off on ula_top_final_2: ula_top_signoff_4 ran every check at one job up to ir and was then stopped, with drc at 38 of 238 windows after 1 hour; ula_top_signoff_4b ran drc, gatesim and mutants at four jobs on the same database. The drc deck passed on its 238 windows; the item that compares the GDS's cells failed, since the encapsulator's GDS had been replaced by that of ula_encap_final_6 after the top's was streamed. The other misses were lvs, slack, electrical, clocks and ir. Results in `runs/excerpts/ula_top_signoff_4.txt`.
- The project's own checks on the final databases and netlists: utilization, channels, SLVT share, hold buffers, scan shift through every chain of every level, and the four-state reset on the RTL and every level's netlist (`make checks-all` on ula_top_final_3, ula_slice_final_2 and ula_encap_final_6). The scan shift's simulation limit is now 600 s: the slice's chains took 151 s on the loaded machine and ran past the former 120 s three times.
- The Murphi models: two directed runs of the pipeline model at window 4 catch the four mutants that the full run's depth cut missed, and found a model case, a packet held in S3 in the cycle its bearer's release ends (`doc/model_checking.rst`).

What is open, each listed in `signoff/pending` or below:

- Slice (ula_slice_final_2): its ECO stage gave the 3 constant output ports that shared a net their own tie cells, put in a hold buffer and 8 slew buffers, and rerouted the block with no violation in about two hours (ula_slice_eco_4). Its sign-off (ula_slice_signoff_2, `runs/excerpts/ula_slice_signoff_2.txt`) passes 26 checks, drc, lvs and ir among them, and fails hold by 0.023 ps at FF on one input path (rst_n to reset_n_q) and slew on 7 pins (worst 332.3 ps at SS, against 20 pins and 522 ps before): the reroute moved what the repair had left on its estimate, with 2 ps of hold margin and no slew margin.
- Top (ula_top_final_3, ula_top_signoff_5, which ran every check but rtl, bench, coverage, mutants and drc, at two jobs): electrical fails on one pin (338.2 ps at SS against 320 ps, the INVx4 that drives part_cfg_addr[11] over 264 um of M6 to the five partitions); ir fails (below). slack and clocks pass (clock-pin slew at TT was 133.5 ps on ula_top_final_2), and so does lvs once the top's GDS merges ula_slice_final_2 (ula_top_signoff_6, lvs alone); with ula_slice_final_1 it had 4 shorts, the slices' constant outputs. The slices' power in ula_top_signoff_5 was 0, since the slice's own sign-off did not match its new database then, so its IR figures at the slices do not count. drc passes on it (ula_top_signoff_7, on the GDS with both partitions' new GDS). Excerpts: `runs/excerpts/ula_top_signoff_5.txt`, `runs/excerpts/ula_top_signoff_6_7.txt`.
- The top's IR drop at the partitions (`runs/ula_top_ir_partitions.rst`): each partition's current enters its 0.12 um M5 supply straps (3.9 ohm/um) at their middles in sign-off's model, and no change to the top's grid alone brought the encapsulator under 50 mV. A study on copies of the abstracts with straps of 0.5 um (slice) and 1.0 um (encapsulator), stacks of up to 8 columns and wider M8 and M9 read 12.5 mV at worst (1.8%). That needs both partitions rebuilt with wider straps, the top's grid and the bump file changed, and it has not been built. `make checks-ir-sum` finds no sum without the top's report under `build/signoff`.
- Clock skew across both levels reads 112.1 ps at SS in flat timing (flat_timing_3 and flat_timing_4), from a top register of the leg strip at 465.1 ps to an SRAM clock pin of the encapsulator at 577.1 ps, while the top's own report, on the partitions' views, reads 94.6 ps. The leaf groups made some top registers earlier; this was found at the end of the run and is not analysed.
- The top was built against the slice's views of ula_slice_final_1 (the slice's ECO stage was still running), while ula_top_signoff_5 read the slice's views of ula_slice_final_2, which were written during that run.
- The partitions' trees were built to 250 ps at SS on the clock-tree stage's estimate; routed, the slice's came to 203.5 ps and the encapsulator's to 245.7 ps. The top's taps take up the difference, but the two trees are not at one target. Padding the slice's root needs a new slice clock tree and route.
- The partitions' ECO stage reroutes every net: with the changed nets' wires alone taken off, the router starts again from the routed block (541,721 violations on the slice, ula_slice_eco_3). The detailed-route stage's rounds after its first call would do the same; they have not run on a case. The slice's reroute took about two hours (ula_slice_eco_4). An earlier try, ula_slice_eco_2, was killed after two hours by a memory watchdog script outside the flow that matched the wrong process.
- The partitions' timing views carry no derates (write_timing_model leaves them out), and their clock-to-output arcs only the late delay. The top's repairs leave margins for this (above); a consumer of the views for hand-off would need the same.
- `make signoff` has not run end to end from a clean checkout. The sign-off runs above were started by hand on the databases that the make targets wrote; the top's stages ran with the partitions' views and GDS copied aside (SLICE_VIEWS, ENCAP_VIEWS and TOP_PARTITION_GDS pointed at them), so that a make of the top did not rebuild a partition under a running make.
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
