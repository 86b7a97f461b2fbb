# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed top level](doc/images/ula_top_routed.png)

The picture is the routed top of run ula_top_final_2 (after its ECO stage), with its M6 wires in orange and M7 in green over the four slices and the encapsulator; `doc/images/ula_top_placed.png` is an earlier placement. The router left no violation.

The encapsulator is **signed off**: `signoff run` in full, both modes, ends in SIGNOFF PASS (ula_encap_signoff_5). The slice is routed to GDS and has run the full `signoff run` in both modes, which fails only slack (0.09 ps of hold) and electrical (slew). The top is routed to GDS, but both of its full `signoff run`s were stopped by the machine running out of memory part way (below), so the top has no complete sign-off run yet. Flat timing across both levels has run on the final netlists and parasitics of every level.

## RTL freeze

The RTL is frozen at commit 94e0340 (the last RTL change, the round-robin arbiter's order table written as generate loops so that Icarus can run the four-state reset check). After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. No RTL has changed since.

The outline comes from the top floorplan of runs ula_top_final_1 and ula_top_final_2 (commit c18161b; the same as at the freeze's run ula_top_grt_1): die 403.9 x 283.8 um (114,620 um2, 1.42:1), core 401.8 x 281.6 um, slice 135.2 x 135.5 um, encapsulator 93.3 x 138.8 um. Each partition's core is sized so that it comes to 56% once placed, clocked and repaired: the slice at 52% before scan and repair (56.06% final), the encapsulator at 53% (56.01% final). The encapsulator grew in height only, so the die is unchanged.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Sign-off figures are from `signoff run`; the others are the flow's own reports or the project's checks at the stage named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`) | sign-off bench at every level, 94e0340 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | sign-off bench at every level, 94e0340 |
| Setup and hold, encapsulator | WNS at least 0 at SS, hold at SS and FF | +7.1 ps setup, +1.8 ps hold; SIGNOFF PASS | ula_encap_signoff_5, c18161b |
| Setup and hold, slice | as above | +1.9 ps setup; hold -0.09 ps at FF on one scan path; 20 pins over the 320 ps slew limit (worst 522 ps) | ula_slice_signoff_1, 4a5b3d0 |
| Setup and hold, top | as above | before the ECO stage: -22.4 ps setup (2 endpoints inside u_merge), -3.3 ps hold at FF (1 endpoint), 6 pins over the slew limit; after it, in the final stage's report: -10.7 ps setup, +1.7 ps hold at FF; sign-off on ula_top_final_2: -10.7 ps setup (1 endpoint), hold met, 38 pins over the slew limit at SS (worst 358 ps) | ula_top_signoff_1 and ula_top_signoff_2 (both stopped, below), ula_top_final_2 |
| Flat timing, both levels | as above, every partition boundary | setup -10.7 ps at SS (the top's own path above), hold -5.2 ps at FF at the encapsulator's inputs, every other boundary met | flat_timing_2: `make flat-timing` on ula_top_final_2, ula_slice_final_1, ula_encap_final_5 |
| Cells, slice | estimate 22,000 | 19,519 logic cells (sign-off's count) | ula_slice_signoff_1 |
| Cells, encapsulator | estimate 19,000 | 8,736 logic cells (sign-off's count) | ula_encap_signoff_5 |
| Cells, top's own logic | estimate 12,000 | 12,226 placed, 14,785 at global route | ula_top_grt_1 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.06%, encapsulator 56.01% (final databases) | `make checks-utilization`, ula_slice_final_1, ula_encap_final_5 |
| Channels between partitions | at most 10 um | 6 channels, the widest 9.984 um | `make checks-channels`, ula_top_final_2 |
| Outline | about 1.5:1 | 403.9 x 283.8 um (1.42:1) | ula_top_final_2 |
| SLVT share | under 25% per level and in all | top 5.11%, slice 6.26%, encapsulator 4.18%, all 5.93% | `make checks-slvt-share` on the final databases |
| Scan chains | at most 1,500 flops, inside each level | top 24 chains (longest 788), slice 4 (1,221), encapsulator 4 (469); every chain shifts through | `make checks-scan-shift` on the final netlists |
| Reset | no control output unknown after reset | no X or Z on any control output in 400 cycles, on the RTL and on each level's final netlist | `make checks-reset-x` |
| Partition clock trees | one insertion target, 250 ps at SS | slice 203.6 ps routed (240.4 ps at its tree's estimate, unpadded), encapsulator 246.0 ps routed with two pad buffers | ula_slice_final_1, ula_encap_final_5 |
| Insertion, both levels | at most 595 ps at SS | 575.4 ps at SS, 378.9 ps at FF | flat_timing_2 |
| Skew, both levels | at most 100 ps | 97.5 ps at SS, 78.8 ps at FF | flat_timing_2 |
| Tap spread | at most 20 ps at every corner | 11.6 ps at SS, 3.0 ps at FF (the taps aim 15 ps apart, see below); 7.3 ps at SS in the top's own report | flat_timing_2, ula_top_final_2 |
| Hold buffers | under 10% of standard-cell area | top 7.32%, slice 4.18%, encapsulator 5.23% | `make checks-hold-buffers` on the final databases |
| Static IR drop, per rail | 3% in all: 2.5% top, 0.5% each partition | top 9.47% VDD, 6.49% VSS (worst at the encapsulator, over its 2.5%); slice 0.458% VDD, 0.436% VSS; encapsulator 0.346% VDD, 0.349% VSS | ula_top_signoff_3 (not finished), ula_slice_signoff_1, ula_encap_signoff_5 |

## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The full-size RTL of all three levels, with all 46 macros, frozen at 94e0340. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap`, with throughput 1.000 and latency 13 cycles.
- Mutants: the top's run catches 29 of 30, the slice's 30 of 30 and the encapsulator's 26 of 30, each above its bar. Coverage is 99.8% of lines and 99.4% of branches at the top, 100% and 99.6% at the slice, and 99.4% and 98.9% at the encapsulator, and `make ci` runs it at every level.
- The encapsulator: rebuilt with its core at 53%, routed with no violation, repaired by the ECO stage (three hold buffers and a full reroute), and signed off in both modes with 27 checks passing (ula_encap_signoff_5, recorded in `runs/signoff.csv`; `runs/excerpts/ula_encap_signoff_5.txt`).
- Every level is routed to GDS with no router violation. The top's M5 straps now end 0.6 um short of the partitions' pin edges, which cleared the 7 violations of ula_top_route_1 (`runs/partition_route_eco.rst`).
- The clock across both levels meets insertion, skew and tap spread in flat timing on the final netlists (`runs/ula_top_clock_balance.rst`).
- The project's own checks pass on the final databases and netlists: utilization, channels, SLVT share, hold buffers, scan shift through every chain of every level, and the four-state reset on the RTL and every level's netlist. A second scan-shift run, on the top's ECO'd netlist, passed at the top and the encapsulator and failed at the slice on its 120 s simulation limit while the top's sign-off loaded the machine; the slice's netlist was the one that had passed in the first run.
- The Murphi models: two directed runs of the pipeline model at window 4 catch the four mutants that the full run's depth cut missed, and found a model case, a packet held in S3 in the cycle its bearer's release ends (`doc/model_checking.rst`).

What is open, each listed in `signoff/pending` or below:

- Slice: its ECO stage put in a hold buffer, 8 slew buffers, a resize and a Vt swap, but its full reroute stood at 9 violations in its 9th iteration after 105 minutes and was stopped (ula_slice_eco_1). The final stage was run by hand on the detailed route's database (ula_slice_final_1), so the slice's sign-off (ula_slice_signoff_1) fails the two items that the ECO had repaired: hold by 0.09 ps at FF on one scan path, and slew on 20 pins (worst 522 ps at SS). 25 checks pass, drc, lvs and ir among them. `make gds-ula_slice` runs the ECO stage again.
- Top: two full `signoff run`s at four jobs were each stopped when the machine ran out of its 47 GB (the kernel killed the command's main process at 18 and 21 GB while two of its synthesis steps held 14 GB each). On ula_top_final_1 (before the ECO stage) 17 checks had passed and grid, ir, clocks, slack and electrical failed; grid and ir failed because the H-tree's buffers and pads had their supply pins on no net (global_connect skips dont_touch cells), which the final stage now connects, and clocks failed on clock slew at TT (125 ps on 103 of 3,150 top registers, limit 60 ps), which is not repaired. On ula_top_final_2 (after it) 12 checks passed, grid among them, and slack (-10.7 ps setup, one endpoint inside u_merge) and electrical (38 slew pins at SS, worst 358 ps, more than before the ECO stage's reroute) failed; drc, lvs, routing, ir, clocks, gatesim, rtl, macros and mutants had not run. A third run at one job (ula_top_signoff_3, `runs/excerpts/ula_top_signoff_3.txt`) had, after 65 minutes, passed 16 checks and failed lvs (6 shorts between constant outputs of the partitions, which one tie cell inside each partition drives together), slack and electrical as above, and clocks (clock slew 133.5 ps at TT on 102 top registers). After 90 minutes it had also passed macros and bench and failed ir: the top alone drops 9.47% on VDD and 6.49% on VSS, worst at the encapsulator, against its 2.5% share. routing, coverage, gatesim, drc and mutants were still to run when this state was written. `make checks-ir-sum` has not run on the top's drop, since the unfinished run wrote no report. Summaries: `runs/excerpts/ula_top_signoff_1.txt`, `runs/excerpts/ula_top_signoff_2.txt`.
- Flat timing misses setup by 10.7 ps inside the top (the path above) and hold by 5.2 ps at FF at the encapsulator's inputs (tns -59.0 ps). The top's repair reads the partitions' views, in which that hold is met: hold at the partition edge reads worse flat than through the views.
- The partitions' trees were built to 250 ps at SS on the clock-tree stage's estimate; routed, the slice's came to 203.6 ps and the encapsulator's to 246.0 ps. The top's taps take up 15 ps of the difference (the encapsulator's tap aims 15 ps ahead of the slices'), which keeps skew within 100 ps, but the two trees are not at one target. Padding the slice's root to the encapsulator's routed insertion needs a new slice clock tree and route.
- The top's own register tree sets the insertion: its registers take 479 to 535 ps at SS, after some 400 pad buffers that hold every branch to the latest one, the north-west corner of the leg strip. Roots on the H-tree nearer the strips would shorten it; they have not been built.
- `make signoff` has not run end to end from a clean checkout. The sign-off runs above were started by hand on the databases that the make targets wrote, with the exceptions named in this list.
- `make model` passes at its default of four threads (every model, every mutant caught; run at 4bc531d), but the full pipeline run took 210 s of its 300 s limit on a loaded machine. At two threads the full pipeline run exceeds its 300 s limit (14.2 million states), since the bounded search's state count depends on the thread count.
- The pipeline model's case of a packet held in S3 as its bearer's release ends has not been checked against the slice's RTL, which is built differently; no bench test covers it yet.
- The one-packet-per-cycle rate holds for the traffic that the interface names. A slice falls to six packets in seven cycles when multi-packet releases of one bearer meet in-order packets of another in consecutive cycles.
- A teardown is ordered with the bearer's packets unless a leg buffer holds one of them behind a packet for another, stalled slice while 32 packets of this slice pass (`doc/integration.rst`).
- The encapsulator's in_desc[90] reaches the QoS bank enables through logic with no register at its input, so that boundary is not register to register. Its setup at the encapsulator's edge is met by the input budget alone.
- Four of the encapsulator's mutants cannot be reached from the top's ports (a spare table re-read, unused counter bank reads, an error response during the reset walk); catching them would need a bench at the encapsulator's own ports. The top's surviving mutant needs over a million packets of one bearer.
- The detailed-route stage's step that moves a cell clear of a macro edge before a reroute has not run on a case: the next routes of both partitions had no violation.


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
