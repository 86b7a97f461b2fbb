Slice timing on the RTL of 4d44ab1
==================================

The slice of 8a8d323 routed clean but missed setup at SS by 121.6 ps at sign-off, at 104 of 10,716 endpoints, and left 14 pins over the 320 ps slew limit (ula_slice_signoff_19 on ula_slice_final_24). Read from sign-off's timing tables, the failing endpoints fell into four groups, worst first:

============================================== ===== ==============
Start and end                                  Ends  Worst (ps)
============================================== ===== ==============
in_valid to command_clear, expiry_clear        2     -121.6, -117.8
in_valid to u_input's spare clock-gate enable,
input_spare_mark                               2     -79.9, -71.5
u_scan.steal to the cache tag clock gates,
retag_q, valid, pointer                        51    -89.5
reset_n_q to the state memory's wdata and wen  46    -71.2
============================================== ===== ==============

In_valid
--------

in_valid comes at the end of its 600 ps input budget, and synthesis had put it at the front of the input buffer's next-state logic, six to eleven gates from the mark and clearance registers::

      600.0  866.7 v input external delay
      ...
       85.4 1039.1 ^ _22352_/Y (NAND2xp67_ASAP7_75t_SL)
      ...
       33.2 1229.0 v _22357_/Y (INVx2_ASAP7_75t_SL)
      ...
       30.3 1416.3 v _37430_/Y (OA211x2_ASAP7_75t_SL)
                   command_clear$_SDFF_PP0_/D        -121.6 slack

4d44ab1 works out the input buffer's next state, its marks and the two clearances for either value of in_valid, holds the pairs in keep wires and lets in_valid pick one at the registers; the skid buffer does the same where the slice sets its new LATE_VALID parameter. The state memory's walk write enable, a gate on the reset, became a register of the same value, which takes the reset's fan-out tree off the write-data pins. The bench passed at the slice and the top (func_slice_25, func_top_25) and the reset check passed on the RTL. After the tree the slice read +20 ps at SS where it had read -70 ps, and at global route +16 ps after repair where it had read -145 ps (ula_slice_final_25).

Reset fan-out
-------------

On extracted wires before the ECO the slice read -98.4 ps at SS. The worst path now ran from reset_n_q through ten buffers of its fan-out, which repair_design builds as a chain, each buffer driving 32 to 60 loads and the next buffer::

       80.3  368.9 v reset_n_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       75.2  444.1 v wire1827/Y (BUFx16f_ASAP7_75t_R)
      107.3  551.5 v load_slew1825/Y (BUFx24_ASAP7_75t_R)
      ...
      129.7 1155.2 ^ wire1636/Y (BUFx24_ASAP7_75t_R)
      207.3 1362.5 ^ _34963_/Y (AND3x1_ASAP7_75t_R)
                   u_scan.early_deadline[15]$_DFFE_PP_/D   -98.4 slack

The ECO's setup repair took it to +2.1 ps on its estimate (18 buffers, 63 cells resized, 4 cloned), the full reroute ended with no violation, and after the threshold swaps the final stage read +3.6 ps. Sign-off (ula_slice_signoff_20) passed every timing item: setup +3.6 ps at SS, hold +1.7 ps at FF. The chain itself is left as it is. A scratch run on the same placement that cut the slice's three nets of over 200 loads into trees by place (groups of 24, two levels) brought that endpoint's arrival from 1071.6 to 855.8 ps on the placement estimate; it is not in the flow.

Slew
----

Ten pins stayed over 320 ps at SS, the worst at 457.9 ps: each is one of two loads at the end of a 90 um wire from a repair buffer (wire3797, a BUFx2) or a port buffer, nets that the ECO's repair_design could not rebuffer from their routes (RSZ-0075). The slew ECO stage (a432f9c, bf0af4c) reads the ECO's database, extracts it, puts a chain of BUFx4f buffers about 40 um apart on each net with a pin over the limit, ending at those pins, and routes the block again through the ECO steps. On ula_slice_final_25's ECO database it placed 12 buffers on 6 nets (ula_slice_final_26).
