Rajang-ULA design plan
======================

Rajang-ULA takes uplink packet descriptors from four F1-U legs, puts each bearer's packets back into PDCP order, and sends them out on one egress port with the outer IPv4, UDP and GTP-U header of the bearer's N3 tunnel. It runs on the single clock ``clk`` at 900 MHz (1.111 ns) in ASAP7 and moves one packet per cycle. The SoC carries two copies, one per network port.

What the ports and registers show is specified in the Rajang-ULA interface. The links between the levels are given in the Rajang-ULA integration notes. This document describes how the block is built, and derives its sizes and margins.

Levels
------

The design has three levels. Each partition is hardened on its own and placed in the top as a macro.

============== ============================= ============================================================
Level          Instances                     Contents
============== ============================= ============================================================
``ula_top``    the top                       leg registers, distributor, merge, egress stage, register
                                             hub, reset pipeline, clock tree to the partition taps
``ula_slice``  ``u_slice0`` to ``u_slice3``  reorder of 128 bearers, 8 window SRAMs and 1 state SRAM
``ula_encap``  ``u_encap``                   drop checks, QoS and tunnel tables, header, per-bearer
                                             counters, 10 SRAMs
============== ============================= ============================================================

The units of each level are the following.

===================== ======= ==================================================================
Unit                  Level   Job
===================== ======= ==================================================================
leg registers         top     take the four legs' descriptors, clear bits 95:91, count them
distributor           top     steer by bearer[8:7], one round-robin arbiter per slice
expiry marks          top     mark the upstream packets that a pending expiry waits for
state cache           slice   hold the state words of active bearers, write back on eviction
reorder pipeline      slice   S1 to S5, classify each packet, store, deliver or drop it
release engine        slice   release one bearer's stored packets at one per cycle
deferred write        slice   two entries that hold each store until its bank is free
output queue          slice   three entries ahead of the output register S5
timer and scanner     slice   prescaler, deadline compare, parked bearers
slice registers       slice   timer settings, SETUP_SN, COMMAND, drop counters
merge                 top     take the four slice outputs round robin
encapsulator pipeline encap   E1 to E4, drop checks, table look-up, header and checksum
tables                encap   QoS masks and the two-way tunnel table, with staging registers
counters              encap   per-bearer packet and octet counts, read-modify-write
egress stage          top     register descriptor and header for the port, remove markers
register hub          top     decode, forward one access at a time, top registers
reset pipeline        top     register ``rst_n`` and send it to every partition
===================== ======= ==================================================================

Bearer bits 90:89 of the descriptor select the slice, and bits 88:82 are the bearer's local number inside it. A bearer lives in exactly one slice, so per-bearer order is kept through the distributor, the slices and the merge.

The estimates before synthesis were 22,000 cells per slice, 19,000 for the encapsulator and 12,000 for the top's own logic, about 119,000 placed cells in all, with 46 SRAM macros. The first synthesis gave the sizes below, and the planned sizes now follow it. The encapsulator came out at less than half its estimate because its tables and counters are all in SRAM and its header is mostly fixed fields. Placement adds the scan flops' extra area and repair buffers.

============== ========== ==================== ================ ==============
Level          Estimate   First synthesis      Placed           Planned now
============== ========== ==================== ================ ==============
``ula_slice``  22,000     21,115 (32 entries)  20,937           22,000
``ula_encap``  19,000     8,736                9,639            9,600
``ula_top``    12,000     10,435               11,685           11,700
============== ========== ==================== ================ ==============

With four slices the block has about 105,000 placed cells. The run records in ``runs/`` give the commit of each figure.

Data path and latency
---------------------

A packet is registered at its leg, steered by the distributor, reordered in its slice, picked by the merge, encapsulated and registered at egress. Data crosses every partition boundary from a flop to a flop, and the top-level buses carry no pipeline stage.

Every link is valid/ready with a two-entry skid buffer (``ula_skid``) at the receiver. The receiver's ready flop drives the sender's logic directly and is not registered again at the sender. A transfer happens only at an edge where valid and ready are both 1. Ready can therefore still be 1 at the edge where the buffer's output stalls, and the spare entry takes that transfer. Registering ready a second time at the sender would let a second transfer into a full buffer (finding DR-3 of the Rajang-ULA design review, whose findings are cited below as DR-1 to DR-18).

The table counts rising edges from the edge at which a descriptor transfers on its leg.

==== ======================================================= ======= =====================================================
Edge Register loaded                                         Level   Work in the following cycle
==== ======================================================= ======= =====================================================
0    leg register (transfer on the leg)                      top     bearer decode, one round-robin arbiter per slice
1    distributor register                                    top     wire to the slice
2    S1, slice input                                         slice   cache compare, victim choice, state SRAM address
3    S2, state SRAM clocked on a miss                        slice   select the cache entry or the SRAM word, forwards
4    S3, working state                                       slice   classify, store or deliver, one release step
5    S4, window SRAM clocked, bypassed packets delayed       slice   window data valid
6    S5 output register or output queue                      slice   wire to the merge
7    merge register                                          top     wire to the encapsulator
8    E1, encapsulator input                                  encap   key, H0 and H1, table addresses
9    E2, table SRAMs clocked                                 encap   QoS check, way compare, drop checks
10   E3, header fields and checksum partial sums             encap   checksum fold, counter add
11   E4, encapsulator output register                        encap   wire to the egress stage
12   egress register                                         top     ``egr_valid`` and data at the port
13   transfer on egress                                      port
==== ======================================================= ======= =====================================================

An in-order packet without contention therefore transfers at egress on edge 13, against the specification's bound of 17 cycles. The four spare cycles may be spent inside a partition if its timing needs them, never on a top-level bus. A cache miss costs no cycle, because the state SRAM is read on a miss in S1, in the cycle of the cache compare, and its word is ready in S2 like a cache entry.

Reorder slice
-------------

A slice keeps 128 bearers. The rules that a bearer follows are those of the section Reorder rules of the Rajang-ULA interface. This section describes how the slice applies them at one packet per cycle.

Window and state word
~~~~~~~~~~~~~~~~~~~~~

The window is eight ``fakeram_256x64`` banks. A packet with sequence number SN is stored in bank SN[2:0] at row {local bearer, SN[3]}, so a release of consecutive numbers walks the banks in turn. A slot holds descriptor bits 63:0 only. The slice rebuilds the sequence number from next-to-deliver and the bearer from the row when it releases the slot.

Each bearer's state is one 64-bit word in a ``fakeregfile_128x64`` at the row of its local bearer.

====== ===============================================================================
Bits   Field
====== ===============================================================================
15:0   window bitmap, bit i for slot i = SN[3:0]
33:16  next-to-deliver
38:34  highest-received + 1, as an offset from next-to-deliver (0 to 16)
43:39  reorder point (PDCP RX_REORD), as an offset from next-to-deliver (0 to 16)
59:44  timer deadline in prescaler ticks
60     active
61     due, set once the deadline is seen to have passed, cleared when the timer stops or restarts
63:62  spare, written as 0
====== ===============================================================================

The timer runs exactly while the bitmap is non-zero, so the state word needs no running bit. The reorder point is the number after the highest received when the timer was last started. The timer stops when next-to-deliver reaches it and restarts with a new point if packets remain, so a bearer that keeps a packet in its window all the time still never expires a packet that is later by less than the reordering time (DR-1).

State cache
~~~~~~~~~~~

The active-bearer state cache holds ``CACHE_ENTRIES`` state words in flops, fully associative on the local bearer. It was 16 entries in the first plan, with 8 to 32 allowed. The first synthesis gave 18,398 cells at 16 entries, 21,483 at 24 and 25,375 at 32, so it was set to 24. A later rework made the entry select one-hot and removed a 64-bit entry multiplexer, after which 24 entries gave 18,023 cells and 32 gave 21,115. It is now 32, the size nearest the slice's 22,000-cell estimate. It writes an entry back to the state SRAM when the entry is evicted.

An entry is pinned while an operation of its bearer is in S2 or S3, and in the cycle after S3 in which its new state is written, so at most three entries are pinned and a victim always exists. A releasing bearer needs no pin, because the release engine keeps what it reads in a mask of its own. The victim is the least recently used unpinned entry with an empty window, or else the least recently used unpinned entry. One miss read and one write-back a cycle fit the two ports of the state SRAM. A read and a write of one row in the same cycle return the old word, so S2 takes the write-back data when the row it reads was written in the same cycle.

Pipeline
~~~~~~~~

S1 compares the local bearer with the cache tags, chooses a victim on a miss and presents the state SRAM address. S2 selects the state from the hit entry or from the SRAM word. S3 holds the working state of its bearer, classifies the packet, updates the state and takes one release step. S4 reads the window and writes the stores waiting in the deferred write, and packets that do not read the window are delayed in flops by the same cycle. S5 is the slice's output register, fed from the output queue.

The bearer release loop must close in one cycle. The loop is S3's working state register through the update logic and back. The cache entry is read in S2 and written after S3, and S2 takes S3's result when the bearers match, so back-to-back packets of one bearer see each other's updates and the cache's entry multiplexer stays out of the loop (DR-12).

Release engine
~~~~~~~~~~~~~~

The engine walks one release at a time, at one packet per cycle, and a second release can wait behind it in a queued slot. S3 works out the bearer's whole state after the release in one update, as if every step had been taken, and forwards it like any other update. The release engine then only walks a mask of the sequence numbers to read, one window read a cycle, so it needs no working state of its own. Slots without a packet are left out of the mask when the release runs up to a target (below SN-15 after a forced advance, below the reorder point on expiry, or up to highest-received on teardown). Without a target the release stops at the first empty slot. Whenever next-to-deliver passes a slot, by delivery, release or skip, that slot's bit is cleared.

Each release is a job of bearer, base, mask and teardown marker. A job that S3 hands over while the engine is idle, or in the cycle of the walk's last step with no job queued, becomes the walk at once. Any other job goes into the queued slot, and the queued job becomes the walk in the cycle of the walk's last step. Both jobs may belong to the same bearer, in which case the queued job holds the numbers after the walk's.

While a job is pending, S3 already holds its bearer's state after the release. A packet of that bearer at next-to-deliver would therefore leave, with the stored run behind it, ahead of the packets that the job has still to read. S3 stores it instead and adds it, with that run, to the end of the mask of the bearer's newest job, as long as the packet and its run lie within the 16 numbers from that job's base that the mask covers. Otherwise the packet waits in S3 until the job's last step and is delivered in that cycle, behind the last released packet. A setup of a bearer with a job pending waits in S3 until no job of that bearer is left.

S3 can deliver an in-order packet of one bearer in the cycle in which the engine takes a release step of another, so a slice with one bearer releasing and others arriving in order still moves one packet per cycle (DR-2).

A release starts when a delivered packet finds the next slot full, on a forced advance, on timer expiry and on teardown. An operation that would start a release while both slots are in use, with the walk not taking its last step, is held in S3, with S1 and S2 behind it, so that no release is lost (DR-16). For example, in A4 A3 A2 A1 B4 B3 B2 B1 A0 B0 repeated, A0 hands A1 to A4 to the engine and B0 queues B1 to B4 behind them. The stores of the next round then pass S3 while the two walks fill its output cycles, and the slice moves one packet per cycle.

A queued job must not wait long behind in-order traffic of other bearers, because the timer's release bound counts every expiry of the slice that is ahead of it. While a job is queued, S3 therefore also holds every delivery that does not join a job until the walk's last step, so the walk takes every output cycle. Stores, drops and commands still pass. A job that moves up from the queue counts as starved (see Output queue) until its first step, so it also begins at once.

A packet of the releasing bearer itself is classified against the state after the release, because S3 has already applied the whole release. A copy of a packet from the run is therefore counted as stale, even while the walk has not read it yet. The interface allows a duplicate count there too, which a design that steps the state with the walk would give. The packets that leave are the same either way.

A forced advance (SN 16 or more ahead) takes two cycles in S3 and one walk. The walk first reads the stored packets below SN-15 with gaps skipped and then the run from SN-15, which includes the new packet when the slots before it are full, and next-to-deliver moves past that run. The new packet is stored in the slot of SN-16, which may still hold a packet that the walk has to read, so its deferred-write entry waits until that slot has been read. Writing it at once would overwrite the packet in that slot, and storing it without a walk that covers it would leave it at next-to-deliver with no rule to release it (DR-6, DR-15).

Deferred write
~~~~~~~~~~~~~~

A store and a release read can meet on one bank in S4, so every store enters one of two deferred-write entries and is written to its bank in a later cycle. One entry is written a cycle, in a cycle in which the release engine does not read its bank. The second entry is written only while the first is empty or waits for the walk, so the write bus is chosen from registered flags and the engine's bank compare reaches only the banks' enables. Because a release walks the banks in turn, a store is usually written in the cycle after S3. A release read of a packet that is still in an entry takes its data from the entry, and that entry is then dropped instead of written.

A store can fall in a slot whose older packet, 16 numbers back, a job of its bearer has still to read, whether that job is the walk or the queued one. This is the case for the packet of a forced advance and for a store of a releasing bearer far enough ahead. The newer packet's entry then waits until the walk has read the older one, so the order in which the two entries are written never matters. Only the walk takes a read's data from an entry. The wait is kept in a flop per entry that follows the engine one cycle late, which can only delay a write.

A release that skips gaps can read the same bank twice in a row, and an entry can wait for a walk, so both entries can be in use. For the deferred write, a packet in S3 holds S1 to S3 only when neither entry is free, and the release goes on. The hold does not ask whether the packet would be stored, which keeps the classification out of it. Without the hold, a third store would overwrite an entry and lose a descriptor (DR-14). The second entry is there for the rate. With one entry, the stores that meet a long release of their own bearer hold S3 often enough to take the slice below one packet per cycle.

Output queue
~~~~~~~~~~~~

Delivered and released packets enter a three-entry output queue ahead of S5, which sends one packet per cycle. In-order packets and released packets enter the queue with the same latency, so the order out of S3 is the order out of the slice.

S3 goes first. It issues while the queue's used entries plus the packets in S4 are at most two, and the release engine steps only while they are at most one. Otherwise S1 to S3, or the engine, hold. S3 and the engine can put two packets into S4 in one cycle, and those in S4 reach the queue one cycle later, so a rule that counted only the queue's entries would let it overflow (DR-18).

While egress is ready, a step in the same cycle as a delivery leaves one packet more in the queue. From then on the count stays at two while S3 delivers in every cycle, and the engine waits with its packets in the window. It steps again after a cycle in which S3 has sent nothing, such as a store, so the released packets fill the output cycles that the stores of reordered traffic leave free. For example, in A2 A1 B0 A0 B1 B2 repeated (bearers A and B, numbers counted from each bearer's next-to-deliver), A1 and A2 leave in the places of the next round's two stores. S3 then waits for the queue only under the rule below.

Under egress back-pressure, in-order traffic can keep the count at two for good, and the walk would never step. After 15 cycles of a walk without a step, S3 also waits for a count of at most one, which gives the engine the last entry. With egress ready the same rule costs S3 a cycle when a walk waits behind a long run of in-order packets of another bearer, as in A2 A1 B0 A0 B1 ... B20 repeated.

Timer
~~~~~

Deadlines count ticks of the slice's prescaler, one tick every PRESCALE + 1 cycles. The tick count and the deadline are 16 bits, and a deadline has passed when the tick count less the deadline is below 2^15 modulo 2^16. Because T_REORDER stays below 0x8000, a deadline is set at most 2^15 ticks ahead, so this compare is right from the start of a timer until 2^15 ticks after its deadline. Every place that holds a running timer compares it at least once within that span and keeps the result in the state word's due bit, so a passed deadline still counts as passed however long the slice is stalled. The cache entries and the states that S2 and S3 hold compare in every cycle, and the scanner reads every parked bearer within two sweeps of its deadline, which is at most 17,200 cycles and so fewer than 2^15 ticks.

Cached bearers compare their deadlines with the tick count every cycle, and an expired entry asks the release engine for its release. A bearer evicted with packets in its window is marked in a 128-bit parked vector, and its deadline waits in the state SRAM. A register holds the earliest parked deadline, lowered on each such eviction.

Only once that deadline has passed does the scanner read the parked bearers' state words. It uses read-port cycles that no miss uses, and when it has waited 64 cycles it takes one by stalling S1 for a cycle. It recomputes the earliest deadline on the way. A parked bearer whose timer has expired is filled back into the cache, unparked and released. The scanner therefore costs no cycle until a parked deadline has passed (DR-5). After that, each cycle that it steals is lost to the slice's input. Every expiry, of a cached or a parked bearer, can also cost the input two cycles, because it takes a cycle of S1 and spends two cycles in S3, one to find where its release ends and one to apply it.

The scanner writes each word back in the cycle after its read, with the due bit. The write port is free then, because the read took a cycle without a miss, so no write-back follows it. While an earlier expiry still waits for S1, as it does while egress is stalled, the sweep goes on reading in stolen cycles, and a due bearer that it cannot offer then starts another sweep at once. A read therefore comes at least every 67 cycles, and a sweep of 128 parked bearers ends within 8,600 cycles.

An expiry must not overtake a packet of its bearer that reached a leg before the timer fell due. Such a packet can wait in a leg buffer behind a packet for another slice while later packets of the slice pass on the other legs, so no count of packets taken tells when it has passed. The slice instead has the packets of the expiring bearer marked wherever they wait upstream, and the expiry takes S1 once none of them is left, as the section Expiry marks of the Rajang-ULA integration notes describes. S1 takes packets as usual meanwhile. When the top and the input buffer hold no packet of the slice, the expiry takes S1 in the cycle after it becomes pending and sends no request, so a run of expiries in an idle slice follows at the pace of S3. Otherwise it takes S1 three cycles later at the earliest.

At most eleven packets of the bearer can be marked: two in each leg buffer, one in the distributor register and two in the input buffer. With egress ready and the slice taking a packet a cycle, they pass within about eleven cycles, which keeps the release inside the interface's 32 cycles. When all four slices share egress, each slice takes a packet only every fourth cycle or so, and a marked packet behind another slice's packet waits for that slice as well. An expiry of a bearer with packets on their way can then begin its release later than 32 cycles after the tick. An expiry of a bearer with no packet upstream waits only those three cycles.

Commands and marker
~~~~~~~~~~~~~~~~~~~

Setup and teardown written to COMMAND are inserted into the slice's input stream as commands and pass S1 and S2 like a packet, so at S3 they are in order with the packets of their bearer. A command has the packets of its bearer that are still upstream marked, as an expiry does, and takes S1 once none of them is left. Setup writes the state word with the active bit set, next-to-deliver at SETUP_SN, an empty window and the timer stopped. Setup of an active bearer is refused and changes nothing.

Teardown releases the bearer's stored packets through the release engine with gaps skipped, puts a marker into the output queue behind the last of them, and clears the active bit. A marker is a descriptor with bit 91 set and the local bearer in bits 88:82, laid out as the section Data links of the Rajang-ULA integration notes gives it. The merge and the encapsulator pass it in order, and the egress stage removes it and reports it to the register hub, which then acknowledges the access (DR-8). Packets of an inactive bearer are dropped in S3 and counted in INACTIVE. Without the active bit, packets that arrive after a teardown would be stored or delivered and leave in the tunnel of the bearer's next session (DR-17).

Encapsulator
------------

E1 forms the tunnel key {bearer, QFI}, computes H0 and H1 and addresses the QoS table, both tunnel ways and the counter bank in parallel. E2 receives the table data and makes the QoS check and the way compare. The table outputs are captured in flops in the cycle in which they are valid, into E3 when the pipeline moves and into a hold register of E2 when it is stalled. A stall or a table access in a later cycle therefore never changes the data of a waiting packet (DR-7).

The QoS table is two ``fakeram_256x64`` holding a 64-bit allowed-QFI mask per bearer (macro bearer[8], row bearer[7:0]). The tunnel table has two ways of two ``fakeram_256x64`` each, one 128-bit entry a row, way 0 at row H0(key) and way 1 at row H1(key). The hash functions and the entry layout are given in the section Encapsulation and drops of the Rajang-ULA interface. A tunnel entry and a QoS mask are written from staging registers in one cycle, so the data path never sees half an entry. A register access to a single-port table takes one cycle from the data path by stalling E1.

The drop checks run in E2 in the interface's order: control PDU, length, QoS flow and tunnel. A dropped packet leaves a bubble and counts in its check's counter only. The length check drops a length that leaves no payload or that would overflow the IPv4 total length (DR-9).

E3 assembles the 44-octet header (IPv4 20, UDP 8 with checksum zero, GTP-U with its optional fields 12, PDU session container 4) and the partial sums of the IPv4 header checksum. E4 folds the sum and registers the header. The SDAP byte is stripped by advancing the handle by one and shortening the length by one.

Four ``fakeregfile_128x64`` hold per-bearer forwarded packet (24 bits) and octet (40 bits) counts, macro bearer[8:7], row bearer[6:0]. The read-modify-write takes three cycles, so updates in flight are forwarded to a following packet of the same bearer. A register read of a counter uses the bank's read port in a cycle that the data path leaves free, and after 16 cycles of waiting it stalls E1 for one cycle (DR-4). The read also takes the forwarded updates, and the whole 64-bit word is held when its low half is read.

Top
---

The four leg registers are skid buffers at the ports. The distributor steers each descriptor by bearer[8:7], with one round-robin arbiter per slice over the four legs, into a register per slice. The merge takes the four slice outputs round robin into one register toward the encapsulator. The egress stage registers the descriptor and header for the port and removes markers.

The register hub decodes ``cfg_addr[15:13]`` and forwards one access at a time over a registered link to the unit, as the Rajang-ULA integration notes describe. It holds the top's own registers and counts accepted leg descriptors and egress packets.

The top registers ``rst_n`` through two flops and sends the result to every partition, which registers it once more. Each partition then walks its memories and raises ``out_init_done``. The reset rules (minimum length, walk length and closed ports) are those of the section Reset of the Rajang-ULA interface. The slice's walk clears its 128 state words. The encapsulator's walk clears 256 rows of each table and 128 rows of each counter bank in parallel, so it is the longer one at about 260 cycles. The window SRAMs are not cleared, because an empty bitmap makes their contents unused.

Memories
--------

The block uses 46 macros of two kinds from the kit: 9 in each slice and 10 in the encapsulator.

========== ================================ ===== =================================================
Level      Use                              Count Macro and addressing
========== ================================ ===== =================================================
slice      window                           8     ``fakeram_256x64``, bank SN[2:0], row {bearer, SN[3]}
slice      bearer state                     1     ``fakeregfile_128x64``, row local bearer
encap      QoS masks                        2     ``fakeram_256x64``, macro bearer[8], row bearer[7:0]
encap      tunnel table, two ways           4     ``fakeram_256x64``, two per way, row H0 or H1
encap      per-bearer counters              4     ``fakeregfile_128x64``, macro bearer[8:7], row bearer[6:0]
========== ================================ ===== =================================================

Every macro is used through its wrapper in ``rtl/lib``. The project writes its own simulation models of both macros in ``tb/macros``, because the kit's ``fakeregfile_128x64`` model has single-port pins and both kit models OR a write into the old word. In our models a write replaces the word, the single-port output is unknown after any edge that does not read, and a read and a write of one row of the two-port macro in the same cycle return the old word. Every SRAM read is captured in a flop in the cycle in which its data is valid, so no stall relies on a macro holding its output.

The kit gives the macros a typical view only (0.7 V, 25 C), with 218 ps from clock to output. The slow corner uses it with a 10% derate, 240 ps. Every figure that rests on it is an estimate.

Clocking
--------

``clk`` is the only clock, and every level is timed in both modes.

====== ========= ============================================ ==================================
Mode   Period    Corners                                      Notes
====== ========= ============================================ ==================================
func   1.111 ns  setup at SS 0.63 V 100 C, hold at SS and FF  5% OCV, 33 ps setup and 8 ps hold
                                                              uncertainty, ``scan_en`` held at 0
shift  10 ns     setup at SS, hold at SS and FF               ``scan_en`` timed as data
====== ========= ============================================ ==================================

The top's tree is a scripted, buffered H-tree on M6 and M7. A trunk runs from the clock pin at the middle of the south edge to the crossing of the channels between the four slices. The pin lies south of the east column, so the trunk runs about 50 um west along the south edge and then 125 um north in the vertical channel. Two equal arms of about 71 um run from the crossing along the horizontal channel, each ending at the taps of the two slices on either side of the channel. A branch of about 147 um, matched in delay, runs east to the encapsulator's tap. The tree ends in exactly one tap per partition. The top's own registers hang on branches balanced to the partitions, and tree buffers are placed only in the top's strips and channels. SRAM clock pins join the register tree inside each partition.

===================================== =========================================================
Budget                                Limit
===================================== =========================================================
pin to tap, at SS                     240 ps
tap arrivals                          within 20 ps of each other at each corner
tap to register, inside a partition   250 ps at SS
pin to register, in all               595 ps
skew across both levels               100 ps
===================================== =========================================================

Tap spread is measured at each corner with one derate applied to every tap. Read early against late, a single 240 ps tap already differs by 24 ps (DR-13). The slices and the encapsulator differ in internal insertion delay, so the shorter partition tree is padded at its root to match, and hold at every boundary rests on this balance under OCV.

Test
----

Every flop is a scan flop. Each level has four chains of at most 1,500 flops that stay inside it, 24 chains in all, with the numbering given in the section Scan of the Rajang-ULA interface. Four chains hold at most 6,000 flops. Our estimates are about 3,100 flops in a slice, 2,500 in the encapsulator and 3,500 in the top, and the first synthesis checks them. Shift runs at 100 MHz.

Clock gates are ICGx1 behind the ``ula_clock_gate`` wrapper, with the test enable tied to ``scan_en``. Hold buffers must stay under 10% of standard-cell area in every level, and SLVT cells under 25% of cells.

Floorplan
---------

The first outline was about 390 x 250 um (1.56:1). After the first synthesis and placement of the partitions the slice's view is 134.7 x 123.1 um and the encapsulator's 93.3 x 131.8 um, and the top's floorplan script derives the outline from them, now 402.9 x 258.9 um (1.56:1). The outline is frozen at RTL freeze. The legs enter on the west edge, egress leaves on the east edge, the register port is on the north edge and the clock pin is at the middle of the south edge, with reset and scan beside it.

From west to east the outline holds these regions.

=================== ============= ======================================================
Region              Width (um)    Contents
=================== ============= ======================================================
west strip          8             leg registers, distributor
slice block         274           four slices of 132 x 120 um in 2 x 2, 10 um channels
merge strip         10            merge, register hub
encapsulator        90            one partition of 90 x 156 um, centred north to south
east strip          8             egress stage
=================== ============= ======================================================

The north-row slices are mirrored (MX), so that every slice's clock and register pins face the horizontal channel. A slice's input pins are on its west edge and its output pins on its east edge. Its clock and register pins sit at the middle of the edge facing the channel, which makes the two arms of the tree equal. The encapsulator's clock and register pins sit at the middle of its west edge, in line with the horizontal channel. The distributor's buses to the east column and the west column's buses to the merge cross a slice on M6 and M7.

Inside each partition the macros sit in rows along its north and south edges, each macro with a routing channel about 4 um wide in front of its pin edge, and the logic runs as a band from the input edge (west) to the output edge (east). A slice puts four window banks and the state SRAM in one row and the other four banks in the other, leaving the middle of the channel-side edge free for the clock and register pins. The encapsulator holds five macros in a row at each end.

Partitions route on M1 to M5 and put their supply pins on M5. The top routes its buses and the tree on M6 and M7 over the partitions and places its repeaters and tree buffers only in its strips and channels. Power runs on an M8 and M9 mesh that drops onto the partitions' M5 straps, fed at bump sites on M9 at a 50 um pitch per rail. Each bump is modelled as several points across its pad.

Static IR drop at the typical corner is held to 2.5% at the top and 0.5% in each partition, 3% per rail in all, because the drops of the levels add (DR-10). The SRAMs are taken at 4 mW (single-port) and 3 mW (two-port). The facing SRAM rows of two slices draw about 35 mW over the 132 x 94 um of the two rows and the channel between them, about 2.8 W/mm2, so the M8 and M9 straps over the SRAM rows are sized for 3 W/mm2.

Derived sizes and margins
-------------------------

The sizes below are estimates from the cell counts. They are derived again after the first synthesis, and the outline is frozen at RTL freeze.

Partition areas
~~~~~~~~~~~~~~~

The kit gives ``fakeram_256x64`` as 16.72 x 42.0 um (702.2 um2) and ``fakeregfile_128x64`` as 8.36 x 33.6 um (280.9 um2), with pins on the left edge on M4 and M1 to M4 blocked over them. Partition utilization is 56%, counting standard cells and macros over the core.

============= ============== ===================== ================ ====================== ===========
Partition     Macros (um2)   Cells after scan and  Needed at 56%    Outline                Utilization
                             repair (um2)          (um2)
============= ============== ===================== ================ ====================== ===========
slice         5,899          2,900                 15,712           132 x 120 = 15,840     55.5%
encapsulator  5,337          2,500                 13,995           90 x 156 = 14,040      55.8%
============= ============== ===================== ================ ====================== ===========

The slice's macros are 8 x 702.2 + 280.9 um2 and the encapsulator's 6 x 702.2 + 4 x 280.9 um2. The top's own logic needs about 1,600 um2 of cells. Its strips and channels, and the space north and south of the encapsulator, give it about 20,000 um2.

The die is 8 + 274 + 10 + 90 + 8 = 390 um wide and 2 x 120 + 10 = 250 um tall.

Macro rows
~~~~~~~~~~

A ``fakeram_256x64`` takes 16.72 + 4 = 20.72 um of row with its pin channel and a ``fakeregfile_128x64`` takes 8.36 + 4 = 12.36 um.

============= ================================== =============== ================
Partition     Row                                Length (um)     Of (um)
============= ================================== =============== ================
slice         4 window banks and state SRAM      95.2            132
slice         4 window banks                     82.9            132
encapsulator  3 SRAMs and 2 counter banks        86.9            90
encapsulator  3 SRAMs and 2 counter banks        86.9            90
============= ================================== =============== ================

The encapsulator's ten macros need 173.8 um of row, which sets its width of about 90 um (DR-11). A 42 um macro row at each end of a 156 um partition leaves a 72 um band for its logic.

Pins
~~~~

A slice has 98 input and 98 output link pins on edges 120 um long, under 5% of the M4 tracks at 0.048 um pitch. The encapsulator's output (96 descriptor, 352 header and valid) has 450 pins on a 156 um edge, about 14% of the tracks. The die's east edge carries about 450 egress pins on 250 um, about 9% of its tracks. Every edge stays under 30% of its tracks.

Port budgets
~~~~~~~~~~~~

The ports are driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF. Port delays count from the mean clock arrival at the port registers, and the return signal of a handshake takes its interface's budget.

=============== ============================================== ====================================================
Interface       Delay each way                                 Left inside the block (1,111 - delay - 33 ps)
=============== ============================================== ====================================================
legs            500 ps                                         578 ps
egress          610 ps                                         468 ps
register port   555 ps                                         523 ps
``rst_n``       input only, 300 ps in func, 4,500 ps in shift  778 ps, and 5,467 ps of the 10 ns period in shift
scan ports      100 ps in func, 4,500 ps in shift              978 ps, and 5,467 ps of the 10 ns period in shift
=============== ============================================== ====================================================

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition pin starts with 600 ps of input and output delay, which leaves the partition 1,111 - 600 - 33 = 478 ps between the pin and its register. Every top-level link has a top register at one end and a partition pin at the other. Into a partition, the top has the partition's 600 ps of input delay for its launching flop and the wire. A flop's clock to output is about 90 ps at SS, so about 510 ps is left for the wire. Out of a partition, the 600 ps of output delay covers the wire and about 30 ps of setup at the top's flop. The longest bus, about 150 um of M6 without a repeater across a slice, takes about 110 ps. The skew across both levels (at most 100 ps) comes out of the remaining margin. The budgets are revised from the first placed timing of each level.

SRAM paths
~~~~~~~~~~

The macros' clock to output is 218 ps in the kit's typical view and 240 ps with the 10% derate. Their setup time is 50 ps. A path from a macro output to a flop therefore has about 1,111 - 240 - 33 - 30 = 808 ps, after 30 ps of flop setup, for the S2 select, the E2 checks and the window data, and a path into a macro about 1,111 - 33 - 50 = 1,028 ps less the launching flop.

Clock insertion
~~~~~~~~~~~~~~~

Pin to tap (240 ps) and tap to register (250 ps) add to 490 ps, and 514 ps with the 5% late derate, against 595 ps.

Latency
~~~~~~~

After the leg register come the distributor register, five slice stages, the merge register, four encapsulator stages and the egress register, twelve registers in all. The in-order packet is offered at egress after edge 12 and transfers on edge 13, four cycles inside the specification's 17.

Verification
------------

The specification and the Python reference model (``model/ula_ref.py``) come before the RTL. The model follows the interface at transaction level and is tested on small typed-in cases with ``python3 -m pytest -q model``.

Two Murphi models run under ``make model``. One holds the per-bearer reorder rules at window 4 with 4-bit numbers. The other runs the slice pipeline S1 to S5 cycle by cycle with three bearers, a cache small enough that an eviction meets a refill of the same bearer, write-back, release, the output queue, timer expiry, parking, and setup and teardown commands.

The self-checking testbench of the top is written from the specification by someone other than the RTL's author and tests every partition where it stands. Its runs are selected with ``+test=``: workload, latency, reorder, window, lengths, backpressure, counters, tables, teardown, reset, conflicts and registers. The workload run prints ``FIGURE throughput_ppc`` and the latency run prints ``FIGURE latency_cycles``. The design review lists which run covers each finding.
