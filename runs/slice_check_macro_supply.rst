Flow check: unconnected macro supplies
======================================

The CI target ``make ci-partition`` runs the slice from synthesis through global placement and then flow/common/check.tcl on build/ula_slice/3_1_global_place.odb. The check reads the SDC with the object queries counting empty answers, runs ``check_setup -verbose``, holds every macro to its row (fixed, inside the core, on the site grid, in its row's orientation, pins on M4 tracks, no overlap), and checks that every supply pin is on its net and that VDD and VSS pass ``check_power_grid`` with the cells legalized in that session.

Its first run on the real slice failed::

    [WARNING PSM-0039] Unconnected instance u_window.g_bank\[0\].u_bank.u_macro/VSS at location (25.856um, 21.888um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    FAIL check_power_grid VDD: PSM-0069
    FAIL check_power_grid VSS: PSM-0069

The macro grid had M5 straps of its own over each macro, at an offset from the macro's corner. They dropped onto the macro's M4 bars but met no strap of the core grid, which pdngen kept off the macros, so every SRAM floated. The macro grid now has only the M4 to M5 connection, and the core's M5 straps cross the macros, which block M1 to M4 alone. ``check_power_grid`` then reported every shape on VDD and VSS connected, and the check passed::

    flow checks passed: constraints, 9 macros, supplies

Shown to fail
-------------

A scratch copy of flow/ and constraints/ under build/flow/negative, with one bad input each, gave:

============================================ ==================================================================
Bad input                                    Check output
============================================ ==================================================================
set_input_delay on a port that does not exist FAIL constraint matches nothing: get_ports no_such_port
a fakeram moved 2 um onto its neighbour       FAIL macro ...g_bank\[1\]... is not fixed (PLACED), off the site
                                              grid, and overlaps ...g_bank\[0\]...
set_output_delay removed                      FAIL check_setup: There are 133 output ports missing
                                              set_output_delay
the macro grid above (real run)               FAIL check_power_grid VDD and VSS: PSM-0069
============================================ ==================================================================

Each ended the session with an error, so the make target fails.
