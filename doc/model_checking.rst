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

The model holds three bearers and a state cache of two entries, so an eviction can meet a refill of the same bearer. A cycle runs S5, the output queue, S4, the walk step, the deferred-write choice, S3, the S2 select and S1 in that order on the values at the start of the cycle. The model contains:

* S1 with the cache compare, the victim choice and the state memory read on a miss,
* the write-back of the victim in the cycle after the miss, so that the read of a row can meet its write, and the memory then returns the old word,
* S2 with the S3 forward and the write-back bypass, and the memory data captured in S2 and held while S2 waits,
* S3 with its working state and the hold rules below, where a packet a window or more from next-to-deliver (forced advance or stale) and an expiry take a second cycle,
* the release engine, which we call the walk. S3 moves the bearer's state on at once and hands the released packets to the walk as a base SN and a mask of one window of offsets. The walk reads one of them a cycle in SN order with gaps skipped at no cost, and a teardown's marker follows the last,
* the append, in which a delivery of the walking bearer is stored and added to the mask with the stored run behind it while all of them lie within one window of the walk's base (16 numbers in the slice), and otherwise waits in S3 for the walk's last step,
* the window in two banks (slot SN mod W in bank SN mod 2) and two deferred-write entries in front of them, described below,
* S4 with the walk's read and the in-order packet side by side, the three-entry output queue, S5, and an egress that may refuse any cycle,
* the timer as a deadline that can pass at any cycle while the timer runs, the deadline compare of cached bearers, the parked vector, and the scan of parked bearers on free read cycles with a stall of S1 after one cycle of waiting,
* setup and teardown commands from a register port with one access open at a time, the teardown's walk and its marker.

Every store enters a free deferred entry, and one entry a cycle is written to its bank, on a bank that the walk does not read in that cycle. Entry 1 is written only while entry 0 is empty or waits for the walk. An entry waits while the walk has still to read an older packet of its bearer in the same slot. The wait is set at the store, always for the packet of a forced advance, and then follows the walk one cycle late. A read of a packet that is still in an entry takes the data from the entry and drops it. That entry is not free again until the next cycle, because S4 takes its data one cycle after the read, so the model checks the data as S4 sees it.

The queue count is the number of used queue entries plus the packets in S4. S3 issues while the count is at most 2 and the walk steps while it is at most 1, so that both together never need more than three entries and the walk uses the cycles in which S3 sends nothing. A walk that has been busy for STARVE_CYCLES cycles without a step is starved, and S3 then also waits for a count of at most 1. The slice counts 15 cycles and the model 2, because each count value adds states. A full run with 1 cycle had only 4% fewer states, so the model keeps 2, which lets a trace reach a starved walk within the depth bound.

Bearers begin inactive. At most two bearers are set up at once, and the third still sends packets, which take cache entries and are dropped as inactive. Each active bearer's input sends its next number, skips one, or repeats the one before, so that stores, gap fills, duplicates, stale packets, forced advances and expiries all occur. The input stays less than half the number space ahead of next-to-deliver and of the base of its bearer's walk.

The holds are those of the slice. Only the stall on a fully pinned cache comes from the model, because it has two cache entries.

============================================================================= =====================================
Condition                                                                     Effect
============================================================================= =====================================
queue count above 2, or above 1 while the walk is starved                     S1 to S3 hold
queue count above 1                                                           the walk holds
first S3 cycle of a forced-advance or stale packet, or of an expiry           S1 to S3 hold one cycle
a delivery with a run behind it, a second cycle of a forced advance, stale    S1 to S3 hold
packet or expiry, or a teardown, while a walk runs that does not end in this
cycle (a delivery that joins the walk goes on)
a delivery of the walking bearer whose run does not fit within a window of    S1 to S3 hold until the walk's last step
the walk's base
any packet while neither deferred entry is free                               S1 to S3 hold
a setup while a walk of its bearer runs                                       S1 to S3 hold
a packet of an inactive bearer                                                dropped in S3
the parked scan has waited one cycle for the read port                        S1 holds one cycle
every cache entry pinned at a miss                                            S1 holds
============================================================================= =====================================

The model checks:

* ownership: a bearer has at most one cache entry, its word in the state memory is valid exactly while it is not cached or its write-back is on its way, and a valid word equals the last state written,
* data: the state that S3 works on, a written-back state and the state that the scan reads all equal the last state written, and the data of every walk read, from a bank or from an entry, belongs to the SN it is issued as,
* order and loss: every packet that S3 or the walk issues is the packet of that SN from the input's current range, and a deferred write never lands on a packet in its slot (the directed runs below also rule out a second copy),
* the window: each slot of a bearer holds, in its bank and the deferred entries, exactly the packet of its bitmap and the older packet that the walk has still to read, no stored packet is left at next-to-deliver, and a deferred write never meets the walk's read on one bank,
* the output queue never overflows, after a cycle in which S5 was free the count leaves S3 room (so S3 never waits for the queue while egress is ready), and while a starved walk does not step the count never rises,
* a marker leaves only when its bearer has no packet in the window or the entries, and no packet of a torn-down bearer follows its marker,
* no state is stuck.

S4, the queue and S5 carry only packet or marker, because the model checks the order where S3 and the walk issue the packets and these stages keep it.

Directed runs
-------------

The full run of the pipeline model holds the window at 2 slots and stops at 36 firings, which leaves out every case that needs two stored packets behind next-to-deliver. Two directed runs check the same model at window 4 in a smaller environment. They run beside the full run and do not replace it. A sed script in ``model/murphi/directed`` sets the model's constants for each, so the rules are those of the full run.

Both directed runs use 4 slots in the two banks and 4-bit numbers, so a packet is stored at a distance of 1 to 3 and forces the window forward at a distance of 4 to 7. Both begin with every bearer set up at next-to-deliver 0, and neither sends setup or teardown commands. With one or two bearers the two-entry cache never evicts, so neither run reaches the write-back, the parked scan, the stall on a pinned cache, a teardown's walk and marker, or the drop of an inactive bearer. The full run covers those.

=============== ========================================== ===================
Run             Restriction                                Depth
=============== ========================================== ===================
one-bearer      one bearer                                 every state
two-bearers     two bearers, no deadline ever passes,      22 firings
                so no expiry
=============== ========================================== ===================

The directed runs also check that each packet issued is later than the last packet issued for its bearer. The full run leaves this check out because it adds a number per bearer to the state. Its range check cannot see a second copy of the latest packet, since that copy still lies in the input's current range.

Results
-------

The runs below come from ``make model`` at commit 4705e0f with ``THREADS=4``, on a machine busy with other jobs.

==================== ====== ===== ============ ============= ====== ==========================
Run                  Window Bound States       Rules fired   Time   Result
==================== ====== ===== ============ ============= ====== ==========================
reorder              4      none  4,469,672    28,671,309    103 s  no error
pipeline             2      36    not finished               300 s  time limit
pipeline-one-bearer  4      none  337,677      1,021,183     4 s    no error
pipeline-two-bearers 4      22    2,974,029    9,244,072     49 s   no error
==================== ====== ===== ============ ============= ====== ==========================

The full pipeline run does not finish within 300 s. When the limit stopped it, it had explored about 11.3 million states with some of its threads' queues still holding several hundred thousand. The same model run on two threads without the time limit checked 14,175,699 states and 88,706,662 rule firings in 744 s and found no error. A full run with STARVE_CYCLES at 1 checked 12,038,990 states in 630 s on two threads.

Each mutant below is a model with one rule changed to a wrong form. Its run must fail with the error named. A mutant runs either in the full model or in one directed run, as listed.

=============================== ================================================== ============= ===================================================
Mutant                          Change                                             Run           Error found
=============================== ================================================== ============= ===================================================
reorder-late                    LATENESS equal to REORDER_TICKS                    reorder       expiry skipped a packet on its way
reorder-timer-restart           the rules before DR-1, timer runs until the        reorder       expiry skipped a packet on its way
                                window empties, expiry skips to the first stored
reorder-forced-run              forced advance without the run release (DR-6)      reorder       stored packet at next-to-deliver
pipeline-write-back-bypass      S2 without the write-back bypass                   pipeline      state in S3 differs from the last written
pipeline-read-capture           S2 takes the memory output without a capture       pipeline      state in S3 differs from the last written
pipeline-parked-early           parked bit set at eviction                         pipeline      scan read differs from the last written
pipeline-credit                 S3 issues at a count of 3                          one-bearer    output queue overflow
pipeline-walk-credit            the walk steps at a count of 2, as S3 does         one-bearer    S3 waits for the output queue while egress is ready
pipeline-credit-order           the walk goes first (count 2) and S3 takes what    one-bearer    S3 waits for the output queue while egress is ready
                                it leaves (count 1)
pipeline-starved                S3 keeps a count of 2 while the walk is starved    two-bearers   S3 fills the output queue ahead of a starved walk
pipeline-deferred-wait          an entry is written while it waits                 one-bearer    deferred write over a stored packet
pipeline-store-wait             a store enters without the walk's check of its     one-bearer    deferred write over a stored packet
                                slot
pipeline-forced-store           a forced-advance packet enters without the wait    one-bearer    deferred write over a stored packet
                                of its second cycle
pipeline-deferred-kept          an entry that a read takes is left to be written   one-bearer    stored packets are in the window
pipeline-deferred-hold          a store goes on when neither entry is free         one-bearer    stored packets are in the window
pipeline-deferred-refill        an entry that a read takes is free in that cycle   one-bearer    window data does not match its sequence number
pipeline-append-fit             a delivery joins the walk whether or not its run   one-bearer    window data does not match its sequence number
                                fits a window from the base
pipeline-append-last            a delivery joins the walk in its last step         one-bearer    stored packets are in the window
=============================== ================================================== ============= ===================================================

Every mutant was caught in the ``make model`` run above, each within 9 s. The queue, entry and append mutants need no cache or timer, so the one-bearer run catches all of them but the starved walk, which needs a delivery of a second bearer while the walk waits.

The reorder-late trace shows where the bound lies. SN 0 and 1 are sent at tick 0 and 1 arrives at once, so the timer starts with 2 ticks. At tick 2 the timer expires and skips 0, which may still arrive at tick 2. A packet that is exactly T_REORDER ticks late can therefore be lost, and the no-loss claim holds for lateness below the timer.

Earlier versions of the model released packets by stepping the bearer's state in a release register and had four more mutants: release-forward (S2 without the forward from that register), held-release-state (a packet held in S3 keeps its own state when the release ends), limit-equal (the skip limit ends only when next equals it) and duplicate-at-next (a packet at next-to-deliver delivered while its slot is full). The walk now holds no state, has no skip limit, and next-to-deliver never rests on a stored packet, as in the slice, so the rules these mutants changed are gone and the mutants were removed with them.

Counterexamples and fixes
-------------------------

Each case below was found by a model and is fixed by the rule that follows it. Each is also a directed test for the slice testbench.

Highest-received after a forced advance (reorder model)
    Next-to-deliver is 0 and SN 1 is stored, so the timer runs with the reorder point 2. SN 5 arrives, 5 ahead at window 4. The forced advance releases 1, skips 0 and moves next-to-deliver to 2, which leaves the window empty. SN 5 is stored. If highest-received keeps 1, the store does not see 5 as higher, because 1 is now behind next-to-deliver. The timer then restarts with the reorder point at 2, which is next-to-deliver itself.

    Fix: a store into an empty window sets highest-received to the stored SN.

Parked bearer scanned before its write-back
    Bearer 2 has a stored packet. A miss of bearer 0 in S1 evicts it in cycle n, and its word is written in cycle n+1. Its deadline passes in cycle n. If the parked bit is set at the eviction, the scan reads row 2 in cycle n+1, at the same edge as the write, and gets the old word.

    Fix: set the parked bit when the write-back is written, so the scan reads the row one cycle later at the earliest.

Memory data lost while S2 waits
    A packet of bearer 2 misses and its state is read in cycle n. In cycle n+1 S3 holds a forced-advance packet of bearer 1, so S2 waits. In cycle n+2 the memory output no longer holds the word of bearer 2, and S3 later works on it.

    Fix: the plan's rule that every SRAM read is captured in a flop in the cycle its data is valid. The capture register holds while S2 waits.

Forced advance over a stored packet
    At window 2, next-to-deliver is 6 with 7 stored. SN 1 arrives, 3 ahead, and forces the window to 0. The walk is loaded with 7, and SN 1 goes to a deferred entry. Slot 1 of the bank still holds 7, so if the entry is written before the walk has read 7, the write lands on it.

    Fix: the packet of a forced advance enters its entry waiting, because the walk is loaded in the same cycle, and from the next cycle on the entry waits while the walk has still to read the older packet of its slot. The earlier model kept the packet in S3 instead, and the slice's entry wait replaces that hold.

The earlier model also found three cases in the stepping release (a release that ends while a packet of its bearer is in S2, a duplicate of the packet at next-to-deliver during a release, and an in-order packet that passes the skip limit) and one in S3 (a packet held when its bearer's release ends). They belonged to the release register and the skip limit, which the walk does not have.

Decisions
---------

The plan leaves the following open, and the model takes them as the slice's RTL does.

* The victim's word is written back in the cycle after the miss, from the entry, which keeps its data until the new bearer's state is written after S3.
* A walk step happens before the S3 item in the same cycle, and its packet enters the queue ahead of the item's packet.
* A walk skips gaps at no cost and issues at most one packet a cycle. A teardown's walk reads every stored packet and issues its marker in one more step.
* A teardown makes the bearer inactive in S3 and hands its stored packets to the walk.
* Commands and expiry requests enter the pipeline at S1 like packets and take one input cycle each. One expiry request register serves both the cached deadline compare and the parked scan, and S3 checks the deadline again, so a request whose timer has been restarted does nothing.
* "Next-to-deliver reaches the reorder point" is taken as reaches or passes, because a forced advance and an expiry move next-to-deliver by more than one.

What the models leave out
-------------------------

The reorder model checks window 4 with 4-bit numbers, three packets in the channel, and a lateness of one tick against a timer of two. Longer timers and more packets in flight are not checked.

The full run of the pipeline model is cut twice, because the full model does not finish in 300 s. First, the window is 2 slots in 2 banks with 3-bit numbers, so a run behind a delivered packet is at most one packet long, the forced advance starts at a distance of 2, and a walk's mask has two offsets. Second, rumur stops at 36 rule firings, which is about 15 to 20 cycles with traffic. At most two bearers are active at once. With a depth bound, rumur gives each state the depth at which a thread first reaches it, so the number of states checked depends on the number of threads and their timing.

The directed runs reach window 4 only in a smaller environment. Neither has a third bearer, an eviction, the parked scan or a command, so a long walk that meets a write-back, a refill or a teardown is checked at window 2 only. The two-bearer run has no expiry and stops at 22 firings, so a walk of two bearers' packets after an expiry, and any case deeper than 22 firings, is not checked at window 4. The one-bearer run covers expiry, but only for a single bearer.

The checks are of safety only. The starvation rule exists so that a walk steps under egress back-pressure, and the model checks only that S3 gives way to a starved walk, not that every walk ends. The queue check shows that S3 never waits for the queue while egress is ready, but the model does not measure throughput.

The timer is a deadline that can pass at any time and stays passed until the timer stops or restarts, which is what the slice's due bit now keeps however long the slice is stalled. The model holds this as one flag per bearer, not as a due bit in each copy of the state, so the wrap of the 16-bit compare that the due bit mends, and a due bit lost on its way through the cache, the state memory, S2 or S3, are not checked. The timer's length, the prescaler and the 64-cycle scan wait (reduced to one cycle) are not checked either, and the model's scan reads only while no expiry request is pending, whereas the slice's sweep reads with an offer pending once it has waited. The merge and the encapsulator, which pass packets and markers in order, are not modelled.
