Rajang-ULA design review
========================

The plan was reviewed against the requirements by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below gives a fault that was shown with its failing case, the fix now in the Rajang-ULA design plan, and the test or run that covers it. DR-14 to DR-18 came from a second review of the slice pipeline after the first fixes.

Bench runs are named by their ``+test=`` value. The Murphi models run under ``make model``. Tests of the reference model run with ``python3 -m pytest -q model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A bearer receives 1, 3, 0, 5, 2, 7, 4 and so on, each even number two places late. The window never empties, so a timer started once fires after T and skips an even number that is still on its way.
     - high
     - The state word keeps the reorder point. The timer stops when next-to-deliver reaches it and restarts with a new point if packets remain.
     - Murphi reorder model, ``+test=reorder`` with zero stale drops, model test of DR-1
   * - DR-2
     - Bearer A sends swapped pairs and bearer B in-order packets into one slice. B stalls behind A's release, and the slice moves four packets in five cycles.
     - high
     - S3 delivers an in-order packet in the cycle in which the release engine steps for another bearer. The engine steps when S3 leaves room in the three-entry output queue, so its packets fill the cycles that stores leave free.
     - ``+test=workload`` printing throughput_ppc of 1.0, Murphi pipeline model
   * - DR-3
     - A ready registered again at the sender falls one cycle late, and a second packet transfers into a full skid buffer and is lost.
     - high
     - The receiver's ready flop drives the sender's logic directly, with a two-entry skid buffer at the receiver.
     - ``+test=backpressure``
   * - DR-4
     - Saturated traffic of one slice reads counter bank 0 in every cycle, so a register read of that bank never finds a free cycle and the register port hangs.
     - high
     - After 16 cycles of waiting the read stalls E1 for one cycle. It takes the forwarded updates.
     - ``+test=counters`` with a bounded acknowledge time
   * - DR-5
     - With all 128 bearers of a slice in rotation no read cycle is free, and a scanner that stalls S1 every 64 cycles cuts the slice to 0.985 packets per cycle.
     - medium
     - A register holds the earliest parked deadline, and the scanner runs only once it has passed.
     - ``+test=workload`` with parked bearers, printing throughput_ppc of 1.0
   * - DR-6
     - Next is 100 with 102 and 105 stored, and 120 arrives. The forced move leaves 105 at next-to-deliver with no rule to release it, and its set bit later stands for 121.
     - high
     - After a forced move next-to-deliver becomes SN-15 and the run from there is released. A slot's bit is cleared whenever next-to-deliver passes it.
     - Murphi reorder model, ``+test=window``, model test of DR-6
   * - DR-7
     - A packet waits in E2 on the macro outputs during an egress stall, and a register write to another tunnel row reloads those outputs, so the packet misses.
     - high
     - Every SRAM read is captured in a flop in the cycle its data is valid. The project's own macro models make a held output unknown.
     - ``+test=tables``, also on the netlist
   * - DR-8
     - A bearer is torn down while its released packets wait in front of the encapsulator. Software writes the new tunnel and the old packets leave in it.
     - high
     - Teardown sends a marker behind the bearer's last packet, and the access is acknowledged when the marker leaves E4.
     - ``+test=teardown`` under egress back-pressure
   * - DR-9
     - Length 0 wraps to 65,535 when the SDAP byte is stripped, and any length above 65,492 wraps the IPv4 total length.
     - medium
     - Such packets are dropped and counted in DROP_LENGTH.
     - ``+test=lengths`` at 0, 1, 2, 65,492 and 65,493, model test of DR-9
   * - DR-10
     - The facing SRAM rows of two slices draw about 3 W/mm2, so the top needs about 2.5% of IR drop against a 2% share.
     - medium
     - The top holds 2.5% and each partition 0.5%. Bumps are modelled as several points, and the straps over the SRAM rows are sized for 3 W/mm2.
     - signoff ir at every level, and the script that adds the levels' drops
   * - DR-11
     - A 370 um wide die leaves the encapsulator and three strips 96 um, while the encapsulator's macro rows alone need about 88 um.
     - medium
     - The outline is about 390 x 250 um, and the encapsulator keeps its macros in rows at its north and south ends.
     - the floorplan check script on the first placed floorplan
   * - DR-12
     - With the 16-way cache multiplexer inside it, the S3 loop comes to about 1,090 ps in LVT at SS, against about 1,078 ps available.
     - medium
     - The loop is S3's working state register. The entry is read in S2 with a forward from S3.
     - placed timing of ``ula_slice`` at SS, the SLVT share script
   * - DR-13
     - Read early against late, one 240 ps tap differs by 24 ps, so the 20 ps tap spread fails however well the tree is balanced.
     - medium
     - Tap spread is measured at each corner with one derate.
     - the H-tree script's tap report at every corner, flat timing
   * - DR-14
     - A release that skips a gap reads one bank twice in a row while a store waits in the deferred write, and a further conflicting store overwrites it and loses a descriptor.
     - high
     - The deferred write has two entries. A packet holds S1 to S3 while neither entry is free, and the release goes on.
     - ``+test=conflicts``, Murphi pipeline model, model test of the store during a release
   * - DR-15
     - A forced advance that stores first overwrites the packet still waiting in the slot of SN-16 (slot 1 for SN 17). One that stores without a last release leaves the new packet at next-to-deliver for good.
     - high
     - One walk releases the packets below SN-15 and then the run from SN-15, which includes the new packet when the slots before it are full. The new packet's deferred entry waits until the walk has read its slot.
     - Murphi reorder and pipeline models, ``+test=window``, model tests of both cases
   * - DR-16
     - Bearer B's gap closes while bearer A is releasing, and B's release request is lost, so B's stored packets are never released.
     - high
     - The release engine has a queued job beside the walking one, and a job that arrives while the walk runs waits there. An operation that would start a release while both are in use, and the walk is not taking its last step, is held in S3 with S1 and S2 behind it.
     - ``+test=conflicts``, Murphi pipeline model, model test of the gap closing
   * - DR-17
     - Packets that arrive after a teardown are stored or delivered as before and leave in the tunnel of the bearer's next session.
     - high
     - The state word has an active bit. Teardown releases the stored packets ahead of the marker and clears it, and packets of an inactive bearer are dropped and counted in INACTIVE.
     - ``+test=teardown``, model tests of teardown and inactive drops
   * - DR-18
     - S3 puts two packets a cycle into S4 while the queue has two free entries, and the queue overflows because its stall ignores the packets in S4.
     - high
     - S3 issues only while the queue's used entries plus the packets in S4 are at most two, and the release engine steps only while they are at most one.
     - ``+test=backpressure``, ``+test=workload``, Murphi pipeline model
