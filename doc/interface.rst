Rajang-ULA interface
====================

Rajang-ULA takes packet descriptors from four F1-U legs, restores the PDCP order of each bearer, adds the outer IPv4, UDP and GTP-U header of the bearer's tunnel and sends the result out on one egress port. Everything runs on the single clock ``clk``. This document gives what is seen at the ports and registers, and is the reference for the testbench and the reference model.

Top-level ports
---------------

All ports are sampled and driven on the rising edge of ``clk``.

================== ===== ======= ===========================================================
Port               Dir   Width   Meaning
================== ===== ======= ===========================================================
``clk``            in    1       core clock, 900 MHz
``rst_n``          in    1       synchronous reset, active low
``legN_valid``     in    1       leg N (N = 0 to 3) offers a descriptor
``legN_ready``     out   1       leg N accepts a descriptor
``legN_desc``      in    96      descriptor of leg N
``egr_valid``      out   1       egress offers a packet
``egr_ready``      in    1       egress sink accepts the packet
``egr_desc``       out   96      egress descriptor
``egr_hdr``        out   352     44-octet outer header, octet 0 in bits 351:344
``cfg_req``        in    1       register request
``cfg_write``      in    1       1 for a write, 0 for a read
``cfg_addr``       in    16      register word address
``cfg_wdata``      in    32      write data
``cfg_ack``        out   1       access done, for one cycle
``cfg_err``        out   1       access refused, valid with ``cfg_ack``
``cfg_rdata``      out   32      read data, valid with ``cfg_ack``
``scan_en``        in    1       scan shift enable, 0 in functional operation
``scan_in``        in    24      scan chain inputs
``scan_out``       out   24      scan chain outputs
================== ===== ======= ===========================================================

A transfer happens at a rising edge where valid and ready are both 1. The sender must hold valid and the data until the transfer. A ready may rise and fall at any edge, and the block never makes ``legN_ready`` depend on ``legN_valid`` in the same cycle.

Descriptor
----------

======= =====================================================
Bits    Field
======= =====================================================
39:0    buffer handle
55:40   length in octets, SDAP header included
63:56   SDAP header byte: D/C (bit 63), R (bit 62), QFI (61:56)
81:64   PDCP sequence number (SN), 18 bits
90:82   bearer; bits 90:89 select the slice
95:91   reserved: ignored on input, zero on egress
======= =====================================================

A bearer is the 9-bit number in bits 90:82. Its local number inside its slice is bits 88:82.

Normal operation
----------------

Each accepted descriptor is steered to the slice of its bearer. The slice delivers each bearer's packets in SN order, as described in the reorder rules below. The encapsulator then checks and encapsulates each delivered packet and it leaves on egress with

* the handle increased by one and the length decreased by one (the SDAP header is stripped),
* the SDAP byte, SN and bearer unchanged,
* bits 95:91 zero,
* the outer header in ``egr_hdr``.

Packets of one bearer leave in the order in which their slice delivers them. The order between different bearers is free. The handle wraps modulo 2\ :sup:`40`. With egress ready and no other traffic, an in-order packet that transfers on a leg at edge t transfers on egress at edge t + 13. The largest allowed latency of such a packet is 17 cycles.

The block sustains one packet per cycle on egress while all legs offer and egress is ready, for in-order traffic and for reordering in which the releases of one bearer meet in-order packets of another bearer, or of the releasing bearer itself, in the same slice, and for two bearers that release in turn. For example, a slice sends each of these patterns, repeated on one leg, at one packet per cycle (bearers A and B, each number counted from the bearer's next-to-deliver at the start of the repetition): A2 A1 B0 A0 B1 B2, A8 A7 A6 A5 A4 A3 A2 A1 B0 A0, A4 A3 A2 A1 A0 A5 A6 A7 A8 and A8 A7 A6 A5 A4 A3 A2 A1 B8 B7 B6 B5 B4 B3 B2 B1 A0 B0. Two kinds of traffic can still hold a slice below that rate. The first is a release of more than one packet that waits behind 16 or more in-order packets of another bearer. The second is a bearer whose next stores fall on slots that its own walk has still to read, so that its store entries wait for the walk (plan, Deferred write). The testbench's workload run measures both on one leg with egress ready and the timers out of the way (T_REORDER 0x7FFF, PRESCALE 0xFFFF). A2 A1 B0 A0 B1 ... B16 repeated moves 0.95 packets per cycle, A8 A7 ... A1 B0 A0 B1 ... B20 0.97, and A15 A14 ... A1 A0 A16 0.57, or 0.59 and 0.63 with A16 to A19 or A16 to A23 behind A0. A release of a single packet behind the same runs keeps one packet per cycle.

Each timer expiry can take two cycles of the slice's input, and each parked state word that the scan reads while every cycle has a cache miss can take one.

Reorder rules
-------------

SN arithmetic is modulo 2\ :sup:`18`. For a bearer with next-to-deliver ``next``, an arriving packet has the distance ``d = (SN - next) mod 2^18``. "Ahead" means ``0 < d < 2^17``. Each bearer has a 16-slot window. The slot of a packet is SN[3:0].

=========================== ===============================================================================================
Case                        Action
=========================== ===============================================================================================
bearer not set up           dropped, counted in INACTIVE
d = 0, slot empty           delivered; ``next`` advances; the stored run behind it is released at one packet per cycle
d = 0, slot full            dropped, counted in DUPLICATE (the slot is full only while a release is about to read it)
d >= 2^17 (behind)          dropped, counted in STALE
1 <= d <= 15, slot full     dropped, counted in DUPLICATE
1 <= d <= 15, slot empty    stored; highest-received becomes SN if the window was empty or SN is beyond it; if the timer
                            is stopped it starts, with the reorder point at highest-received + 1
16 <= d < 2^17              forced advance, counted in OVERFLOW: the stored packets below SN - 15 are released in order with
                            gaps skipped, ``next`` becomes SN - 15, the packet is stored, and the run from ``next`` is
                            released, the new packet included when the slots before it are full
``next`` reaches or passes  timer stopped; if packets remain stored it restarts with the reorder point at
the reorder point           highest-received + 1
timer expires               stored packets below the reorder point are released with gaps skipped, then the run from the
                            reorder point; the timer restarts if packets remain; counted in EXPIRY
=========================== ===============================================================================================

Whenever ``next`` passes a slot, by delivery, release or skip, that slot is emptied. A stored packet is delivered exactly once. A late packet is never dropped as stale when it arrives less than T_REORDER ticks after the first packet with a higher SN, unless a packet 16 or more ahead of ``next`` has forced the window past it.

A packet that reaches the slice while its own bearer's run is being released is classified against the state that the release steps taken so far have left. A copy of a packet still waiting in the run can therefore count as DUPLICATE, or as STALE once the run has passed it, and a packet far ahead can count as OVERFLOW where it would be stored after the run. The packets that leave are the same in every case.

The timer counts ticks of the slice's prescaler, one tick every PRESCALE + 1 cycles. A timer started at tick n expires when the tick count reaches n + T_REORDER, and never releases anything before that tick. Here n is the tick count in the cycle in which the slice applies the packet, or the expiry, that starts the timer. For a bearer held in the slice's state cache, with no other expiry of the slice pending and egress ready, the release begins within 32 cycles of the tick. Packets of the bearer that transferred on a leg before the tick are applied ahead of the expiry, so one of them that is still held in a leg buffer behind a packet for another slice delays the release until it has entered its slice. Each slice caches the states of 32 bearers, and a bearer that has been moved out of the cache is found by a scan of the state memory. The scan adds up to 70 cycles to that bound for each bearer of the slice that is out of the cache with packets stored.

A bearer is set up and torn down with the slice's COMMAND register:

* Setup makes the bearer active with ``next`` = SETUP_SN, an empty window and the timer stopped. Setup of an active bearer is refused with ``cfg_err`` and changes nothing.
* Teardown releases every stored packet of the bearer in SN order with gaps skipped, sends a marker behind the last one, and makes the bearer inactive. The write is acknowledged when the marker has passed the encapsulator. Every packet of the bearer that reached the slice before the command has then been dropped and counted, or has left on egress, or waits in the egress stage's two entries and is one of the next two egress transfers. For example, when a bearer with one packet stored is torn down while ``egr_ready`` is 0 and no other packet is in the block, ``cfg_ack`` comes while that packet is offered on egress. Teardown of an inactive bearer is acknowledged the same way and releases nothing. The marker never appears on egress.

After reset every bearer is inactive.

Encapsulation and drops
-----------------------

The checks below are made in this order, and a packet that fails one is dropped and counted in that check's counter only.

===================== ==================================================================== ================
Check                 Drop when                                                            Counter
===================== ==================================================================== ================
control PDU           D/C bit is 0                                                         DROP_CONTROL
length                length < 2 or length > 65,492                                        DROP_LENGTH
QoS flow              bit QFI of the bearer's allowed mask is 0                            DROP_QFI
tunnel                no valid tunnel entry has key {bearer, QFI} in either way             DROP_TUNNEL
===================== ==================================================================== ================

The tunnel key is 15 bits, ``key = {bearer[8:0], QFI[5:0]}``. Way 0 holds an entry at row H0(key) and way 1 at row H1(key):

* ``H0(key) = key[7:0] ^ {1'b0, key[14:8]}``
* ``H1(key) = key[14:7] ^ {key[0], key[1], key[2], key[3], key[4], key[5], key[6], 1'b1}``

When both ways hold a matching valid entry, way 0 is used. A tunnel entry is 128 bits:

======== =========================================
Bits     Field
======== =========================================
127      valid
126:112  key
111:80   TEID
79:48    remote IPv4 address
47:42    DSCP
41:26    UDP source port
25:0     stored and read back as written, not used
======== =========================================

For a forwarded packet with payload length ``P = length - 1`` the header is the following, with multi-octet fields in network order.

====== ======================================================================================================
Octets Content
====== ======================================================================================================
0-19   IPv4: 0x45, DSCP << 2, total length 44 + P, identification 0, flags and offset 0x4000 (DF), TTL register,
       protocol 17, header checksum, source LOCAL_IP, destination the entry's remote address
20-27  UDP: source port from the entry, destination port 2152, length 24 + P, checksum 0
28-39  GTP-U: 0x34 (version 1, PT, E), message type 0xFF, length 8 + P, TEID, sequence number 0, N-PDU number 0,
       next extension header type 0x85
40-43  PDU session container: 0x01, 0x10 (UL PDU session information), QFI in bits 5:0, next extension type 0x00
====== ======================================================================================================

The header checksum is the ones' complement of the ones' complement sum of the ten 16-bit words of octets 0 to 19, taken with the checksum field zero.

Each forwarded packet adds one to its bearer's packet count (24 bits) and P to its octet count (40 bits). Both wrap.

Register port
-------------

An access starts at an edge where ``cfg_req`` is 1, no access is open, and ``cfg_ack`` is 0. The requester holds ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until the edge at which it sees ``cfg_ack`` at 1, and may start the next access at the following edge. ``cfg_ack`` is 1 for exactly one cycle. Only one access is open at a time. ``cfg_err`` is 1 for an address that maps to no register, a write to a read-only register, and the refusals named below. A refused write changes nothing. A read of a write-only register returns 0 without error. Register bits that a table does not name read as 0 and are ignored on a write. Every counter named below without a width is 32 bits wide.

``cfg_addr[15:13]`` selects the unit and ``cfg_addr[12:0]`` is the word address inside it.

========== =============
[15:13]    Unit
========== =============
0          top
1 to 4     slices 0 to 3
5          encapsulator
6, 7       none (error)
========== =============

Top registers
~~~~~~~~~~~~~

======= ================ ==== ===== ====================================================
Address Name             Kind Reset Meaning
======= ================ ==== ===== ====================================================
0x000   ID               RO   —     0x554C_4101
0x001   STATUS           RO   —     bit 0: reset walk done in every unit
0x002   SCRATCH          RW   0     free for software
0x008   LEG0_PACKETS     RO   0     descriptors accepted on leg 0, wraps; 0x009 to 0x00B for legs 1 to 3
0x00C   EGRESS_PACKETS   RO   0     packets sent on egress, wraps
======= ================ ==== ===== ====================================================

Slice registers
~~~~~~~~~~~~~~~

======= ================ ==== ====== ================================================================================
Address Name             Kind Reset  Meaning
======= ================ ==== ====== ================================================================================
0x000   T_REORDER        RW   0x0100 reordering time in ticks, bits 14:0; 0 is taken as 1 and reads back as 0
0x001   PRESCALE         RW   0x0000 cycles per tick minus one, bits 15:0
0x002   SETUP_SN         RW   0      first ``next`` for a setup, bits 17:0
0x003   COMMAND          WO   —      bits 6:0 local bearer, bit 8 setup, bit 9 teardown
0x008   STALE            RO   0      stale drops, wraps
0x009   DUPLICATE        RO   0      duplicate drops, wraps
0x00A   OVERFLOW         RO   0      forced advances, wraps
0x00B   INACTIVE         RO   0      drops of packets of bearers not set up, wraps
0x00C   EXPIRY           RO   0      timer expiries, wraps
======= ================ ==== ====== ================================================================================

A COMMAND write with both or neither of bits 8 and 9 set is refused. A change of T_REORDER applies to timers started after it. A PRESCALE write restarts the prescaler, so the first tick of the new period comes PRESCALE + 1 cycles after the write, for running timers too. After an expiry the timer restarts with the reorder point at highest-received + 1.

Encapsulator registers
~~~~~~~~~~~~~~~~~~~~~~

============= ================ ==== ===== ==============================================================
Address       Name             Kind Reset Meaning
============= ================ ==== ===== ==============================================================
0x000         LOCAL_IP         RW   0     source IPv4 address
0x001         TTL              RW   64    IPv4 TTL, bits 7:0
0x002         DROP_CONTROL     RO   0     control PDUs dropped, wraps
0x003         DROP_LENGTH      RO   0     length drops, wraps
0x004         DROP_QFI         RO   0     QoS flow drops, wraps
0x005         DROP_TUNNEL      RO   0     tunnel misses, wraps
0x008         QOS_LO           RW   0     staging, allowed mask bits 31:0
0x009         QOS_HI           RW   0     staging, allowed mask bits 63:32
0x00A         QOS_CMD          WO   —     bits 8:0 bearer; bit 31 = 0 writes the staging mask to the bearer,
                                          1 reads the bearer's mask into the staging registers
0x010-0x013   TUN_W0 to TUN_W3 RW   0     staging, tunnel entry bits 31:0, 63:32, 95:64, 127:96
0x014         TUN_CMD          WO   —     bits 7:0 row, bit 8 way; bit 31 = 0 writes the staging entry,
                                          1 reads the entry into the staging registers
0x400-0x7FF   COUNTERS         RO   0     bearer b at 0x400 + 2b: low word, then 0x401 + 2b: high word
============= ================ ==== ===== ==============================================================

A bearer's counter word is 64 bits: packets in bits 23:0 and octets in bits 63:24. A read of the low word returns bits 31:0 and holds bits 63:32 of the same word, and a read of any high-word address returns the held half. After reset every allowed mask is 0 and every tunnel entry is invalid.

Where requests meet
-------------------

=============================================== ================================================================================
Requests                                        Outcome
=============================================== ================================================================================
QOS_CMD or TUN_CMD against packets in flight    The table access takes one cycle from the encapsulator's input. A packet that
                                                has passed the encapsulator's input before the request starts uses the old
                                                contents, and one that reaches it after ``cfg_ack`` the new. Packets in between may see either. A
                                                packet waiting in the encapsulator during a stall keeps the table data it was
                                                looked up with.
LOCAL_IP or TTL write against packets in flight A packet that left egress before the request was made carries the old value, and
                                                one that reaches a leg after ``cfg_ack`` the new. Packets in between may carry
                                                either, and once a packet carries the new value every later one does. Each
                                                header is built from one value of each register.
counter read against the bearer's packets       The value counts every packet of the bearer that left egress before the request
                                                was made, and none that reached a leg after ``cfg_ack``. Packets in between may
                                                or may not be counted. The acknowledge comes within 64 cycles of the request
                                                under any traffic.
setup or teardown against the bearer's packets  The command is ordered with the bearer's packets at the slice. A packet that
                                                transfers on its leg before the COMMAND request starts is handled before the
                                                command, and one that transfers after ``cfg_ack`` after it. Packets in between
                                                are free to go either way.
teardown against the bearer's timer falling due The same packets leave in the same order whichever comes first. EXPIRY may or
                                                may not count that expiry.
two legs with packets of one bearer             The order of the two legs is free. Each packet is handled by the reorder rules
                                                in the order the slice receives them.
counter read of a high word                     Returns the half held by the last low-word read of any bearer, including one
                                                made before a reset. Before the first low-word read after power-up the value is
                                                undefined.
=============================================== ================================================================================

Reset
-----

``rst_n`` is synchronous and active low. It must be held at 0 for at least 16 consecutive rising edges of ``clk``. That covers the reset pipeline to every unit and clears every handshake and access in flight. From the first edge at which ``rst_n`` is seen at 0, every ready output, ``egr_valid`` and ``cfg_ack`` are 0.

After ``rst_n`` rises, each unit walks its memories to clear the bearer states, the tables' valid bits and the counters. The walk, with the ready flops behind it, takes at most 310 cycles. Until it ends in every unit, every ``legN_ready`` stays 0 and no register access starts. The first access or transfer can happen at the first edge after the walk at which the ready or ``cfg_req`` is seen. An access open when reset is asserted is lost without ``cfg_ack``. The SCRATCH, timer and staging registers return to their reset values.

Reset during traffic loses every packet inside the block. Nothing is sent on egress after the edge at which ``rst_n`` is seen at 0 until new packets arrive.

Scan
----

``scan_en`` at 1 shifts every chain by one bit a cycle. Chains 0 to 3 are the top's own, 4 + 4s to 7 + 4s are those of slice s, and 20 to 23 are the encapsulator's. The chains are stitched in the layout. In the RTL the scan outputs are 0.
