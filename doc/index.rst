Rajang-ULA documents
====================

Rajang-ULA is the uplink PDCP reorder and GTP-U tunnel aggregator of the central-unit user-plane SoC, built in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review

The design plan is the specification of the block, with its floorplan and clocking. The interface gives what is seen at the ports and registers and is the reference for the testbench and the reference model. The integration notes give the partitions' pins and the rules of the links between the levels. The design review keeps the faults found in the plan, their fixes and the runs that cover them.
