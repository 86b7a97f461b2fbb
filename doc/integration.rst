Rajang-ULA integration notes
============================

The top ``ula_top`` holds four copies of the reorder slice ``ula_slice`` (``u_slice0`` to ``u_slice3``) and one encapsulator ``ula_encap`` (``u_encap``). Both partitions are hardened on their own and placed in the top as macros. This note gives their pins and the rules of the links between them.

Partition pins
--------------

Every partition has the same groups of pins.

===================== ===== ======= ==================================================================
Pin                   Dir   Width   Meaning
===================== ===== ======= ==================================================================
``clk``               in    1       clock tap of the top's tree
``rst_n``             in    1       reset from the top's reset pipeline, synchronous, active low
``in_valid``          in    1       input link valid
``in_ready``          out   1       input link ready, driven by a flop
``in_desc``           in    96      input descriptor
``mark``              out   1       slice only: mark request of an expiry or a command, one cycle, driven by a flop
``mark_bearer``       out   7       slice only: local bearer of the mark request, driven by flops
``held_upstream``     in    1       slice only: the top holds a packet for the slice
``marked_upstream``   in    1       slice only: the top holds a marked packet for the slice
``out_valid``         out   1       output link valid, driven by a flop
``out_ready``         in    1       output link ready
``out_desc``          out   96      output descriptor, driven by flops
``out_hdr``           out   352     encapsulator only: outer header, its fixed fields constant, the rest driven by flops
``out_init_done``     out   1       the partition's reset walk has ended, driven by a flop
``cfg_req``           in    1       register request, one cycle
``cfg_write``         in    1       1 for a write
``cfg_addr``          in    13      word address inside the partition
``cfg_wdata``         in    32      write data
``cfg_ack``           out   1       access done, one cycle, driven by a flop
``cfg_err``           out   1       access refused, with ``cfg_ack``
``cfg_rdata``         out   32      read data, with ``cfg_ack``
``scan_en``           in    1       scan shift enable
``scan_in``           in    4       scan chain inputs
``scan_out``          out   4       scan chain outputs, 0 in the RTL
===================== ===== ======= ==================================================================

Every input goes to a flop through at most a small amount of logic, and every output comes from a flop. The one exception on the input side is ``out_ready``, which gates the partition's output register directly. The budgets are in the plan.

Data links
----------

The links are leg register to distributor, distributor to slice, slice to merge, merge to encapsulator and encapsulator to egress. Each is valid/ready. The receiver holds a two-entry buffer (``ula_skid``) whose ready output is a flop that drives the sender's logic directly. A transfer happens only at an edge where valid and ready are both 1. Because ready comes from a flop, it can still be 1 at the edge where the buffer's output stalls, and the spare entry takes that transfer. No link has a register stage on the top's wires.

The descriptor on the links from the slices to the egress stage uses bit 91 as a marker flag. A marker carries its local bearer in bits 88:82 and zeros in bits 81:0 and 95:92. Its bits 90:89 repeat those of the slice's last packet since reset (0 before the first), and nothing downstream depends on them. The slice sends it behind the last packet of a bearer that is torn down. The merge and the encapsulator pass it in order, without table lookups, drops or counts. The egress stage removes it and tells the register hub. Every other descriptor has bits 95:91 at zero on these links, because the leg inputs clear them. A slice stores only bits 63:0 of a packet and rebuilds the rest, taking bits 90:89 from the packets it receives, which all carry its own number. On the link from the distributor to a slice, bits 95:92 are zero and bit 91 is the packet's mark.

Expiry marks
------------

A timer expiry must reach S1 of its slice behind every packet of its bearer that transferred on a leg before the tick at which the timer fell due. Such a packet can still be in a leg buffer, possibly behind a packet for another slice, in the distributor register or in the slice's input buffer, so the slice cannot count its way past them. Instead it has them marked.

When an expiry becomes pending, the slice raises ``mark`` for one cycle with the local bearer on ``mark_bearer``. In that cycle the top sets a mark flop beside every leg buffer entry and distributor register that holds, or is loaded with, a packet of that bearer, and the slice does the same for its input buffer. A mark moves with its packet from the leg buffer to the distributor register, and on ``in_desc[91]`` into the slice. Other packets enter unmarked. The mark flops are on the ungated clock, because the data registers beside them load only when their packet moves.

The top registers, for each slice, whether any of its entries holds a packet for the slice (``held_upstream``) and whether any holds a marked one (``marked_upstream``). The table gives the cycles from the edge at which the expiry becomes pending.

====== =========================================================================================
Edge   Event
====== =========================================================================================
-2     latest edge at which the tick that makes the timer due can come
0      expiry pending, ``mark`` high for the cycle that follows
1      marks set in the top and in the slice's input buffer
2      ``marked_upstream`` shows the top's marks
3      earliest edge at which the slice's clear flag is set, so the expiry takes S1 after it
====== =========================================================================================

The clear flag loaded at edge k + 1 is decided from ``marked_upstream``, which shows the top's marks after edge k - 1, and from the marks that the input buffer will hold after edge k + 1. A later request of another operation makes new marks only at the edge after its ``mark`` cycle, and the flag is not loaded in that cycle or the next. So a packet still marked in the top after edge k + 1 was marked there after edge k - 1 too, and the lag can delay an expiry but never lets it pass a marked packet. Until the flag is set, S1 takes packets as usual.

When ``held_upstream`` is low in the cycle before edge 0 and the slice's input buffer is empty after edge 0, every packet from before the tick has already passed S1. The slice then sends no request and the expiry takes S1 in the cycle after edge 0.

A setup or teardown from COMMAND is marked for in the same way. Edge 0 is then the edge at which the command arrives from the slice's register port, three edges after the top took the request, and the command takes S1 once its clear flag is set. An expiry and a command that ask for marks in the same cycle take turns, the expiry first. Both use the one mark bit, so each waits for every marked packet of the slice, which can delay it but not reorder it.

Register link
-------------

The register hub in the top decodes ``cfg_addr[15:13]`` and forwards one access at a time to the unit. It drives ``cfg_req`` for one cycle, with ``cfg_write``, ``cfg_addr[12:0]`` and ``cfg_wdata`` from flops held until the partition answers. The partition answers with ``cfg_ack`` for one cycle, with ``cfg_err`` and ``cfg_rdata`` valid in that cycle. A partition may take any number of cycles to answer.

A COMMAND write is acknowledged by the slice when S3 applies it, because a setup needs the bearer's active bit to decide ``cfg_err``. A command enters S1 behind every packet of its bearer that transferred on a leg before the request, however long such a packet waits upstream, because the slice has those packets marked as for an expiry (section Expiry marks). The top takes the request at least three edges before the command reaches the slice, so the marks of the command's edge 1 cover every such packet. For a teardown (bit 9), when that acknowledge has ``cfg_err`` at 0, the hub then waits for the egress stage to report the marker before it acknowledges at the top. A refused COMMAND sends no marker and is acknowledged at once. Only one teardown can be open at a time, because only one access is.

Reset and walk
--------------

The top registers ``rst_n`` through two flops and sends the result to every partition, which registers it once more. The flops behind the top's ready, ``egr_valid`` and ``cfg_ack`` outputs are also cleared by ``rst_n`` as it arrives, so that the ports close at the first edge of reset. Each partition clears its memories in a walk after reset and raises ``out_init_done`` at the end. Its ``in_ready``, ``out_valid`` and ``cfg_ack`` are 0 from the second edge at which its ``rst_n`` pin is seen at 0, and its ``in_ready`` stays 0 until the walk ends. The top's two flops only delay reset, so the interface's minimum of 16 edges applies at that pin too. The top keeps the leg ready outputs at 0 and starts no register access until every partition has raised ``out_init_done``.

Scan
----

Each level keeps its chains inside itself: four in each slice, four in the encapsulator and four in the top's own logic. The top connects ``scan_in`` and ``scan_out`` bits 4 + 4s to 7 + 4s to slice s, and bits 20 to 23 to the encapsulator. ``scan_en`` goes to every partition and to the test enable of every clock gate.
