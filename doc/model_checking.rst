Model checking of the reorder protocol
======================================

The per-bearer reorder rules and the slice pipeline that carries them out are checked with two Murphi models under ``model/murphi``. ``make model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it on ``THREADS`` threads (4 by default) and fails on any error, on a time-out of 300 s, and on a mutant that its check does not catch. Logs and traces go to ``build/murphi``. The runs are not part of CI.

The reorder model (``reorder.m``) states the rules of the interface specification, section Reorder rules, as messages between a sender, a channel and one receiver. The pipeline model (``pipeline.m``) follows the architecture plan, section Reorder slice, one clock cycle per rule firing, with every table the pipeline reads and writes.

Reorder rules model
-------------------

The receiver has a window of 4 slots and 4-bit sequence numbers. A packet is ahead at a distance below 8 modulo 16, stored at a distance of 1 to 3, and forces the window forward at a distance of 4 to 7. These are the rules of the specification with 16 slots and 18 bits scaled down, so SN-15 becomes SN-3.

The sender emits its numbers in order into a channel of three entries. The channel delivers the entries in any order, drops any of them and duplicates any of them. Time moves in ticks. A tick waits for every packet that has been in the channel for LATENESS ticks, so no packet arrives later than that, and the timer runs REORDER_TICKS ticks. The model runs with LATENESS 1 and REORDER_TICKS 2. An expiry can be handled at any time after its tick, also after later arrivals and ticks, which covers the release delay that the specification allows.

The receiver applies each rule as one step: delivery and the run behind it, stale and duplicate drops, storing, the forced advance (release below SN-3 with gaps skipped, store, then release the run from next-to-deliver), the reorder point, and the timer start, stop, restart and expiry. A state that no rule expects is an error, for example a packet at next-to-deliver that finds its slot full, or a store over a stored packet.

Every packet carries its number modulo 32, so two packets 16 apart stay distinct. The checks are the following:

* no packet is delivered twice, and packets are delivered in SN order,
* the delivered data belongs to next-to-deliver,
* no stored packet is left at next-to-deliver,
* the timer runs exactly while packets are stored, with the reorder point 1 to 4 ahead of next-to-deliver,
* an expiry never skips a packet that is still in the channel, which is the loss of DR-1 of the design review, while a forced advance may,
* a duplicate drop finds the same packet in the slot,
* from every state the window can empty again, and no state is stuck.

Two limits come from the environment, not from the rules. The sender stays less than 8 numbers ahead of next-to-deliver and of every packet still in the channel, which stands for the 2\ :sup:`17` range of the full design. The channel never loses the last packet it holds while the sender is at that limit, because losing eight numbers in a row, like losing 2\ :sup:`17`, leaves the receiver no way to resynchronize.

Pipeline model
--------------

The model holds three bearers and a state cache of two entries, so an eviction can meet a refill of the same bearer. A cycle runs S5, the output queue, S4, the release step, S3, the S2 select and S1 in that order on the values at the start of the cycle. The model contains:

* S1 with the cache compare, the victim choice and the state memory read on a miss,
* the write-back of the victim in the cycle after the miss, so that the read of a row can meet its write, and the memory then returns the old word,
* S2 with the S3 forward, the release register forward and the write-back bypass, and the memory data captured in S2 and held while S2 waits,
* S3 with its working state, one release step for one bearer at a time, and the hold rules below, where an item held in S3 takes the final state of its bearer's release when that release ends,
* the window in two banks with one slot per bearer each (slot SN[0] in bank SN[0]), and the deferred-write register that later reads bypass,
* S4 with the release read and the in-order packet side by side, the four-entry output queue, S5, and an egress that may refuse any cycle,
* the timer as a deadline that can pass at any cycle while the timer runs, the deadline compare of cached bearers, the parked vector, and the scan of parked bearers on free read cycles with a stall of S1 after one cycle of waiting,
* setup and teardown commands from a register port with one access open at a time, the teardown's release and its marker.

Bearers begin inactive. At most two bearers are set up at once, and the third still sends packets, which take cache entries and are dropped as inactive. Each active bearer's input sends its next number, skips one, or repeats the one before, so that stores, gap fills, duplicates, stale packets, forced advances and expiries all occur.

The stalls and holds are those of the plan, the hold for a deferred write that cannot drain, the hold for another bearer's release, and the drop of inactive bearers. Two more come from the model itself. The wait of a forced-advance packet fixes a case below, and the stall on a fully pinned cache is needed only because the model has two entries.

======================================================================================= ====================================
Condition                                                                               Effect
======================================================================================= ====================================
free queue entries less packets in S4 below two                                         S1 to S3 and the release step hold
a packet, teardown or expiry that would start a release while another bearer releases   it waits in S3, S1 and S2 hold
a store that meets the release read on its bank while the deferred entry cannot drain   S1 to S3 hold
a forced-advance packet                                                                 it waits in S3 until its own release
                                                                                        has passed SN-(W-1), S1 and S2 hold
a packet of an inactive bearer                                                          dropped in S3
the parked scan has waited one cycle for the read port                                  S1 holds one cycle
every cache entry pinned at a miss                                                      S1 holds
======================================================================================= ====================================

The model checks:

* ownership: a bearer has at most one cache entry, its word in the state memory is valid exactly while it is not cached or its write-back is on its way, and a valid word equals the last state written,
* data: the state that S3 works on, a written-back state and the state that the scan reads all equal the last state written, and the window data that a release reads belongs to the SN it is released as,
* order and loss: every packet that S3 issues is the packet of that SN from the input's current range, and a stored packet is never overwritten (the directed runs below also rule out a second copy),
* the output queue never overflows, a marker leaves only when its bearer holds no packets, and no packet of a torn-down bearer follows its marker,
* no stored packet is left at next-to-deliver unless its bearer is releasing, and the window holds exactly the stored packets,
* no state is stuck.

S4, the queue and S5 carry only packet or marker, because the model checks the order where S3 issues the packets and these stages keep it.

Directed runs
-------------

The full run of the pipeline model holds the window at 2 slots and stops at 36 firings, which leaves out every case that needs two stored packets behind next-to-deliver. Two directed runs check the same model at window 4 in a smaller environment. They run beside the full run and do not replace it. A sed script in ``model/murphi/directed`` sets the model's constants for each, so the rules are those of the full run.

Both directed runs use 4 slots in the two banks and 4-bit numbers, so a packet is stored at a distance of 1 to 3 and forces the window forward at a distance of 4 to 7. Both begin with every bearer set up at next-to-deliver 0, and neither sends setup or teardown commands. With one or two bearers the two-entry cache never evicts, so neither run reaches the write-back, the parked scan, the stall on a pinned cache, a teardown's release and marker, or the drop of an inactive bearer. The full run covers those.

=============== ========================================== ===================
Run             Restriction                                Depth
=============== ========================================== ===================
one-bearer      one bearer                                 every state
two-bearers     two bearers, no deadline ever passes,      22 firings
                so no expiry
=============== ========================================== ===================

The directed runs also check that each packet S3 issues is later than the last packet issued for its bearer. The full run leaves this check out because it adds a number per bearer to the state. Its range check cannot see a second copy of the latest packet, since that copy still lies in the input's current range.

Results
-------

The runs below were made with ``THREADS=2`` on a machine busy with other jobs.

==================== ====== ===== ============ ============= ====== ==========================
Run                  Window Bound States       Rules fired   Time   Result
==================== ====== ===== ============ ============= ====== ==========================
reorder              4      none  4,469,672    28,671,309    175 s  no error
pipeline             2      36    not finished               300 s  time limit
pipeline-one-bearer  4      none  751,667      2,425,065     12 s   no error
pipeline-two-bearers 4      22    3,381,487    12,875,416    90 s   no error
==================== ====== ===== ============ ============= ====== ==========================

The full pipeline run does not finish within 300 s on two threads. A run of it on two threads without the time limit, and with rumur's state packing off, checked 14,170,160 states and 79,808,219 rule firings in 542 s and found no error. An earlier run on four threads, before the rule for a packet held in S3 at the end of a release was added, checked 6,227,061 states in 104 s.

Each mutant below is a model with one rule changed back to a weaker form. Its run must fail with the error named. A mutant runs either in the full model or in one directed run, as listed.

=============================== ================================================== ============= ===============================================
Mutant                          Change                                             Run           Error found
=============================== ================================================== ============= ===============================================
reorder-late                    LATENESS equal to REORDER_TICKS                    reorder       expiry skipped a packet on its way
reorder-timer-restart           the rules before DR-1, timer runs until the        reorder       expiry skipped a packet on its way
                                window empties, expiry skips to the first stored
reorder-forced-run              forced advance without the run release (DR-6)      reorder       stored packet at next-to-deliver
pipeline-release-forward        S2 without the release register forward            pipeline      state in S3 differs from the last written
pipeline-write-back-bypass      S2 without the write-back bypass                   pipeline      state in S3 differs from the last written
pipeline-read-capture           S2 takes the memory output without a capture       pipeline      state in S3 differs from the last written
pipeline-parked-early           parked bit set at eviction                         pipeline      scan read differs from the last written
pipeline-credit                 issue with one free queue entry                    pipeline      output queue overflow
pipeline-forced-store           forced-advance packet stored at once               pipeline      window data does not match its sequence number
pipeline-duplicate-at-next      packet at next-to-deliver delivered with its slot  one-bearer    packet delivered twice or out of order
                                full
pipeline-limit-equal            skip limit ends only when next equals it           one-bearer    packet delivered twice or out of order
pipeline-deferred-kept          a bypassed deferred entry is left to drain         one-bearer    stored packets are in the window
pipeline-deferred-hold          no hold when the deferred entry cannot drain       two-bearers   two accesses to one window bank
pipeline-held-release-state     a packet held in S3 keeps its own state when its   two-bearers   state in S3 differs from the last written
                                bearer's release ends
=============================== ================================================== ============= ===============================================

Every mutant was caught in the runs of the first table. The caught mutants stop at their first error within 23 s.

The reorder-late trace shows where the bound lies. SN 0 and 1 are sent at tick 0 and 1 arrives at once, so the timer starts with 2 ticks. At tick 2 the timer expires and skips 0, which may still arrive at tick 2. A packet that is exactly T_REORDER ticks late can therefore be lost, and the no-loss claim holds for lateness below the timer.

The last five mutants run in a directed run only, and the full run did not catch the first four of them. At window 2 a release never runs over two stored packets, so the duplicate case, both deferred-write cases and the held packet cannot occur there. Runs at window 2 with the restrictions of each directed run and without a depth bound reached exactly the states of the unchanged model for the duplicate and both deferred-write mutants. The skip-limit case does occur at window 2. Next-to-deliver then goes once round the number space, and the second copy that follows lies in the input's current range, which is all the full run checks. The directed runs catch the duplicate and skip-limit cases through their order check.

Counterexamples and fixes
-------------------------

Each case below was found by a model and is fixed in the model by the rule that follows it. Each is also a directed test for the slice testbench.

Highest-received after a forced advance (reorder model)
    Next-to-deliver is 0 and SN 1 is stored, so the timer runs with the reorder point 2. SN 5 arrives, 5 ahead at window 4. The forced advance releases 1, skips 0 and moves next-to-deliver to 2, which leaves the window empty. SN 5 is stored. If highest-received keeps 1, the store does not see 5 as higher, because 1 is now behind next-to-deliver. The timer then restarts with the reorder point at 2, which is next-to-deliver itself.

    Fix: a store into an empty window sets highest-received to the stored SN.

Release end meets a packet of the same bearer in S2
    Bearer 1 is cached and a teardown of bearer 1 reaches S3 and starts its release. A packet of bearer 1 follows it in S2 and hits the entry. The release issues the marker and ends in that cycle, so its final state is written to the entry only at the end of the cycle, and S2 reads the old entry. In the next cycle S3 works on that old state.

    Fix: S2 takes the release register whenever its bearer matches the releasing bearer, in the last cycle of the release too.

Parked bearer scanned before its write-back
    Bearer 2 has a stored packet. A miss of bearer 0 in S1 evicts it in cycle n, and its word is written in cycle n+1. Its deadline passes in cycle n. If the parked bit is set at the eviction, the scan reads row 2 in cycle n+1, at the same edge as the write, and gets the old word.

    Fix: set the parked bit when the write-back is written, so the scan reads the row one cycle later at the earliest.

Memory data lost while S2 waits
    A packet of bearer 2 misses and its state is read in cycle n. In cycle n+1 S3 holds a forced-advance packet of bearer 1, so S2 waits. In cycle n+2 the memory output no longer holds the word of bearer 2, and S3 later works on it.

    Fix: the plan's rule that every SRAM read is captured in a flop in the cycle its data is valid. The capture register holds while S2 waits.

Duplicate of the packet at next-to-deliver during a release
    At window 4, next-to-deliver is 1 with 2 and 3 stored and the reorder point 3. The timer expires, and the release skips 1 and releases 2 in cycle n, so next-to-deliver rests on the full slot 3. A second copy of 3 reaches S3 in the same cycle. It is 0 ahead, so the rule for the in-order packet delivers it, and the stored 3 stays in its slot. When next-to-deliver reaches 7, which shares the slot, the release delivers the old 3 a second time.

    Fix: a packet whose slot is full is a duplicate also at a distance of 0. This happens only while the bearer releases.

In-order packet passes the skip limit
    At window 2 with 3-bit numbers, next-to-deliver is 6 with 7 stored, and the timer expires with the reorder point 0. The release skips 6 and releases 7, so next-to-deliver is 0 and the skip limit 0 is reached. In the same cycle a packet with SN 0 in S3 is delivered and moves next-to-deliver to 1. If the limit is compared for equality only at the start of a release step, it stays at 0, and the next step skips from 1 all the way round to 0. A second copy of 0 is then delivered.

    Fix: the skip limit ends when next-to-deliver reaches or passes it.

Packet held in S3 when its bearer's release ends
    At window 4, bearer 1 releases 2, 3 and 4 after a forced advance, one per cycle on banks 0, 1 and 0. Its packet 6 is stored in the cycle that reads 2, so it goes to the deferred register, and a packet of bearer 0 stored directly on bank 0 in the next cycle keeps it from draining. Bearer 1's packet 8 reaches S3 in the cycle that reads 4. It must wait, because bank 0 then has the release read and the deferred entry. The release ends in that cycle. In the next cycle the waiting packet no longer belongs to a release, so S3 works on its own copy of the state, which it took from the release register before 4 was delivered.

    Fix: when a release ends, a packet or command of the same bearer held in S3 takes the final state of the release register.

Forced advance over a stored packet
    At window 2, next-to-deliver is 6 with 7 stored. SN 1 arrives, 3 ahead, and forces the window to 0. If the packet is stored at once, it goes to slot 1, which still holds 7, and the release below 0 then reads SN 1's data as 7.

    Fix: the packet waits in S3 until its own release has passed SN-(W-1), and is then stored as an ordinary packet. S1 to S3 hold for up to W-1 cycles at each forced advance.

Decisions
---------

The plan leaves the following open, and the model takes them as stated here.

* The victim's word is written back in the cycle after the miss, from the entry, which keeps its data until the new bearer's state is written after S3.
* A release step happens before the S3 item in the same cycle. The item of the releasing bearer works on the state after that step, and the release packet enters the queue ahead of the item's packet.
* A release skips gaps at no cost and issues at most one packet a cycle. The release ends in the cycle in which nothing more is stored at next-to-deliver, and a teardown's release issues its marker in one more step.
* A teardown makes the bearer inactive in S3. Its release then runs with gaps skipped up to highest-received, and the marker follows the last packet.
* A release read that takes the deferred entry also removes it, so it is never written to a slot that has been emptied. A store and a deferred drain on one bank write the store, and the drain waits.
* Commands and expiry requests enter the pipeline at S1 like packets and take one input cycle each. One expiry request register serves both the cached deadline compare and the parked scan, and S3 checks the deadline again, so a request whose timer has been restarted does nothing.
* "Next-to-deliver reaches the reorder point" is taken as reaches or passes, because a forced advance and an expiry move next-to-deliver by more than one.

What the models leave out
-------------------------

The reorder model checks window 4 with 4-bit numbers, three packets in the channel, and a lateness of one tick against a timer of two. Longer timers and more packets in flight are not checked.

The full run of the pipeline model is cut twice, because the full model did not finish in 300 s. First, the window is 2 slots in 2 banks with 3-bit numbers, so a run behind a delivered packet is at most one packet long and the forced advance starts at a distance of 2. Second, rumur stops at 36 rule firings, which is about 15 to 20 cycles with traffic. At most two bearers are active at once. With a depth bound, rumur gives each state the depth at which a thread first reaches it, so the number of states checked depends on the number of threads and their timing.

The directed runs reach window 4 only in a smaller environment. Neither has a third bearer, an eviction, the parked scan or a command, so a long release that meets a write-back, a refill or a teardown is checked at window 2 only. The two-bearer run has no expiry and stops at 22 firings, so a release of two bearers' packets after an expiry, and any case deeper than 22 firings, is not checked at window 4. The one-bearer run covers expiry, but only for a single bearer.

The timer is a deadline that can pass at any time, so its length, the prescaler and the 64-cycle scan wait (reduced to one cycle) are not checked. The merge and the encapsulator, which pass packets and markers in order, are not modelled.
