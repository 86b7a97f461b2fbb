Four-state reset check
======================

``make checks-reset-x`` simulates each level in Icarus 13 from an all-X start. ``rst_n`` is held at 0 for the 16 rising edges that the interface specification's Reset section asks for, then released, with the clock running and every other input at its idle value (valid and request low, data zero, egress and output ready high, ``scan_en`` low). From the release on, every control output is read in the middle of each cycle for 400 cycles, which covers the reset walk. The netlists are written from each level's placed database and simulated with the kit's cell models and the project's SRAM models.

Results
-------

============================== ================================================ ==========================================
Level                          Input                                            Result
============================== ================================================ ==========================================
ula_top, whole RTL             28 files under rtl/                              FAIL, Icarus cannot read the RTL
ula_slice                      netlist of build/ula_slice/3_place.odb           PASS, walk ended 129 cycles after reset
ula_encap                      netlist of build/ula_encap/3_place.odb           PASS, walk ended 257 cycles after reset
ula_top with both partitions   netlists of the three 3_place databases          PASS, legs ready 261 cycles after reset
============================== ================================================ ==========================================

The synthesized netlists (``build/NAME/1_synth.v``) of the three levels, the top's again with its partitions, passed with the same figures. The make target reads the placed ones while they exist.

The whole-RTL run stays in and fails until Icarus can read the RTL. Icarus 13 stops on these constructs:

* ``rtl/slice/ula_slice_regs.sv`` line 182: ``inside`` is not supported.
* ``rtl/slice/ula_slice_regs.sv`` line 128: an enum assignment from a conditional needs an explicit cast.
* ``rtl/slice/ula_slice_cache.sv`` line 106: the elaborator aborts on an assertion.
* ``rtl/top/ula_round_robin.sv`` line 24: a variable index into the two-dimensional packed ``ahead`` inside ``always_comb``.

The last one also stops a run of ``rtl/top`` with the encapsulator's RTL and the slice's netlist, so until these are changed only the netlists are checked.

Shown to fail
-------------

A copy of ``rtl/encap/ula_encap.sv`` under build/checks/ with the line ``walk_done <= 1'b0;`` removed from its reset branch was simulated with the rest of the encapsulator's RTL::

    reset_x: FAIL out_init_done is x at 17.792 ns, cycle 0 after reset

A missing source gives ``reset_x: FAIL missing input PATH``, and a PATH without Icarus gives ``reset_x: FAIL iverilog is not installed``. The older Icarus 12 in /usr/bin leaves the kit's delayed timing-check signals undriven, and the check then fails instead of simulating flops that never clock.
