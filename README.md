# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed top level](doc/images/ula_top_routed.png)

The picture is the top after detailed routing (run ula_top_route_1, on the slices' clock-tree views), with its M6 wires in orange and M7 in green; `doc/images/ula_top_placed.png` is its placement. The router left 7 violations.

The design is **not signed off**: no level has a SIGNOFF PASS. The encapsulator has been routed to GDS and run through the full `signoff run` in both modes. The slice and the top have been taken to global and detailed routing on their current floorplans, but neither has a final database, GDS or full sign-off run yet, and flat timing across both levels has run only on development inputs.

## RTL freeze

The RTL is frozen at commit 94e0340 (the last RTL change, the round-robin arbiter's order table written as generate loops so that Icarus can run the four-state reset check). After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The outline at this freeze comes from the top floorplan of run ula_top_grt_1 (commit 47c1f1d+dirty): die 403.9 x 283.8 um (114,620 um2, 1.42:1), core 401.8 x 281.6 um, slice 135.2 x 135.5 um, encapsulator 93.3 x 131.8 um. The slice's core is sized at 52% before scan and repair so that it comes to 56% once placed, clocked and repaired (53.6% placed and 56.1% at global route, runs ula_slice_place_13 and ula_slice_grt_8). The encapsulator's core is still sized at 56% before scan and repair and came to 59.1% routed; at 56% routed its core would be about 650 um2 larger, which at its height is about 5 um of width and would widen the die to about 409 um.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Sign-off figures are from `signoff run`; the others are the flow's own reports at the stage named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`) | sign-off bench at every level, 94e0340 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | sign-off bench at every level, 94e0340 |
| Setup, encapsulator | WNS at least 0 at SS | -27.2 ps, 3 endpoints (in_desc[90] to a tunnel-table address, through a hold buffer) | ula_encap_signoff_4 |
| Hold, encapsulator | at least 0 at SS and FF | +10.1 ps SS, +2.7 ps FF | ula_encap_signoff_4 |
| Setup and hold, slice | WNS at least 0 at SS, hold at SS and FF | +21 ps setup and +5.0 ps hold at global route, no overflow (-49.6 ps and -10.3 ps before its repair) | ula_slice_grt_8 |
| Setup and hold, top | WNS at least 0 at SS, hold at SS and FF | +31 ps setup at global route on the slice's clock-tree views | ula_top_grt_1 |
| Cells, slice | estimate 22,000 | 20,831 placed, 24,020 at global route | ula_slice_place_13, ula_slice_grt_8 |
| Cells, encapsulator | estimate 19,000 | 8,067 logic cells (sign-off's count), 11,186 with taps, clock and hold buffers | ula_encap_signoff_4 |
| Cells, top's own logic | estimate 12,000 | 12,226 placed, 14,785 at global route | ula_top_grt_1 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.1% at global route (53.6% placed); encapsulator 59.1% routed | ula_slice_grt_8, ula_encap_final_4 |
| Channels between partitions | at most 10 um | at most 9.98 um (project check on an earlier top) | `make checks-channels` |
| Outline | about 1.5:1 | 403.9 x 283.8 um (1.42:1) | ula_top_grt_1 |
| SLVT share | under 25% per level and in all | slice 6.3% at global route, encapsulator 4.2% routed, top 4.6% at global route | ula_slice_cts_4, ula_encap_final_4, ula_top_grt_1 |
| Scan chains | at most 1,500 flops, inside each level | 4 per level; longest 1,221 (slice), 469 (encapsulator), 788 (top) | floorplan check, runs/checks_scan_shift.rst |
| Partition clock trees | one insertion target, 250 ps at SS | slice 240.4 ps unpadded, encapsulator 248.6 ps routed with two pad buffers | ula_slice_cts_4, ula_encap_final_4 |
| Insertion, both levels | at most 595 ps at SS | 584.9 ps at the top's global route (estimate) | ula_top_grt_1 |
| Skew, both levels | at most 100 ps | 105.7 ps SS, 92.7 ps TT, 92.1 ps FF at the top's global route (estimate) | ula_top_grt_1 |
| Tap spread | at most 20 ps at every corner | 22.9 ps SS, 13.7 ps TT, 8.5 ps FF at the top's global route (estimate) | ula_top_grt_1 |
| Hold buffers | under 10% of standard-cell area | slice 3.9% (clock tree of an earlier floorplan), encapsulator 6.1% routed, top 6.6% (global route on development views) | project check on those databases |
| Static IR drop, per rail | 3% in all: 2.5% top, 0.5% each partition | encapsulator 0.35% VDD, 0.35% VSS; slice and top not run | ula_encap_signoff_4 |

## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The full-size RTL of all three levels, with all 46 macros, frozen at 94e0340. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap`, with throughput 1.000 and latency 13 cycles.
- Mutants: the top's run catches 29 of 30, the slice's 30 of 30 and the encapsulator's 26 of 30, each above its bar. Coverage is 99.8% of lines and 99.4% of branches at the top, 100% and 99.6% at the slice, and 99.4% and 98.9% at the encapsulator, and `make ci` now runs it at every level.
- The four-state reset check passes on the RTL of the whole top: no control output is X or Z in 400 cycles after a 16-cycle reset (`checks/reset_x`, run by hand at 94e0340; the netlist runs wait for the final netlists).
- The encapsulator is routed to GDS with no router violation, and its full `signoff run` (both modes) fails only slack and electrical: 25 checks pass, among them drc, lvs, routing, grid, ir, gatesim, equiv, rtl, crossings, coverage and mutants (ula_encap_signoff_4, 17.7 minutes at four jobs, recorded in `runs/signoff.csv`).

What is open, each listed in `signoff/pending` or below:

- Encapsulator: setup misses by 27.2 ps on three endpoints and eleven pins are over the 320 ps slew limit. Both come from two hold buffers (HB1xp67) that the global-route stage placed at the driver, where they drove the long wire to the SRAM. The stage now places such a buffer at the pin, and that run reached +22 ps setup and +5 ps hold at global route, but its detailed route ended with a short between a write-data net and the edge of u_qos1, 1.3 um from its pin, which one reroute of the nets in the router's report did not clear (four violations after it; the second was stopped, ula_encap_route_5). Its sign-off figures are therefore from the earlier database.
- Slice: the floorplan was changed to one without gaps between the macros, after five floorplans whose global routes overflowed in 1,300 to 2,500 GCells over the macros (`runs/slice_route_floorplan.rst`). On it the global route converged with no overflow and its repair reached +21 ps setup and +5.0 ps hold (ula_slice_grt_8); the detailed route had not finished when this state was landed. The slice has no final database, GDS or sign-off run.
- Top: built on the slice's clock-tree views and the encapsulator's routed views of ula_encap_final_4. The H-tree and the top's register tree are built, its global route has no overflow, and its detailed route stopped after 25 iterations with 7 violations (ula_top_route_1); the final stage had not finished when this state was landed. Skew across both levels (105.7 ps) and tap spread at SS (22.9 ps) are over their limits in the global-route estimate. No final database, GDS or full sign-off run yet.
- Flat timing across both levels (`make flat-timing`) runs, but only on development inputs: the routed encapsulator with the slice and top from their clock-tree stages on estimated parasitics. Its figures are not sign-off figures and are not quoted here.
- `make signoff` and its own checks (utilization, channels, SLVT share, hold buffers, IR sum, flat timing with insertion, skew and tap spread, scan shift and four-state reset) are written and each was seen to fail on a bad input, but `make signoff` has not run end to end. The utilization check fails on the encapsulator (59.1%).
- The ECO stage on the routed database (`flow/common/eco.tcl`, between detailed route and final) has not yet been seen to finish a reroute: on a copy of the encapsulator, the router given only the changed nets' wires to redo started from 500,000 violations, so the stage now reroutes the whole block on its guides, which has not been run.
- `make model` exits non-zero. Four of the thirteen planted faults of the pipeline model need a deeper run than the five-minute cut allows (`doc/model_checking.rst`). The models themselves pass.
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
| `make model` | the Murphi models and their mutants (outside CI, about 12 minutes) |
| `make place-ula_slice place-ula_encap top-place` | the flow to placement at every level |
| `make gds-ula_slice gds-ula_encap top-gds` | every level to GDS (the top reads the partitions' routed views) |
| `make signoff` | every level rebuilt to GDS, `signoff run` in full at every level, then the project's own checks, judged against `signoff/pending` |
| `make flat-timing` | flat timing across both levels in sta at SS and FF, with clock insertion, skew, tap spread and boundary hold |
| `make checks-all` | the project's own checks on the final database of each level |

Make `build/` a link to a folder outside the checkout before building. Every stage redoes its work only when the content of its inputs changes.
