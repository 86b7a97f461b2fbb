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
* the release engine with two jobs, the walk and a queued job behind it. S3 moves the bearer's state on at once and hands the released packets over as a job, a base SN and a mask of one window of offsets. The walk reads one of them a cycle in SN order with gaps skipped at no cost, and a teardown's marker follows the last. A job handed over while the engine is idle, or in the walk's last step with no job queued, becomes the walk, and any other job is queued. The queued job becomes the walk in the cycle of the walk's last step. Both jobs can belong to one bearer,
* the append, in which a delivery of a bearer with a job is stored and added to the mask of that bearer's newest job with the stored run behind it, while all of them lie within one window of that job's base (16 numbers in the slice). Otherwise it waits in S3 for that job's last step. The walk takes no append in its last step,
* the window in two banks (slot SN mod W in bank SN mod 2) and two deferred-write entries in front of them, described below,
* S4 with the walk's read and the in-order packet side by side, the three-entry output queue, S5, and an egress that may refuse any cycle,
* the timer as a deadline that can pass at any cycle while the timer runs, the deadline compare of cached bearers, the parked vector, and the scan of parked bearers on free read cycles with a stall of S1 after one cycle of waiting,
* setup and teardown commands from a register port with one access open at a time, the teardown's walk and its marker.

Every store enters a free deferred entry, and one entry a cycle is written to its bank, on a bank that the walk does not read in that cycle. Entry 1 is written only while entry 0 is empty or waits for the walk. An entry waits while either job has still to read an older packet of its bearer in the same slot. The wait is set at the store, always for the packet of a forced advance, and then follows the walk one cycle late. A read of a packet that is still in an entry takes the data from the entry and drops it. That entry is not free again until the next cycle, because S4 takes its data one cycle after the read, so the model checks the data as S4 sees it.

The queue count is the number of used queue entries plus the packets in S4. S3 issues while the count is at most 2 and the walk steps while it is at most 1, so that both together never need more than three entries and the walk uses the cycles in which S3 sends nothing. A walk that has been busy for STARVE_CYCLES cycles without a step is starved, and S3 then also waits for a count of at most 1. A job that moves up from the queue counts as starved at once, until its first step. While a job is queued, every delivery that does not join a job waits for the walk's last step, so the walk takes the output cycles. The slice counts 15 cycles and the model 2, because each count value adds states and 2 still lets a trace reach a starved walk within the depth bound.

Bearers begin inactive. At most two bearers are set up at once, and the third still sends packets, which take cache entries and are dropped as inactive. Each active bearer's input sends its next number, skips one, or repeats the one before, so that stores, gap fills, duplicates, stale packets, forced advances and expiries all occur. The input stays less than half the number space ahead of next-to-deliver and of the base of each job of its bearer.

The holds are those of the slice. Only the stall on a fully pinned cache comes from the model, because it has two cache entries.

============================================================================= =====================================
Condition                                                                     Effect
============================================================================= =====================================
queue count above 2, or above 1 while the walk is starved                     S1 to S3 hold
queue count above 1                                                           the walk holds
first S3 cycle of a forced-advance or stale packet, or of an expiry           S1 to S3 hold one cycle
any delivery, a second cycle of a forced advance, stale packet or expiry,     S1 to S3 hold
or a teardown, while a job is queued and the walk does not end in this cycle
(a delivery that joins a job goes on)
a delivery of a bearer with a job whose run does not fit within a window of   S1 to S3 hold until that job's last step
the base of its newest job
any packet while neither deferred entry is free                               S1 to S3 hold
a setup while its bearer has a job                                            S1 to S3 hold
a packet of an inactive bearer                                                dropped in S3
the parked scan has waited one cycle for the read port                        S1 holds one cycle
every cache entry pinned at a miss                                            S1 holds
============================================================================= =====================================

The model checks:

* ownership: a bearer has at most one cache entry, its word in the state memory is valid exactly while it is not cached or its write-back is on its way, and a valid word equals the last state written,
* data: the state that S3 works on, a written-back state and the state that the scan reads all equal the last state written, and the data of every walk read, from a bank or from an entry, belongs to the SN it is issued as,
* releases: S3 never hands a job over while both jobs are in use after the cycle, and a job is queued only behind a walk,
* order and loss: every packet that S3 or the walk issues is the packet of that SN from the input's current range, and a deferred write never lands on a packet in its slot (the directed runs below also rule out a second copy),
* the window: each slot of a bearer holds, in its bank and the deferred entries, exactly the packet of its bitmap and the older packets that the jobs have still to read, no stored packet is left at next-to-deliver, and a deferred write never meets the walk's read on one bank,
* the output queue never overflows, after a cycle in which S5 was free the count leaves S3 room (so S3 never waits for the queue while egress is ready), and while a starved walk does not step the count never rises,
* S3 delivers no packet directly while a job is queued behind a walk that does not end in the cycle, nor while a job that has moved up waits for its first step,
* a marker leaves only when its bearer has no packet in the window or the entries, and no packet of a torn-down bearer follows its marker,
* no state is stuck.

S4, the queue and S5 carry only packet or marker, because the model checks the order where S3 and the walk issue the packets and these stages keep it.

Directed runs
-------------

The full run of the pipeline model holds the window at 2 slots and stops at 36 firings, which leaves out every case that needs two stored packets behind next-to-deliver. It also sets up at most two bearers, so a delivery never meets two jobs of other bearers. Three directed runs check the same model in a smaller environment. They run beside the full run and do not replace it. A sed script in ``model/murphi/directed`` sets the model's constants for each, so the rules are those of the full run.

The one-bearer and two-bearer runs use 4 slots in the two banks and 4-bit numbers, so a packet is stored at a distance of 1 to 3 and forces the window forward at a distance of 4 to 7. The three-bearer run keeps the full run's window of 2 slots and 3-bit numbers. Every directed run begins with every bearer set up at next-to-deliver 0 and sends no setup or teardown commands. With one or two bearers the two-entry cache never evicts, so neither of those runs reaches the write-back, the parked scan or the stall on a pinned cache. No directed run reaches a teardown's walk and marker or the drop of an inactive bearer. The full run covers those.

=============== ========================================== ====== ===================
Run             Restriction                                Window Depth
=============== ========================================== ====== ===================
one-bearer      one bearer                                 4      every state
two-bearers     two bearers, no deadline ever passes,      4      22 firings
                so no expiry
three-bearers   three bearers, no deadline ever passes     2      20 firings
=============== ========================================== ====== ===================

The directed runs also check that each packet issued is later than the last packet issued for its bearer. The full run leaves this check out because it adds a number per bearer to the state. Its range check cannot see a second copy of the latest packet, since that copy still lies in the input's current range.

Results
-------

The runs below come from ``make model`` with ``THREADS=2``, on a machine busy with other jobs.

====================== ====== ===== ============ ============= ====== ==========================
Run                    Window Bound States       Rules fired   Time   Result
====================== ====== ===== ============ ============= ====== ==========================
reorder                4      none  4,469,672    28,671,309    129 s  no error
pipeline               2      36    not finished               300 s  time limit
pipeline-one-bearer    4      none  425,429      1,271,659     9 s    no error
pipeline-two-bearers   4      22    5,994,982    18,738,429    198 s  no error
pipeline-three-bearers 2      20    3,319,777    16,743,595    165 s  no error
====================== ====== ===== ============ ============= ====== ==========================

The full pipeline run does not finish within 300 s. When the limit stopped it, its two threads had explored about 6.05 million states and still held about 1.3 million in their queues. The same model run on two threads under a limit of 1500 s (``make -C model/murphi pipeline THREADS=2 TIME_LIMIT=1500``) checked 19,457,765 states and 124,287,511 rule firings in 1123 s and found no error.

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
pipeline-store-wait             a store enters without the jobs' check of its      one-bearer    deferred write over a stored packet
                                slot
pipeline-forced-store           a forced-advance packet enters without the wait    one-bearer    deferred write over a stored packet
                                of its second cycle
pipeline-deferred-kept          an entry that a read takes is left to be written   one-bearer    stored packets are in the window
pipeline-deferred-hold          a store goes on when neither entry is free         one-bearer    stored packets are in the window
pipeline-deferred-refill        an entry that a read takes is free in that cycle   one-bearer    window data does not match its sequence number
pipeline-append-fit             a delivery joins a job whether or not its run      one-bearer    window data does not match its sequence number
                                fits a window from the job's base
pipeline-append-last            a delivery joins the walk in its last step         one-bearer    stored packets are in the window
pipeline-append-base            a delivery that joins the queued job is fitted     one-bearer    stored packets are in the window
                                against the walk's base
pipeline-queued-wait            a store and an entry check their slot against the  one-bearer    deferred write over a stored packet
                                walk only
pipeline-queued-stuck           the queued job never moves up                      one-bearer    a queued job waits behind a walk
pipeline-queued-full            S3 hands a release over while both jobs are in     one-bearer    release handed over while both jobs are in use
                                use (DR-16)
pipeline-queued-overtake        a delivery joins only the walk, so in the walk's   one-bearer    packet delivered twice or out of order
                                last step it leaves ahead of its bearer's queued
                                job
pipeline-queued-deliver         while a job is queued, only a release waits for    three-bearers a delivery takes an output cycle from a waiting job
                                the walk's last step
pipeline-moved-starved          a job that moves up starts its wait count at zero  three-bearers a delivery takes an output cycle from a waiting job
=============================== ================================================== ============= ===================================================

Every mutant was caught in the ``make model`` run above, each of the full and one-bearer runs within 8 s, pipeline-starved in 19 s, and the two of the three-bearer run in 75 s and 113 s. The queue, entry, append and queued-job mutants need no cache or timer, and one bearer can own both jobs, so the one-bearer run catches most of them. The starved walk needs a delivery of a second bearer while the walk waits. The delivery hold and the starved job that moves up need a delivery of a bearer without a job while both jobs are in use, so they run with three bearers.

The reorder-late trace shows where the bound lies. SN 0 and 1 are sent at tick 0 and 1 arrives at once, so the timer starts with 2 ticks. At tick 2 the timer expires and skips 0, which may still arrive at tick 2. A packet that is exactly T_REORDER ticks late can therefore be lost, and the no-loss claim holds for lateness below the timer.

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

    Fix: the packet of a forced advance enters its entry waiting, because its job is loaded in the same cycle, and from the next cycle on the entry waits while a job has still to read the older packet of its slot.

Decisions
---------

The plan leaves the following open, and the model takes them as the slice's RTL does.

* The victim's word is written back in the cycle after the miss, from the entry, which keeps its data until the new bearer's state is written after S3.
* A walk step happens before the S3 item in the same cycle, and its packet enters the queue ahead of the item's packet.
* S3's checks of the jobs (append, hold, store wait and setup wait) use the jobs as they stand at the start of the cycle. An append to the queued job in the cycle in which it moves up goes with it into the walk.
* A walk skips gaps at no cost and issues at most one packet a cycle. A teardown's walk reads every stored packet and issues its marker in one more step.
* A teardown makes the bearer inactive in S3 and hands its stored packets to the engine as a job.
* Commands and expiry requests enter the pipeline at S1 like packets and take one input cycle each. One expiry request register serves both the cached deadline compare and the parked scan, and S3 checks the deadline again, so a request whose timer has been restarted does nothing.
* "Next-to-deliver reaches the reorder point" is taken as reaches or passes, because a forced advance and an expiry move next-to-deliver by more than one.

What the models leave out
-------------------------

The reorder model checks window 4 with 4-bit numbers, three packets in the channel, and a lateness of one tick against a timer of two. Longer timers and more packets in flight are not checked.

The full run of the pipeline model is cut twice, because the full model does not finish in 300 s. First, the window is 2 slots in 2 banks with 3-bit numbers, so a run behind a delivered packet is at most one packet long, the forced advance starts at a distance of 2, and a walk's mask has two offsets. Second, rumur stops at 36 rule firings, which is about 15 to 20 cycles with traffic. At most two bearers are active at once. With a depth bound, rumur gives each state the depth at which a thread first reaches it, so the number of states checked depends on the number of threads and their timing.

The one-bearer and two-bearer runs reach window 4 only in a smaller environment. Neither has a third bearer, an eviction, the parked scan or a command, so a long walk that meets a write-back, a refill or a teardown is checked at window 2 only. The two-bearer run has no expiry and stops at 22 firings, so jobs of two bearers after an expiry, and any case deeper than 22 firings, are not checked at window 4. The one-bearer run covers expiry, but only for a single bearer. The three-bearer run, which adds a delivery that meets the jobs of two other bearers, has no expiry and stops at 20 firings.

The checks are of safety only. The starvation rules exist so that a walk steps under egress back-pressure and a queued job is not held back by in-order traffic of other bearers. The model checks only that S3 gives way to a starved walk and delivers nothing directly ahead of a waiting job, not that every job ends or how long a queued job waits, so the timer's release bound is not checked. The queue check shows that S3 never waits for the queue while egress is ready, but the model does not measure throughput.

The timer is a deadline that can pass at any time and stays passed until the timer stops or restarts, which is what the slice's due bit now keeps however long the slice is stalled. The model holds this as one flag per bearer, not as a due bit in each copy of the state, so the wrap of the 16-bit compare that the due bit mends, and a due bit lost on its way through the cache, the state memory, S2 or S3, are not checked. The timer's length, the prescaler and the 64-cycle scan wait (reduced to one cycle) are not checked either, and the model's scan reads only while no expiry request is pending, whereas the slice's sweep reads with an offer pending once it has waited. The merge and the encapsulator, which pass packets and markers in order, are not modelled.
