# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Placed top level](doc/images/ula_top_placed.png)

The design is **not signed off**: no level has a SIGNOFF PASS. Every level is synthesized and placed on its floorplan at 1.111 ns. Clock trees, routing, GDS and the full `signoff run` are the next work.

## Targets and results

Figures come from the runs listed in `runs/runs.csv`, at the commit named there (a `+dirty` commit had uncommitted flow settings that the next commit took in). Placed timing is at SS in `func` with ideal clocks, 5% OCV (10% on the SRAMs), 33 ps setup uncertainty and `estimate_parasitics -placement`. Only the encapsulator has been routed, and no figure here is a sign-off figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`FIGURE throughput_ppc`) | bench `+test=workload`, ea7c126 |
| Latency, in-order packet | at most 17 cycles | 13 (`FIGURE latency_cycles`) | bench `+test=latency`, ea7c126 |
| Placed WNS, slice | within 5% (-0.056 ns) | +0.022 ns, TNS 0 | ula_slice_place_12, RTL of e3a032d |
| Placed WNS, encapsulator | within 5% | +0.028 ns | ula_encap_place_4, 8099afa+dirty |
| Placed WNS, top | within 5% | +0.148 ns, on the partition views of before the slice's select rework | ula_top_views_4, 91be82c+ |
| Cells, slice | estimate 22,000 | 21,115 synthesized, 20,937 placed (32 cache entries) | ula_slice_place_12 |
| Cells, encapsulator | estimate 19,000 | 8,736 synthesized, 9,639 placed | ula_encap_place_4 |
| Cells, top's own logic | estimate 12,000 | 10,435 synthesized, 11,685 placed | ula_top_views_4 |
| Cells, whole block | about 119,000 | about 105,000 placed (four slices) | the three rows above |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | 57.9% slice, 57.5% encapsulator (cells, taps and macros over the core; the cores are sized at 56% before scan and repair) | ula_slice_place_12, ula_encap_place_4 |
| Channels between partitions | at most 10 um | 9.96 to 10.00 um | ula_top_views_4 |
| Outline | about 1.5:1 | 402.9 x 258.9 um (1.56:1) | ula_top_views_4 |
| SLVT share | at most 25% of cells | 0.9% slice, 0.3% encapsulator, 0% top | placed runs above |
| Scan chains | at most 1,500 flops, inside each level | 4 per level; longest 1,221 (slice), 469 (encapsulator), 788 (top) | floorplan check on ula_slice_place_12, runs/checks_scan_shift.rst |
| Setup and hold uncertainty | 33 ps and 8 ps | in the SDC of every level | constraints/ |
| Port budgets | legs 500 ps, egress 610 ps, register port 555 ps | in the SDC; worst placed interface slack 234 ps (egress out) | ula_top_views_3 |
| Skew 100 ps, insertion 595 ps, tap spread 20 ps | | partition trees only: 272 ps (slice), 267 ps (encapsulator) at SS; no top tree yet | runs/partition_clock_tree.rst |
| Hold buffers under 10% of cell area | | 3.4% slice, 5.1% encapsulator after the partition trees; top not yet | runs/partition_clock_tree.rst |
| Static IR drop within 3% per rail | 2.5% top, 0.5% each partition | not measured by sign-off yet; estimates in runs/ula_top_views_place.rst | |


## Status

What is closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the integration notes and the review table (`doc/design_review.rst`, findings DR-1 to DR-18, each with its covering run).
- The Python reference model, with 64 pytest cases (`make ci-model`).
- The Murphi models of the reorder rules and of the slice pipeline pass (`make model`, `doc/model_checking.rst`).
- The full-size RTL of all three levels, with all 46 macros. The testbench's twelve runs pass at `ula_top`, `ula_slice` and `ula_encap` (`signoff run --only design,bench`), with throughput 1.000 and latency 13 cycles.
- Every level is placed on its floorplan within 5% of the period at SS, and `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level.
- The project's floorplan and scan check passes on every placed level, and the four-state reset, scan shift and SLVT checks pass on the placed netlists.

What is open, each listed in `signoff/pending` or below:

- Mutants: the encapsulator's run catches 25 of 30 (bar 26). The survivors are in its input buffer's spare-entry lookup, the register port's error response and the counter read port. With the final bench the top's run catches 29 of 30 and the slice's 30 of 30, and coverage is 99.8% of lines and 99.2% of branches at the top (runs outside CI; coverage joins CI at RTL freeze).
- `make model` exits non-zero. Four of the thirteen planted faults of the pipeline model need a deeper run than the five-minute cut allows (`doc/model_checking.rst`).
- The back end has only begun. Both partitions have clock trees (insertion 272 ps in the slice and 267 ps in the encapsulator at SS, `runs/partition_clock_tree.rst`). The encapsulator has been routed to GDS once, and its first full `signoff run` fails gatesim, equiv, rtl, structure, crossings, grid, power, ir, parasitics, slack, electrical and record while drc, lvs, routing and placement pass (run ula_encap_signoff_1 in `runs/runs.csv`). The slice reads -0.218 ns at global route. The top has no clock tree or routing, and flat timing has not run. Skew across both levels, tap spread and IR drop are therefore not measured, and the IR-sum check fails for want of sign-off reports.
- The slice read 0.37 ns short at a scratch global route of an earlier netlist, on the window read data that run down the macro pin channels (`runs/slice_place_channels.rst`).
- The one-packet-per-cycle rate holds for the traffic that the interface names. A slice falls to six packets in seven cycles when multi-packet releases of one bearer meet in-order packets of another in consecutive cycles.
- A teardown is ordered with the bearer's packets unless a leg buffer holds one of them behind a packet for another, stalled slice while 32 packets of this slice pass (`doc/integration.rst`).
- The four-state reset check reads the synthesized and placed netlists. Its run on the RTL of the whole top fails because Icarus 13 cannot compile the top's round-robin arbiter (a variable index into a two-dimensional packed array).
- Coverage is not yet part of CI (it comes at RTL freeze), and gate-level simulation has not been run.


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
| `make ci` | the test command: model tests, lock, design, bench and mutants at every level, the slice through placement with the flow's checks and the floorplan check, and `signoff run --early` at every level |
| `make model` | the Murphi models and their mutants (outside CI, about 12 minutes) |
| `make place-ula_slice place-ula_encap top-place` | the flow to placement at every level |
| `make checks-all` | the project's own checks on the newest database of each level |

Make `build/` a link to a folder outside the checkout before building. Every stage redoes its work only when the content of its inputs changes.
