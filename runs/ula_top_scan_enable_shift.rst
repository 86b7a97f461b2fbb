scan_en in shift at the top
===========================

Sign-off held ``scan_en`` at 1 in the top's shift mode and at 0 in func, and every timing stage of the top's flow held it at 0. So the net from the ``scan_en`` pin to every scan flop's SE, every clock gate's test enable and the five partitions' ``scan_en`` pins was timed in no session. ``scan_en`` falls before each capture edge, so it is data in shift.

The top's SDC now holds ``scan_en`` low in func alone. In shift it is timed as data against the 4.5 ns that the SDC already gives the scan ports. Without a mode it stays free, so that ``repair_design`` buffers its net, and each stage holds it low for timing repair as before. No stage repairs its paths, so the final stage times them in shift in a session of its own (``flow/ula_top/shift_timing.tcl``) and fails on a setup or hold miss at any corner, on a pin that it reaches untimed, or when it reaches fewer partitions than the top holds. No multicycle or false path was added.

The partitions' views
---------------------

The views are written without a mode, where the partitions' SDCs give ``scan_en`` nine cycles for setup and keep hold at the launch edge. We wrote the view of a small stub partition (three buffers from ``scan_en`` to four SDFHx1 and one ICGx1) with ``constraints/ula_slice.sdc`` as it stands and with its multicycle lines taken out. The two Liberty files were identical, with these arcs at ``scan_en`` at SS:

=========== ============== ==============
Arc         rise           fall
=========== ============== ==============
setup       134.0 ps       157.5 ps
hold        -36.3 ps       -46.1 ps
=========== ============== ==============

So ``write_timing_model`` leaves the multicycle out, and the arcs are the partition's own setup and hold times at the pin. The top's shift mode then checks them against its 10 ns edge, a true check. The arcs are scalars taken with an ideal edge at the pin, as for every other input of the views, so a slow edge from the top's buffer tree is not reflected in them.

Stub runs
---------

No top netlist or database was on this machine, so the SDC and the new script were run in ``sta`` on a stub top: the top's port names, 24 scan flops and a clock gate on ``scan_en``, and four slices and an encapsulator from the stub views at SS, TT and FF, with the netlist read in place of the database and no SPEF.

=========================== =========================== ===============================================
Session                     Pins reached by scan_en     Result
=========================== =========================== ===============================================
no mode (the flow)          30                          timed as func data, 100 ps outside
func                        0                           held low
shift                       30                          setup +5,253.0 ps, hold +14.3 ps (FF)
shift, SDC before change    0                           script fails: no path from scan_en, 0 of 5
                                                        partitions
shift, clock gate 4 buffers 30                          script fails: hold -81.3 ps at SS, -42.1 ps
late                                                    at FF
shift, one flop unclocked   30                          script fails: 1 pin untimed (in_1/SE)
=========================== =========================== ===============================================

The final stage's call of the script (``exec``, and the database renamed ``6_final_scan_en.odb`` on a failure) was tried in ``tclsh`` with a command that passes and one that fails. The script has not run in ``openroad`` on a real database, and sign-off's shift mode has not run on the changed SDC.
