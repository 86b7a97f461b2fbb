# Rajang-ULA

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of a central-unit user-plane SoC. It takes packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order in one of four reorder slices, adds the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel in the encapsulator, and sends one packet per cycle on its egress port. It is written in SystemVerilog and implemented in ASAP7 at 900 MHz as a top level (`ula_top`) with two hardened partitions, the reorder slice (`ula_slice`, placed four times) and the encapsulator (`ula_encap`), holding 46 SRAM macros in all.

![Routed slice](doc/images/ula_slice_routed.png)

The picture is the routed slice of an earlier RTL (ula_slice_final_19, `make image-routed-ula_slice`), with M4 in green and M5 in orange. `doc/images/ula_top_routed.png` is the routed top of the old RTL (ula_top_final_14).

## Status

The design is **not signed off**. The RTL is frozen at 8a8d323, whose logic is that of 6b41659 (8a8d323 writes one loop of the slice as a generate loop, which Icarus Verilog 13 compiles).

| Level | Layout on the frozen RTL | Sign-off | Verdict |
|---|---|---|---|
| `ula_encap` | ula_encap_final_21, routed with no violation | ula_encap_signoff_21 | SIGNOFF PASS, 27 checks |
| `ula_slice` | ula_slice_final_24, routed with no violation | ula_slice_signoff_19 | SIGNOFF OPEN, 25 checks pass, slack and electrical fail (both in `signoff/pending`) |
| `ula_top` | none | none | open |

The slice misses setup at SS by 121.6 ps, on the input paths from in_valid to command_clear and expiry_clear and on the enables of the cache entries' tag clock gates from u_scan.steal, and has 14 pins over the 320 ps slew limit. Every other sign-off check of the slice passes, drc, lvs, equivalence, IR drop and gate-level simulation among them.

The top has no finished layout on the frozen RTL. `make top-gds` on the routed views of ula_slice_final_24 and ula_encap_final_21 first stopped in placement, where the legalizer found no site for one repair buffer (DPL-0036, ula_top_final_23). The placement stage now retries with a wider reach, and with it the top placed all 13,339 cells at -12 ps of setup and +14 ps of hold on the placement estimate (ula_top_final_24). After the tree, insertion across both levels was 573.8 ps and skew 82.2 ps at SS with setup met. At global route (no overflow) setup read -72.5 ps at SS, hold +10.6 ps at SS and +2.8 ps at FF, and insertion 661.1 ps and skew 120.6 ps at SS, both over their limits, on the estimated clock wires. The run was stopped in detailed routing at the end of the working session. A trial top on the partitions' clock-tree views (ula_top_trial_1, figures not meaningful for sign-off) ran the back end through the ECO, the closing ECO and the hold stage 5_5_hold, which ran there for the first time and ended without error. Its ECO held back one net that the resizer could not rebuild from its guides (RSZ-0074). The last top layout, on the RTL of 689031a (ula_top_final_21), meets setup and misses hold by 8.1 ps at FF and insertion by 11 ps. `runs/signoff.csv` holds the sign-off figures of the partitions on the frozen RTL and the top's of the old RTL (ula_top_signoff_24).

`make signoff` has not run end to end. Its steps were run one by one: `make gds-ula_slice views-routed-ula_slice`, `make gds-ula_encap views-routed-ula_encap`, `signoff run` at each partition with `--record`, `make top-gds` (stopped as above) and the partitions' own checks. On one machine the partitions take about 4 hours to GDS side by side, and their sign-off runs 30 to 40 minutes each.

## Targets and results

Figures come from the runs in `runs/runs.csv`, at the commit named there. Sign-off figures are from `signoff run`; the others are the flow's own reports or the project's checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | constrained at 1.111 ns in `func`, 10 ns in `shift` | constraints/ |
| Throughput | 1.0 packet per cycle | 1.000 (`bench_throughput_ppc`); two kinds of traffic stay below it (open items) | func_20, ula_slice_signoff_19, ula_encap_signoff_21 |
| Latency, in-order packet | at most 17 cycles | 13 (`bench_latency_cycles`) | func_20 |
| Setup and hold, encapsulator | WNS at least 0 at SS, hold at SS and FF | +4.8 ps setup, +0.98 ps hold, both modes | ula_encap_signoff_21 on ula_encap_final_21 |
| Setup and hold, slice | as above | setup -121.6 ps at SS (104 of 10,716 endpoints, 4.573 ns in all; not met), hold met | ula_slice_signoff_19 on ula_slice_final_24 |
| Slew | at most 320 ps | encapsulator met; slice 14 pins over at SS, worst 376.9 ps (not met) | ula_encap_signoff_21, ula_slice_signoff_19 |
| Setup and hold, top | as above | frozen RTL at global route only: setup -72.5 ps at SS, hold +2.8 ps at FF (ula_top_final_24); on the RTL of 689031a setup +1.4 ps at SS, hold -8.1 ps at FF (flow's final stage) | ula_top_final_21 |
| Cells, slice | estimate 22,000 | 22,635 (sign-off's synth_cells), 26,696 at global route | ula_slice_signoff_19, ula_slice_final_24 |
| Cells, encapsulator | estimate 19,000 | 8,736 (sign-off's synth_cells) | ula_encap_signoff_21 |
| SRAM macros | 46 | 46 (9 per slice, 10 in the encapsulator) | RTL |
| Partition utilization | 56% | slice 56.59%, encapsulator 56.20% | checks_24 (`make checks-utilization`) |
| Partition clock trees | 250 ps at SS | slice 250.2 ps, encapsulator 249.0 ps (flow's final stage, routed) | ula_slice_final_24, ula_encap_final_21 |
| Insertion, both levels | at most 595 ps at SS | frozen RTL: 573.8 ps after the tree, 661.1 ps at global route (not met); 606.0 ps routed on the RTL of 689031a (pending row) | ula_top_final_24; ula_top_final_21 |
| Static IR drop, partitions | 0.5% each | both within it (ir check PASS) | ula_slice_signoff_19, ula_encap_signoff_21 |

## Open items

Each is listed in `signoff/pending` or below.

- The slice's setup and slew (pending rows `ula_slice:slack` and `ula_slice:electrical`). On extracted wires before the ECO the slice read -141.9 ps at SS with 59 slew violations; the ECO's repairs reached -91.8 ps on their estimate, and the final stage read -123.5 ps. The worst paths run from in_valid, with the 600 ps input budget, through the command and expiry logic, and from u_scan.steal, whose output wire drives 36.8 fF at 390 ps of slew at global route, to the clock-gating checks of the 64 cache entries' tag clock gates. The RTL is frozen, so closing this is left to the flow (placement of u_scan.steal's loads, the gates' clock arrival, the input buffers) and has not been tried.
- The top on the frozen RTL (pending row `ula_top:slack`). The hold stage 5_5_hold has run only on the trial top, and no sign-off, flat timing or own check has read a top on the frozen RTL.
- The insertion across both levels (606.0 ps at SS on ula_top_final_21, 595 ps allowed; pending row `clock_insertion`). On the frozen RTL's views the top's tree came to 573.8 ps after the tree stage and 661.1 ps, with 120.6 ps of skew, at global route (ula_top_final_24), which has not been read further.
- The top's drc (pending row starting 'tool:'). Sign-off reads the kit's SRAMs, nested in the partitions, as empty cells at the top, so the M4 pads of the partitions' supply vias on the SRAMs' supply bars give M4.W.3 markers (8,131 on ula_top_final_20's GDS with signoff 1.6d). `make checks-sram-m4` draws the SRAMs as their LEF metal and checks M4.W.3 in their place; it has not run on a top GDS.
- The project's own checks at the top (utilization, channels, SLVT share, hold buffers, IR sum, flat timing with clock skew and tap spread, scan shift, reset, M4 width) fail while the top has no final database or GDS. At the partitions (checks_24), utilization, scan shift through every chain and the four-state reset pass, and the reset passes on the whole RTL; SLVT share and hold buffers judge all three levels together and fail for the missing top.
- The rate. On one leg with egress ready and the timers out of the way, every release pattern of the workload run moves one packet per cycle, but two kinds of traffic that the interface names stay below it: a release of more than one packet behind 16 or more in-order packets of another bearer (0.952 and 0.968), and a bearer whose next stores fall on slots that its own walk has still to read (0.567 to 0.632).
- `make model` fails: its full pipeline run stops at its 300 s limit at two threads (it found no error in 19,457,765 states in 1123 s under a limit of 1500 s). The models do not check how long a queued release job waits.
- Surviving mutants (func_20): slice 100 and 3, top 16, 102 and 106, encapsulator 11, 19, 24, 26, 93 and 105. Their reasons come from reading the RTL and, for the encapsulator's, from a scratch bench, not from a proof. No test has been added for the top's 102 and 106.
- The scanner's deferral of a due bearer whose offer has waited over 64 cycles is never reached by the bench (at most 47 cycles seen).
- The partitions' flow constraints keep scan_en as a 9-cycle setup and 8-cycle hold multicycle when no sign-off mode is set, with no proof or assertion; sign-off times scan_en as data in shift.
- The partitions' timing views carry no derates, and their clock-to-output arcs only the late delay. The top's repairs leave margins for this.
- The encapsulator's in_desc[90] reaches the QoS bank enables through logic with no register at its input, so that boundary is not register to register.
- The mark bits beside the leg buffers and the slice's input buffer repeat the two-entry buffer's load rules and keep their own copy of its spare entry's valid bit and bearer.
- The slice's and the encapsulator's ECO route the whole block again, about 80 minutes each in this build.
- The partitions of this build were made with the scripts of bc238ac, their last stages with the next commit's comment changes already in place. That commit changes comments in `flow/`, `mk/` and `checks/` only, but the stage stamps hash whole files, so `make` runs the partitions' stages again on the committed scripts.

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

The build needs the tools installed on the chip-design machine: `signoff` (the project's sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest (Debian's `python3-pytest`), tclsh (Debian's `tcl`), and rumur (Debian's package) for `make model`. `.ci/run` installs the Debian packages it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the route stage's fault rule (`flow/common/route_faults_test.tcl`), lock, design, bench, coverage and mutants at every level, the slice through placement with the flow's checks and the floorplan check, and `signoff run --early` at every level |
| `make model` | the Murphi models and their mutants, with the directed runs (outside CI; see `doc/model_checking.rst` for times) |
| `make place-ula_slice place-ula_encap top-place` | the flow to placement at every level |
| `make gds-ula_slice gds-ula_encap top-gds` | every level to GDS (the top reads the partitions' routed views) |
| `make signoff` | every level rebuilt to GDS, `signoff run` in full at every level, then the project's own checks, judged against `signoff/pending` |
| `make flat-timing` | flat timing across both levels in sta at SS and FF, with clock insertion, skew, tap spread and boundary hold |
| `make checks-all` | the project's own checks on the final database of each level |

Make `build/` a link to a folder outside the checkout before building. Every stage redoes its work only when the content of its inputs changes.
