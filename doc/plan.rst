==========================
kenyaite-noc design plan
==========================

kenyaite-noc connects sixteen L2 slices of a GPU to sixteen HBM3
pseudo-channels. Requests cross a two-stage butterfly of radix-4 switches,
and read responses come back through a mirrored two-stage butterfly. The
network clock is the HBM3 pin rate of 4.8 Gb/s divided by four, 1.2 GHz
(833 ps), so one 128-bit response port carries the 19.2 GB/s of one
pseudo-channel. A six-stack GPU carries twelve instances, each serving 16 of a
stack's 32 pseudo-channels.

We build the block on ASAP7 as one hardened partition, ``noc_quad``, placed
four times in a row (``u_quad0`` to ``u_quad3``, west to east), and a top
level, ``kenyaite_noc``, that holds the channel adapters, one register on
every link between partitions, and the register port. The GPU carries 48
copies of the partition, which is why its area gets the most attention in
this plan.

The ports, the register map and the rules that a requester, a channel and
software must follow are specified in the *kenyaite-noc interface* document.
This plan covers the inside of the block.


Function
========

A requester port belongs to an L2 slice and a channel port to an HBM3
pseudo-channel. Port ``p`` and channel ``c`` live in partition ``p >> 2`` and
``c >> 2``, and the adapter of channel ``c`` sits at the top directly under
that partition. Each partition holds one switch of each stage for requests
and one of each stage for responses, so a request crosses at most one link
between partitions on its way to the channel, and a response at most one on
its way back.

The ingress picks the channel from the sector address (``addr[39:5]``) with
four 35-bit XOR masks::

    channel[j] = ^(sector & mask[j])      j = 0 .. 3

The defaults spread consecutive sectors over all sixteen channels.

=======  =================  ==============================================
Mask     Default            Sector bits that feed the channel bit
=======  =================  ==============================================
mask0    ``35'h111111111``  0, 4, 8, ... 32
mask1    ``35'h222222222``  1, 5, 9, ... 33
mask2    ``35'h444444444``  2, 6, 10, ... 34
mask3    ``35'h088888888``  3, 7, 11, ... 31
=======  =================  ==============================================

``channel[3:2]`` names the destination partition and ``channel[1:0]`` the
channel within it. The butterfly uses relative slots so that one partition
netlist serves all four places. Partition ``p`` sends to partition
``(p+k) mod 4`` on output slot ``k`` and receives from partition
``(p+k) mod 4`` on input slot ``k``. Slot 0 stays inside the partition. The
request stage 1 routes on ``(channel[3:2] - part_id) mod 4`` and the request
stage 2 on ``channel[1:0]``. The response stages do the same with
``port[3:2]`` and ``port[1:0]``.

For example, port 5 reads sector ``0x13`` (address ``0x260``). Under the
default masks the channel is ``0x3 ^ 0x1 = 2``, which lives in partition 0.
Partition 1 sends the read on output slot 3 (west), and partition 0 receives
it on input slot 1. The response goes from partition 0 on slot 1 (east) and
arrives in partition 1 on input slot 3, where the stage 2 sends it to local
port 1.

===========================  ======  ===============  =========================================
Unit                         Level   Count            Function
===========================  ======  ===============  =========================================
``noc_ingress``              quad    4 per quad       Input register at the pin, hash, header
                                                      stamping and read tags
``noc_switch``               quad    4 per quad       Request stages 1 and 2, response stages
                                                      1 and 2
``noc_rob``                  quad    4 per quad       Reorder buffer and response output
                                                      register at the pin
``noc_quad_regs``            quad    1 per quad       Copy of CTRL.enable and the hash masks,
                                                      counters of its own four ports
``noc_channel_adapter``      top     16               Landing slots, request and response
                                                      registers at the channel pins
``noc_link_stage``           top     12               One register on every flit, valid and
                                                      credit of a link between partitions
``noc_regs``                 top     1                Register port on ``reg_clk``, drives the
                                                      configuration bus
===========================  ======  ===============  =========================================

Every switch has four inputs and four outputs. Each input has a flit buffer
of ``FLIT_BUFFER_DEPTH`` entries (3 planned, 2 to 4 allowed), and each output
has a round-robin arbiter, a credit counter and an output register. The grant,
the credit decrement and the crossbar steer into the output register all
happen in one cycle, so an output can take a flit every cycle. A flit written
into an input buffer leaves one cycle later at the earliest.

Request inputs are first in, first out, and a request switch holds an output
from a write header until its fourth data beat has passed. A response input
offers its oldest entry whose output has a credit, since the reorder buffer
restores the order anyway. The response stage 2 keeps no credits towards the
reorder buffer because every tag owns its sector there.

A read takes the next of 64 tags of its port, in order, starting at tag 0
after each network reset, and may leave the stage-1 input buffer only while
fewer than 64 reads of the port are outstanding. A read that finds no free
tag waits at the head of the buffer, and the port's credits are held back
behind it. The reorder buffer writes each response beat at ``{tag, beat}``
and drains the oldest tag in order, freeing the tag as it goes.

The channel adapter reserves one of 32 landing slots when it issues a read,
and the slot number travels to the channel in the request header. The
channel answers with the slot number, the adapter lands the beat in that slot
and sends it on into the response network with the port and tag it kept for
the slot. A read that finds no free slot waits at the head of the adapter's
input buffer. The adapter can always land what the channel returns, so it
returns each ``hbm_rsp`` credit as soon as the beat is landed.

Within one requester port, requests leave in order and read responses
return in request order. A request to one sector always takes the same path,
and every buffer on that path is first in, first out, so a read after a
write from the same port to the same sector sees the write. Order between
ports is free.


Flit formats
============

A request flit is 72 bits. A read is one header flit. A write is a header
followed by exactly four data beats on the same link, not necessarily in
consecutive cycles, and is posted, so it gets no response.

===========  ========  ====================================================
Bits         Field     Meaning
===========  ========  ====================================================
[71]         write     1 for a write header, 0 for a read
[70:36]      sector    ``addr[39:5]``, the 32-byte sector address
[35:32]      channel   hash result, stamped by the ingress
[31:28]      port      source port, stamped by the ingress
[27:22]      tag       read tag, stamped by the ingress (0 for writes)
[21:17]      slot      landing slot, stamped by the adapter at ``hbm_req``
                       for reads (0 for writes, and 0 inside the network)
[16:0]       reserved  carried unchanged to the channel
===========  ========  ====================================================

A requester drives 0 in the channel, port, tag and slot fields, and the block
ignores what it drives there.

===========  ============  ================================================
Bits         Field         Meaning
===========  ============  ================================================
[71:64]      byte enables  bit ``i`` enables byte ``i`` of the data
[63:0]       data          beat ``b`` (0 to 3) carries sector bytes ``8b``
                           to ``8b+7``
===========  ============  ================================================

A response flit is 140 bits, and a 32-byte read returns exactly two of them.

===========  ======  ======================================================
Bits         Field   Meaning
===========  ======  ======================================================
[127:0]      data    beat 0 carries sector bytes 0 to 15, beat 1 bytes 16
                     to 31
[128]        beat    0 or 1
[134:129]    tag     the port's read tag. At ``hbm_rsp`` the channel drives
                     the 5-bit slot in [133:129] and 0 in [134]
[138:135]    port    destination port. The channel drives 0 at ``hbm_rsp``
[139]        error   the channel's error flag for this beat
===========  ======  ======================================================


Link protocol
=============

Every link, inside the block and at its ports, carries ``valid`` and a flit
one way and a one-bit ``credit`` the other way. One credit stands for one
buffer entry. The sender starts with no credits after reset and sends only
while it holds one. The receiver returns one credit for each entry it frees,
at most one a cycle, and at the start it returns one credit for each of its
entries, also one a cycle.

No credit leaves any unit before cycle 16 after ``rst_n`` rises at the pin,
and the requesters and channels follow the same rule. Because every unit
leaves reset on the same edge well before that (see `Clocks and resets`_), no
credit ever reaches a counter that is still in reset. The ``l2_req`` credits
wait in addition for CTRL.enable (see `Network reset and hash masks`_). The
exact cycle numbering and the credit counts at the ports are given in the
interface specification.


Pipeline
========

The request path takes 7 cycles without contention, against a limit of 8. A
flit that the block samples at ``l2_req`` on edge ``e`` is sampled by the
channel at ``hbm_req`` on edge ``e+7``.

=====  =====  ============================================================
Cycle  Level  Register
=====  =====  ============================================================
1      quad   ingress input register at the pin
2      quad   hash and tag, written into the stage-1 input buffer
3      quad   stage-1 arbitration, credit and crossbar, output register
4      top    link register (cross links only, so a local request takes 6)
5      quad   stage-2 input buffer
6      quad   stage-2 output register
7      top    adapter slot reservation and channel credit, output
              register at the ``hbm_req`` pin (its input buffer is passed
              through when empty)
=====  =====  ============================================================

The response path takes 11 cycles for the oldest outstanding read of a port,
against a limit of 13, counted from the block sampling ``hbm_rsp`` to the
requester sampling ``l2_rsp``.

=====  =====  ============================================================
Cycle  Level  Register
=====  =====  ============================================================
1      top    adapter input register at the pin
2      top    landing macro write
3      top    landing macro read, output straight to the partition
4      quad   response stage-1 input buffer
5      quad   stage-1 output register
6      top    link register (cross links only, so a local response
              takes 10)
7      quad   stage-2 input buffer
8      quad   stage-2 output register
9      quad   reorder macro write
10     quad   reorder macro read
11     quad   output register at the ``l2_rsp`` pin
=====  =====  ============================================================

Nothing bypasses a macro, and a macro word is never read in the cycle it is
written.

Credit loop and throughput
--------------------------

A cross link's credit loop is four cycles long. The sender's output
register, the link register and the receiver's stage-2 buffer carry the flit.
The receiver drives ``credit`` from its dequeue with no register in the
partition, the link register carries it back, and the sender's grant uses the
credit in the same cycle it leaves the link register. The local slot 0 path
has a single credit register between the stage-2 input and the stage-1
output instead. The two wrapping links (``u_link_0_3`` and ``u_link_3_1``)
carry their credits through a second register, because their 534 um credit
wires do not fit one cycle's two legs (see the top floorplan), so their
loop is five cycles.

With three entries, a cross link therefore carries at most 0.75 flits a
cycle, and a wrapping link 0.6. Under uniform random 32-byte reads at the
required 0.4 beats per port per cycle, each partition's four ports take 1.6
beats a cycle, a quarter of them from each partition, so every response
cross link carries 0.4 beats a cycle on average. Bursts and contention at the stage-2 outputs raise the load
locally. The short loop and the oldest-eligible response inputs are both
needed to keep the margin, and the buffer depth is confirmed with the
reference model before the switch RTL is fixed.

The reference model (``model/noc_model.py --table``, seed 1, a window of
20,000 cycles after 2,000, channels that answer after 20 cycles) gives the
workload figure in read beats per port per cycle for each buffer depth:

=====  ===========  ========  ========  ========  ===========  ===========
Depth  Oldest       FIFO,     FIFO,     FIFO,     Oldest       Oldest
       eligible,    4-cycle   5-cycle   6-cycle   eligible,    eligible,
       4-cycle      loop      loop      loop      5-cycle      6-cycle
       loop                                       loop         loop
=====  ===========  ========  ========  ========  ===========  ===========
2      0.322        0.306     0.252     0.217     0.273        0.234
3      0.438        0.411     0.363     0.318     0.395        0.353
4      0.479        0.456     0.430     0.392     0.459        0.435
=====  ===========  ========  ========  ========  ===========  ===========

The design point (three entries, oldest-eligible response inputs, a
four-cycle loop) clears 0.4 by about 9%, and two entries fall short whatever
the inputs do. The first-in first-out figures come out about 0.02 below the
ones quoted above, with the same trend. Note that the figure also depends on
the channel latency, because a landing slot is held from issue until both
beats have left the adapter, so 32 slots bound the reads in flight per
channel. At three entries the model gives 0.407 with channels that answer
after 100 cycles and 0.387 after 120 cycles. The second credit register on
the wrapping links costs about 0.01 (below), so the 0.4 goal holds for
channel latencies up to about 90 cycles. The bench's
workload uses channels that answer after about 20 cycles.

The second credit register on the wrapping links costs about 0.01
(``model/noc_model.py --long-links``, seeds 1 to 3). The same register on
``u_link_2_2`` and ``u_link_3_2``, which span three partitions, would take
the figure under 0.4 with channels that answer after 100 cycles, which is
why those two keep a single credit register:

===========================  ==================  ==================
Five-cycle loops             Channels after 20   Channels after 100
===========================  ==================  ==================
none                         0.436 to 0.439      0.407 to 0.411
wrapping links               0.427 to 0.430      0.400 to 0.407
wrapping and spanning links  0.415 to 0.421      0.392 to 0.396
===========================  ==================  ==================


Memories
========

=====================  ==========  ============  ===========  ====================  =====
Macro                  Count       Size (um)     Words        Use                   Power
                                                                                    (mW)
=====================  ==========  ============  ===========  ====================  =====
fakeregfile_128x64     32          8.36 x 33.6   128 x 64     reorder buffers, two  4.0
                       (8 a quad)                              per port
fakeregfile_64x64      32 (top)    8.36 x 28.0   64 x 64      landing buffers, two  2.5
                                                               per channel
=====================  ==========  ============  ===========  ====================  =====

The two macros of a port sit side by side and hold data bits [63:0] and
[127:64] of 64 sectors of two beats, addressed by ``{tag, beat}``. The two
macros of a channel hold 32 sectors the same way, addressed by
``{slot, beat}``. The write mask is tied high. The macros are reached only
through the wrappers ``sram_128x64`` and ``sram_64x64``, where read data
appears after the edge that samples the read enable and holds until the next
read.

Both macros have all their pins on the west edge on M4 and block M1 to M4
over their whole area. They come with a single typical Liberty view, so
sign-off derates them by 10%, and every timing and power figure that rests
on them is an estimate. They have no GDS and no usable simulation model, so
the project writes its own behavioural models. The power figures in the
table are the specification's assumptions.


Clocks and resets
=================

=============  ======  ==================================================
Clock          Period  Use
=============  ======  ==================================================
``clk``        833 ps  every unit, including the network side of
                       ``noc_regs``
``reg_clk``    10 ns   the register port side of ``noc_regs`` only
=============  ======  ==================================================

The two clocks are asynchronous. The register request crosses into ``clk``
through a two-flop ``sync_cell``, and the internal acknowledge crosses back
the same way. The request is offered to ``clk`` only until ``reg_ack``
rises, so an access is never started twice. Address, write data and read
data need no synchroniser because the four-phase handshake holds them
stable while they are sampled.
In scan shift both clocks run at 10 ns.

Every register uses a synchronous reset, because the ASAP7 scan flops have
no asynchronous reset. The only exceptions are the two flops inside each
``reset_sync``, which assert asynchronously and release synchronously, and
which pass the pin straight through when ``test_mode`` is 1. The domain's
reset is ORed into every ``clock_gate`` enable, so a gated register still
loads its reset value.

The network reset goes from the ``rst_n`` pin through one ``reset_sync`` in
the top, then through one top flop for each consumer (the four partitions and
the top logic), then through one more flop (inside each partition, and a
second top flop for the top logic). The depth is four everywhere, so every
unit of the network leaves reset on the same edge. Counting edge 0 as the
first rising edge of ``clk`` at which the pin reads 1, the logic makes its
first load out of reset at edge 4. Each partition and the top count cycles
from that release into ``link_ready``, which lets the first credits out in
cycle 16.

A network reset alone drops every flit, tag and landing slot in flight,
returns the hash masks to their defaults, clears CTRL.enable and the
counters. The requesters and channels reset their own link state with it,
and a channel drops every request it accepted before the reset, so that no
stale slot number ever comes back.

The network reset reaches the ``reg_clk`` side of ``noc_regs`` only through
synchronisers, since a ``reset_sync`` there would put the reset's
asynchronous edge on ``reg_ack`` and the ``reg_rdata`` load. Two registered
levels on ``clk`` cross. One covers the reset and the exchange below, and
holds back ``reg_ack``. The acknowledge passes two registers more than this
level on its way to ``reg_ack``, so one that the reset caught in its
synchroniser never reaches the host. The other is a notice with a
four-phase handshake of its own. It is raised once the reset is over, and
the ``reg_clk`` side marks the request that it holds when it takes it. The
``clk`` side starts no access until the echo of the notice has come and
gone, so a marked CTRL write is always applied with enable cleared. The
rules that this gives software are in the interface specification,
'Network reset'.

No request can be pending while ``reg_rst_n`` is low, so a network reset
that is over before the port is released sends no notice. The ``clk`` side
follows the ``reg_rst_n`` pin itself through a two-flop synchroniser for
this, since the port's own ``reset_sync`` lets go some ``reg_clk`` cycles
after the pin, and the host may raise its first request at once. A network
reset that begins after the release, or is still on when the synchronised
pin reads 1, sends its notice as before. A register-port reset alone
therefore never marks the first CTRL write after it, and neither does a
network reset that ended long before the port's release at a start.

A register-port reset alone abandons the handshake in flight (see
*kenyaite-noc interface*, 'Register-port reset', for ``reg_ack``). The
network keeps running and keeps its masks and CTRL.enable.

Network reset and hash masks
----------------------------

The masks decide which channel holds each sector. A network reset returns
them to their defaults, but the HBM contents stay where the programmed masks
put them, so traffic must never restart under the default masks. CTRL.enable
guards against this:

* ``rst_n`` clears CTRL.enable.
* The ``l2_req`` credits, including the initial ones, are returned only
  while enable is 1, which software sets after it has reprogrammed the masks.
* Mask writes are accepted only while enable is 0, and are acknowledged and
  ignored otherwise.
* A mask write left pending by the reset completes after cycle 16, while
  enable is still 0, so it never lands in live traffic.
* A CTRL write left pending by the reset is applied with enable cleared,
  because software that issued it before the reset has not reprogrammed the
  masks yet.

The software sequence is given in the interface specification.


Scan and clock gating
=====================

The design has full scan. The flops are swapped to SDFH scan flops, and the
chains are stitched in order of location. Each partition has four
chains, and the top adds four ``clk`` chains and one ``reg_clk`` chain, 21
chains in all at the top pins (``scan_in[4q+3:4q]`` for ``u_quadq``,
``[19:16]`` for the top's ``clk`` chains and ``[20]`` for the ``reg_clk``
chain). The ``sync_cell`` and ``reset_sync`` flops stay out of the chains.

Clock gates (``clock_gate``, one ICGx1 each) sit on the buffer entry enables
and on the counters. Their test enable is ``scan_en``, so every gated flop
shifts.

Once the clock tree stands, each chain is cut into runs of 48 neighbouring
flops, and each run is put in a new order: the flops of one clock gate
together, gates in order of their mean arrival, and within a gate from the
latest clock to the earliest. A shift from one gate's flop into another's
has the early and late derates on about 250 ps of clock path that the two
do not share, and needs a hold cell even when the launching flop is
clocked a few ps later. Under one gate the shared path leaves enough.


Implementation targets
======================

=========================  ================================================
Item                       Target
=========================  ================================================
Setup corner               SS, 0.63 V, 100 C
Hold corners               SS and FF
Clock uncertainty          25 ps setup, 8 ps hold
Modes                      ``func``, and ``shift`` with both clocks at 10 ns
Partition                  near square, 56% utilization, routing M1 to M5
Top                        routing M1 to M7, M8 and M9 for power
SLVT cells                 at most 28% at each level
=========================  ================================================

The port budgets of the top are listed with the ports in the interface
specification, and the budgets at the partition boundary are derived below.


Floorplan
=========

Partition
---------

The data flow runs from north to south for requests and back for
responses. The ``l2_`` pins are on the north edge in port order, and the
``ch_`` pins on the south edge in channel order, together with the
configuration bus, clock, reset, scan and ``part_id``. The cross links use
the east edge (output slot 1, input slot 1, output slot 2) and the west edge
(output slot 3, input slot 3, input slot 2), and their pins stay in the
southern two thirds of those edges, close to the switches.

The eight reorder macros sit in a row just below the north pin band, in four
mirrored pairs, one pair under each port. The two macros of a pair face each
other with their pin edges across a logic channel of at least 10 um, which
holds the reorder logic. The request wires from the north pins cross the
macros on M5. The ingress and the response stage 2 of each port sit close to
its macro pair and the north edge registers, the four switches in the middle,
and the request stage 2 and response stage 1 in the south beside the channel
pins. The ``l2_`` registers sit at the pins with no logic in between.

Top
---

The top is 564.192 x 233.28 um. A 67 um strip along the south edge holds
the 16 channel adapters in channel order, each under its partition, with
their landing macros in a row facing the adapter logic, the ``hbm_``
registers along the south edge, and ``noc_regs`` under the middle
channel. The partitions sit above the strip in a row, with 10 um channels
between them, a 10 um margin at the west end, a 20 um margin at the east
end and a 40 um margin along the north edge. Each top ``l2_`` pin is directly above its
partition pin. The north margin holds the ``l2_`` port buffers and is also
the route of the late change, whose pins stand on the east edge beside it.

The link registers sit in the channels between partitions. Each register
goes to the channel nearest its balance point, the point that splits the
distance between its source and destination pins in proportion to the time
each leg has. A leg into a register gets what the source's output budget
leaves the outside, less the 25 ps uncertainty and 20 ps of setup. A leg
out of a register gets the destination's input budget less 90 ps for the
clock to output and the first driver, and a leg between two registers gets
the period less both, 698 ps. At the 0.95 ps/um that the placement
estimates for a buffered wire:

==========  ==========  ==========  ===========  ====================================
Registers   Leg in      Leg out     Longest      Balance point
                                    wire
==========  ==========  ==========  ===========  ====================================
Flits       455 ps      310 ps      805 um       0.595 of the way from the sender
Credits     255 ps      160 ps      437 um       0.614 of the way from the receiver
==========  ==========  ==========  ===========  ====================================

The credits are the hard part. The receiver's credit output leaves only
its 300 ps output budget to the outside of the partition, and the sender's
credit input only 250 ps, because both ends are logic of the same cycle
(see the port budgets below). The two wrapping links, ``u_link_3_1`` from
the east edge of ``u_quad3`` to the west edge of ``u_quad0`` and
``u_link_0_3`` back, run 534 um, and their credits need about 507 ps
against 415 ps wherever the register stands. The partition cannot give
more, because its own credit paths are within about 10 ps of these budgets
(see the partition closure record). These two links therefore carry their
credits through two registers (``CREDIT_STAGES`` of ``noc_link_stage``),
with legs of 255, 698 and 160 ps, whose balance points lie 0.229 and 0.856
of the way from the receiver, and their credit loop is five cycles (see
`Credit loop and throughput`_).

The links that span three partitions, ``u_link_2_2`` and ``u_link_3_2``,
run 398 um and keep one credit register. Their credits need 378 ps of the
415 ps, but the balance point lies 18 um inside a partition, so the leg into
the register in the nearest channel is 264 to 271 um across the channel's
region. That is 250 to 257 ps against 255 ps at the plan's 0.95 ps/um, and
229 to 235 ps at the 0.87 ps/um that the placed top with its clock tree
measured on ``u_link_2_2``'s credit into the middle channel (see the top
review record). These two legs have the least margin of any, and are the
first thing to check on the routed top. A second register on them as well
would cost throughput under slow channels (see `Credit loop and
throughput`_).

For the wrapping link from ``u_quad3`` to ``u_quad0`` the flits stand in
the middle channel, 267 um from each end, and the credits in the channels
next to ``u_quad0`` and to ``u_quad3``, 131 um from each end and 272 um
apart. The floorplan script places each register this way, by a placement
region over its channel, which gives:

=================  ==========================================================
Channel            Link registers (``u_link_P_K``, from quad ``P`` slot ``K``)
=================  ==========================================================
quad 0 to quad 1   flits and credits of ``u_link_0_1`` and ``u_link_1_3``;
                   flits of ``u_link_2_2``; credits of ``u_link_0_2``;
                   credits next to the receiver of ``u_link_3_1`` and
                   next to the sender of ``u_link_0_3`` (652 flops)
quad 1 to quad 2   flits and credits of ``u_link_1_1`` and ``u_link_2_3``;
                   flits of ``u_link_0_2``, ``u_link_0_3``, ``u_link_3_1``
                   and ``u_link_3_2``; credits of ``u_link_1_2`` and
                   ``u_link_2_2`` (1,292 flops)
quad 2 to quad 3   flits and credits of ``u_link_2_1`` and ``u_link_3_3``;
                   flits of ``u_link_1_2``; credits of ``u_link_3_2``;
                   credits next to the receiver of ``u_link_0_3`` and next
                   to the sender of ``u_link_3_1`` (652 flops)
=================  ==========================================================

Every other leg has room. The longest are 267 um (254 ps): the flits of the
wrapping links on both sides, and the flits of ``u_link_2_2`` and
``u_link_3_2`` on the sender's side, whose budget is 455 ps. The other
credit legs into a register are at most 141 um (134 ps of 255 ps), and the
wrapping links' legs 131, 272 and 131 um. A link stage holds 216 flops for
its flits, valids and credits, and the wrapping links two more. The middle
channel holds six stages' flits, 1,292 SDFHx1 flops of 0.36 um2, 465 um2 in
the 1,146 um2 of its region (6.9 um between the taps' halos, from the strip
to the top of the north margin). The wrapping links' flits would also meet
their legs in the outer channels (403 um, 383 ps of 455 ps on the sender's
side), which would take 428 flops out of the middle channel.

The cross links run over the partitions on M6 and M7 and may use their full
height.

``noc_regs`` stands in the strip under the middle channel, between the
landing macros of adapters 7 and 8 and above the ``clk`` and ``rst_n``
pins, held there by a placement region like the link registers. Its
``cfg_`` bus is one net to all four partitions, whose ``cfg_`` pins stand
near the middle of each south edge (x = 66 to 72, 203 to 209, 339 to 345
and 475 to 481 um, fixed in the partition's build), and each partition's
400 ps budgets must hold at all four places. Left to itself, the placer put
``noc_regs`` at the west end beside its own pins, over 400 um from
``u_quad3``'s ``cfg_`` pins. In the placed top of the second tree the path
from ``cfg_wdata[9]_reg`` to ``u_quad3`` runs 458 um and takes 572 ps from
the register's clock against the 400 ps of the budget. It passes the top's
timing only because the partition's own ``cfg_`` inputs have about 113 ps
to spare inside it. From the middle the farthest ``cfg_`` pins are about
215 um away, some 205 ps of wire, so about 295 ps with the clock to output
against 400 ps on the way in, and 205 ps against 355 ps for ``cfg_rdata``
on the way back. The register port
pins stay on the west edge, and the 270 um to them is covered by their
4 ns budgets on ``reg_clk``. A pipeline register on the ``cfg_`` bus at
each partition would also close these paths, at the price of about 300
flops and two more cycles for every register access.

Late change
-----------

A revision of the SoC floorplan moves the ``l2_`` pins of ports 8 to 11,
which belong to ``u_quad2``, from the north edge to the east edge, in the
same order, and raises the ``l2_`` budgets to 400 ps. On the east edge the
order runs from south to north: port 8 takes the rows nearest the
partitions and port 11 the top of the margin, and within a port the pins
keep their order, the westmost going furthest south. Over a partition the
top has only M6 for horizontal wires, and the cross links already take more
than half of it over ``u_quad2``, so the moved bundle runs in the north
margin on M2, M4 and M6, about 300 um from the east edge to ``u_quad2``. The
base keeps the ``l2_`` port buffers of ports 8 to 11 beside ``u_quad2``, and
the change reuses them as the last repeater of each wire.

The partition does not change in the late change. Its ``l2_`` budgets of
650 ps already allow for the route across the top (see *Port budgets at the
partition boundary*), so both revisions hold the same routed partition, and
the partition needs no sign-off configuration of its own for the change.
Only the top changes. A script edits the base's routed top into a new
database (``eco/kenyaite_noc.tcl``, ``make eco``), and the result has a
sign-off configuration of its own beside the base's, with the same locked
limits and a frozen comparison against the base.

A moved wire runs west along the margin at its pin's height and drops to
its partition pin, so its length is its distance from the east edge plus
its height above the partitions. Port 8's pins lie furthest west
(x = 283.7 to 313.6 um), so it takes the lowest rows. Its longest wire is
then 281 um, against 320 um with port 8 at the top of the margin and the
order turned through the corner, and the worst wire of ports 9 to 11 is
shorter. The partition's 650 ps budget leaves the top 250 ps from the east
pin to the partition pin. At 0.95 ps/um the 281 um take about 267 ps, and
at the 0.80 to 0.87 ps/um that the placed top's repaired long links reach
(top review record) 225 to 245 ps. The partition cannot lend any, because
its ``l2_req`` inputs keep only about 10 ps after their hold buffers.

Each moved wire gets a repeater at the east end of the rows, within 3 um of
its pin, and further ones in columns 70 um apart to the west, down to 20 um
short of its old port buffer. The old buffers lie 156 to 282 um from the
east edge, so a wire gets two to four repeaters, about 2,900 in all if the
pins are spread evenly over the partition's width, and no stretch of wire
is longer than 90 um. The trial of the script on the placed top with its
clock tree added 2,872 (run record *Late change*, at dd5ac2b), with port 8
at the top of the margin. The specification allows 15% of the top's own
instances to be added, resized or moved, about 14,600 of the 97,061 cells
of the last routed top (7d2a34e). The change must fit in that. Repair of
the moved links may resize every repeater and the 864 old port buffers,
and each filler cell taken out of a repeater column and put back counts as
changed, which leaves the filler the rest:

=====================================  ============
Change                                 Instances
=====================================  ============
Repeaters                              about 2,900
Cells resized by repair, at most       3,800
Filler out and back, at most           7,900
Total                                  14,600
=====================================  ============


Power grid
==========

In the partition, M1 and M2 rails follow the cell rows, and M5 straps run
from the south edge to the north edge, a VDD and a VSS strap every 5.4 um
(0.12 um wide, 23 of each). The M5 straps are the supply pins. Each rail
meets every strap of its net through a via stack from M2 to M5, and the
reorder macros connect from their M4 supply bars to the M5 straps that pass
over them. There are no M3 or M4 straps, so those layers are left to the
signal routes.

In the top, M8 and M9 form a grid over the whole die. Via stacks drop from
it onto every M5 strap of each partition at 4, 16, 28, ... 112 um up the
partition (every 12 um) and at 123 um. The M8 straps run in pairs there,
VDD 1 um below each point and VSS 1 um above it, so each of the 23 straps
of a net gets eleven stacks, 253 a net in each partition. The last point is
11 um above the one before it, which keeps its pair inside the 126.144 um
outline. The 12 um pairs continue down through the south strip, where they
feed the landing macros' straps, and stop at the point 10.96 um above the
die's edge, the lowest point on their pitch whose pair lies inside the core
(which starts at 1.08 um). The ``hbm_`` registers in the strip's lowest rows
would then be up to 9 um of M5 from a stack, so one more pair stands at
2.96 um, where the VDD strap (1.16 to 2.76 um) is the lowest that keeps
inside the core. That pair stays where it is if the points move, and is
left out if the pitch comes within 6 um of it. The north margin has one
pair at its middle. The stacks' positions are listed in the partition's
sign-off configuration, which feeds the partition's analysis there. The top's own cell areas in the
south strip, the channels and the margins have M1 and M2 rails tied up to
the same grid.

A stack from M5 to M8 has eight cuts on each of V5, V6 and V7, 0.078 um
apart, under a 0.6 um M6 and M7 pad. Across the whole 1.6 um M8 strap the
pads were 1.536 um tall, over the deck's 0.64 um limit for an M6 shape
(M6.W.2), and they closed 26 M6 tracks a row (see the sizes below); 0.6 um is
within the limit and is not an even multiple of the 32 nm minimum width
(M6.W.3). The price is resistance. With the platform's figures (11.8 ohm a V5
cut, 8.2 ohm a V6 or V7 cut) a stack has 3.5 ohm instead of 1.4 ohm. At a
partition's 106.5 mW (169 mA over 253 stacks, 0.67 mA each) a stack drops
about 2.3 mV, 0.37% of 0.63 V, before the M8 and M9 grid adds its own. With
the earlier four rows (92 stacks a net) the same stack dropped 6.4 mV, and
the top's own drop estimate read 1.44% at the stacks, over the top's 1.0%
share.

The partition's analysis feeds each strap at the stacks themselves, VDD
1 um below each point and VSS 1 um above it. The M5 between a stack and its
point therefore counts in the partition's share, and the two shares meet at
the bottom of each stack. Fed at the points instead, the analysis left that
1 um out, but not as a series drop of 2.6 mV (3.9 ohm at a stack's full
0.67 mA), because a stack's current leaves it both ways along the strap:
moving every source by 1 um shifts the pattern of drops along the strap.
What it changes is where the rows fall against the reorder macros
(y = 83.2 to 116.8 um), and that decides where the points are. The flow's
own analysis of the partition's global route (7922ddc, typical power)
reads:

=====================================  ================  ================
Sources                                VDD               VSS
=====================================  ================  ================
At the points 6 to 114 um and 123 um   1.83% (12.8 mV)   1.83% (12.8 mV)
At the stacks, points 6 to 114 um      1.72% (12.0 mV)   2.04% (14.3 mV)
At the stacks, points 4 to 112 um      1.74% (12.2 mV)   1.74% (12.2 mV)
=====================================  ================  ================

The worst node on both nets is the register file
``g_port[1].u_rob/u_ram_hi``. With the points at 6 to 114 um, the VSS
stacks at 91, 103 and 115 um left the macro row's lower end 7.8 um from its
nearest VSS stack, and VSS read 2.04%, over the 2.0% share. The points
therefore stand 2 um lower, at 4, 16, ... 112 um, with 123 um as before.
The VSS stacks over the row are then at 89, 101 and 113 um and the VDD
stacks at 87, 99 and 111 um, so each end of the row lies within 5.8 um of
a stack of each net, and both nets read 1.74%. The shift also moves the
strip's 12 um pairs 2 um lower, but not the extra pair at 2.96 um, whose
place does not follow the pitch (review T6).

The M6 tracks that the eleven rows of stacks close over each partition
count against the wrapping links in the M6 demand below.

The static drop limit of 3% is shared between the levels because their drops
add. The partition's share is 2.0%, from the via stacks on its M5 straps
down to its cells and macros, and the top's share is 1.0%, from the M8 and M9
grid down to those via stacks and to its own cells and macros. The
partition gets the larger share because its current has to travel along
0.12 um straps, while the top's runs on M8 and M9. Two rules keep the
shares honest:

* The top's analysis loads each partition's M5 pins with the partition's own
  signed-off current. The sign-off command does this by default for a
  hardened block, taking the power of the block's own run.
* The partition's analysis places its supply sources only at the top's
  via stacks on each M5 strap, not along its whole length. The drop along
  M5 between two stacks, and between a stack and its point, then counts in
  the partition's share, where it belongs.


Sizes and margins
=================

Partition outline
-----------------

We make the partition square, and its side follows from the placed area at
56% utilization::

    side = sqrt((A_cells + A_macros) / 0.56)

The macros take ``8 x 8.36 x 33.6 = 2,247 um2``. Our estimate of about
120 x 120 um allows ``0.56 x 14,400 - 2,247 = 5,817 um2`` of standard cells,
an average of 0.19 um2 (about 13 placement sites) for each of the estimated
30,000 cells. These figures are estimates. The flow computes the final side
from the cell area of the first synthesis.

Across the width, four pairs with 10 um channels take
``4 x (2 x 8.36 + 10) = 106.9 um`` of the 120 um. The channels could grow to
about 13 um before the macro row no longer fits.

Top cell count
--------------

The specification first put the top at about 19,000 cells, which left out
most of the adapters' state. The adapters that the plan describes hold about
1,000 flops each: a three-entry input buffer, 32 landing slots with the port
and tag of each read, a pin register at each channel pin and the beat state
of every slot. The top's synthesised netlist at 7d2a34e (RTL of the freeze,
76d7447) breaks down as follows, counted module by module.

==========================  ======  ================  ===========
Unit                        Count   Cells each        Cells
==========================  ======  ================  ===========
``noc_channel_adapter``     16      3,547 to 3,606    57,042
``noc_link_stage``          12      437               5,244
``noc_regs`` and resets     1       450               450
Top                                                   62,736
==========================  ======  ================  ===========

Buffers and ties are left out, as the sign-off command counts them
(``signoff run --only size`` gives 62,736). The estimate of the top is
therefore about 63,000 cells, and its limit is twice that, 126,000. Of an
adapter's cells, 1,017 are flops (the register table is in the freeze
record, runs/freeze.rst). The top's area and strip are sized from this
count in the section on the top outline.

Reorder macro channel
---------------------

Each pair's channel carries about 274 nets, the data, address and enable
pins of the two macros. The macros block M1 to M4, so these nets leave the
channel along its length on M3 and M5 only. The ASAP7 technology LEF gives a
pitch of 0.036 um on M3 and 0.048 um on M5.

===========  ==========  ==========  =======  ==========
Channel      M3 tracks   M5 tracks   Total    Use
===========  ==========  ==========  =======  ==========
6 um         166         125         291      94%
10 um        277         208         485      56%
===========  ==========  ==========  =======  ==========

A 6 um channel would be full before the supply straps and the reorder logic's
own wiring are counted, so we keep at least 10 um.

Pins
----

The pin counts per edge of the partition follow from the port widths. A
full link is 216 pins: valid, a 72-bit flit and a credit one way, and valid,
a 140-bit flit and a credit the other.

=====  ====================================================  =====
Edge   Interfaces                                            Pins
=====  ====================================================  =====
North  ``l2_``, 4 ports x 216                                864
South  ``ch_``, 4 channels x 216                             864
South  ``cfg_`` 77, ``clk``, ``rst_n``, ``scan_en``,         90
       ``scan_in`` 4, ``scan_out`` 4, ``part_id`` 2
East   ``peer1_`` out and in, ``peer2_`` out, 3 x 216        648
West   ``peer3_`` out and in, ``peer2_`` in, 3 x 216         648
=====  ====================================================  =====

The 864 north pins need 35% of the 2,500 M5 tracks along the 120 um edge,
and the 648 pins of a side edge need 39% of the 1,648 M4 tracks between
2 and 81 um up the edge, below the macro row.

At the top, the north edge carries the 16 ``l2_`` ports (3,456 pins), the
south edge the 16 ``hbm_`` ports (3,456 pins) and the clock and reset, and
the west edge the register port (79 pins) and the scan and test pins (44).

Top outline and channels
------------------------

The partitions keep their 126.144 um outline, and every gap beside them is a
multiple of 0.432 um so that they stay on their track and site grid. The
width is ``4 x 126.144 + 4 x 9.936 + 19.872 = 564.192 um`` (three channels
and the west margin at 9.936 um, the east margin at 19.872 um), and the
height ``66.96 + 126.144 + 40.176 = 233.28 um``. The channels are at most
10 um wide, as the specification requires.

South strip
~~~~~~~~~~~

The strip holds the 16 adapters, about 3,800 cells each of the top's 63,000,
with their 32 landing macros. We size it from the adapters' area after the
clock tree, which is what the router meets. On the clock tree database
behind the first routed top (7d2a34e, 56.16 um strip) the strip's cells
took 11,277 um2, and another 1,794 um2 of adapter cells (10,350 cells) had
been pushed out of the strip into the north, west and east margins, so the
strip's content is about 13,070 um2. The router left 25,541 violations in
that strip after its first pass, with its free rows 55% filled.

We want the strip's content at no more than half of its free rows, which
leaves the router the other half. The free rows are the core's width
(562.032 um) times the strip's rows, less the macros (32 x 8.36 x 28 =
7,491 um2) and their 1 um halos (2,455 um2):

::

    height = (13,070 / 0.5 + 7,491 + 2,455) / 562.032 + 1.08 = 65.3 um

The next multiple of 2.16 um (eight rows, five steps of 0.432 um) is
66.96 um, where the content takes 48% of 27,081 um2 of free rows.

Link registers
~~~~~~~~~~~~~~

The channels next to the end partitions hold 652 flops each and the middle
channel 1,292 (table in the top floorplan). As SDFHx1 scan flops of
0.36 um2 the middle channel's take 465 um2, 41% of the 1,146 um2 of its
placement region, and the others 235 um2, 21%.

M6 over the partitions
~~~~~~~~~~~~~~~~~~~~~~

Over a partition the top has only M6 for horizontal wires. Each link is 216
wires, and a link crosses every partition between its sender's pin and its
receiver's pin. The two wrapping links (``u_link_3_1`` from the east edge of
``u_quad3`` to the west edge of ``u_quad0``, and ``u_link_0_3`` back) cross
all four.

===========  ================================================  =====
Partition    Links that cross it                               Wires
===========  ================================================  =====
``u_quad0``  ``u_link_0_3``, ``u_link_2_2``, ``u_link_3_1``    648
``u_quad1``  ``u_link_0_2``, ``u_link_0_3``, ``u_link_2_2``,   1,080
             ``u_link_3_1``, ``u_link_3_2``
``u_quad2``  ``u_link_0_3``, ``u_link_1_2``, ``u_link_2_2``,   1,080
             ``u_link_3_1``, ``u_link_3_2``
``u_quad3``  ``u_link_0_3``, ``u_link_3_1``, ``u_link_3_2``    648
===========  ================================================  =====

The partition's height holds 1,971 M6 tracks (pitch 0.064 um), 1,872 after
the 5% that the global router keeps back. The grid's via stacks take the
rest of the count. A stack's M6 pad is a vertical bar, and every stack in a
row sits at the same height, so a row of stacks closes every M6 track that
its pads touch across the whole partition. With 0.6 um pads a row closes 11
tracks.

The first grid had eight such rows (VDD and VSS at four heights) with pads
across the whole 1.6 um M8 strap, 26 tracks a row and 208 in all, and a
wire from a partition pin that lay in one of those rows had no M6 to leave
by: 151 of the 252 gcells over capacity above the partitions in the first
global route had no capacity at all, and they lay in these rows, 128 of
them within 16 um of a partition edge. The grid now lands at eleven
heights, 22 rows of 11 tracks, 242 in all:

=============  ======  ===============  ===============  ================
Partition      Wires   4 heights,       4 heights,       11 heights,
                       1.6 um pads      0.6 um pads      0.6 um pads
=============  ======  ===============  ===============  ================
Tracks left            1,664            1,784            1,630
``u_quad0/3``  648     39%              36%              40%
``u_quad1/2``  1,080   65%              61%              66%
=============  ======  ===============  ===============  ================

The busiest partitions are the two in the middle, which five links cross,
among them both wrapping links. A partition edge has 648 pins between 2
and 81 um up its side, and 14 of the 22 rows (the points from 6 to 78 um)
stand among them. A row is about 0.7 um tall and the pins are 0.13 um
apart, so it shadows about 5 pins, some 70 of an edge's 648. Those wires leave their
pin on M4 and move along the channel to an open M6 track. The longest leg
of a link, from a pin edge to its register, is 267 um (top floorplan), and
the flit budgets below allow for it.

The global router does not see these tracks unaided. It halves the
capacity of a layer wherever the layer below is a macro's obstruction, to
leave room for the wide vias that would go down there, and M6 counts as
such a layer because VIA67's M6 pad is 0.054 um wide on a 0.064 um pitch.
Over a partition every layer up to M5 is obstructed, so no via goes down
from M6 at all, but the router kept 4 of the 9 M6 tracks in each 0.57 um
gcell and, after the 5% derate, 3. That is about 660 tracks over a
partition's height against the 1,080 wires over ``u_quad1`` and
``u_quad2``, so the router sent over a thousand link wires round through
the north margin and the strip, and the rest overflowed at the middle
channel's edges, where they all converge (see the top closure record).

The top's global route therefore corrects M6 for the length of each route
(``flow/kenyaite_noc/grt_capacity.tcl``). Routing blockages cut M6 to the
same 4 tracks a gcell outside the partitions, and a layer adjustment of
``1 - 2.25 x (1 - 0.05)`` scales every M6 gcell back to 8 tracks, 95% of
the 8.9 in a gcell rounded down. The blockages come off as soon as the
route ends. The placement's congestion estimate applies the same correction
with its flat 25% derate, which leaves 6 tracks a gcell.

North margin
------------

The late change adds an 864-wire bundle running east to west through the
north margin. Its trial on the first routed top, with a 30 um margin, left
139 gcells over capacity in the margin and 96 in the east end margin. The
bundle had taken about 60% of the tracks that the router could use there,
beside the adapter cells that the strip had pushed into the margin, and the
pads of a row of via stacks. We now count only the tracks that the router
can use, and size the margin so that the bundle takes about half of them:

=====  ==============================================  ========
Layer  Usable tracks per um of height                  Per um
=====  ==============================================  ========
M2     6 signal tracks a 0.27 um row, 70% left         15.6
M4     pitch 0.048 um, 85% left, less the straps       17.1
M6     pitch 0.064 um, 95% left, less a row of stacks  14.1
Total                                                  46.8
=====  ==============================================  ========

``864 / (0.5 x 46.8) = 36.9 um``, and about 3 um of rows go to the port
buffers along the edge, so the margin is 40.176 um (93 x 0.432 um).

The moved pins stand on the east edge beside the north margin only, from
0.5 um above the partitions to 0.5 um below the corner, on M4 and M6 in turn
and each on its own track (``eco/east_pins.tcl``). The 864 pins take 39.2 um
of the edge, 22 pins per um against the 31.2 usable M4 and M6 tracks per um
in the table above, and the bundle runs straight into the margin, where M2
joins them. No moved wire turns down the east end margin, which keeps its
tracks for the wires of ``u_quad3``'s own east pins. (An earlier layout
stood the pins 0.144 um apart from the corner down, over 124 um of the
edge, and the wires of 592 of them turned down the east end margin on M3,
M5 and M7, taking 57% of its tracks there.) The trial route of this layout
on the revised outline, with the recipe of ``make late-pins`` on the first
tree's database, left no gcell over capacity in either margin (top closure
record, 2b13401).

Port budgets at the partition boundary
--------------------------------------

The budget is the part of the 833 ps cycle that the outside of the partition
takes, as an input or output delay.

=====================  ========  ========  ===================================
Ports                  In (ns)   Out (ns)  Reason
=====================  ========  ========  ===================================
``l2_``                0.65      0.65      0.40 ns at the top pin after the
                                           late change plus 0.25 ns for the
                                           top's route
``ch_``                0.40      0.40      adapter in the strip below, landing
                                           macro output straight to the pin
``peer*_`` flits       0.40      0.50      registered at both ends, up to
                                           267 um to the link register
``peer*_`` credits     0.25      0.30      combinational at both ends of the
                                           four-cycle loop
``cfg_``               0.40      0.40      registered at both ends
=====================  ========  ========  ===================================

The ``l2_`` budgets are set for the late change from the first run, so that
the partition does not change with it. The credits get the tightest budgets
because of the four-cycle credit loop. The receiver drives its credit
straight from the dequeue of its stage-2 buffer, which leaves 533 ps inside
the partition, and the sender's grant uses an arriving credit in the same
cycle to steer a 140-bit flit into its output register, which leaves it
583 ps.

Every input keeps a minimum delay of 0 from the partition's mean arrival.
The constraint stands for a sender clocked at that mean with nothing
between it and the pin. The real sender is a link register, an adapter
register or the top's own ``l2_`` input, and on its clock it shares only
the top's root buffer with the partition's flops. Against the constraint,
a path from a register gains the register's clock-to-output and wire, and
loses the 10% that the early and late derates take of the top's branch to
the partition pin, and whatever the sender is clocked ahead of the
partition's mean. With the top's trial trunk (top closure record, second
tree: top flops 480.6 to 567.5 ps at SS with a mean of 535.7 ps and 315.4
to 376.9 ps at FF, partition pins 182.9 to 197.4 ps at SS and 127.3 to
133.1 ps at FF) and an SDFHx1 into 4.6 fF (the partition's clock tree
stage at 4f16b61):

=================================================  ========  ========
Term (ps)                                          SS        FF
=================================================  ========  ========
Sender's clock-to-output, early                    +77       +40
Derates on the top's branch to the pin             -19       -13
Earliest top flop ahead of the mean, early         -52       -37
Left for the minimum delay                         +6        -10
=================================================  ========  ========

At FF the earliest flop is taken as the same share of the 61 ps spread
as the measured 55 of 87 ps at SS, since the trial gives no mean there.
The top cannot promise more than about 0 ps, so a larger minimum would
hide hold misses that are real at the top, and the first tree of that
trial did miss hold by 25.2 ps on flits from ``u_link_1_1`` into
``u_quad2`` for this reason. Those paths are the top's to meet, at the
sender, and the flat timing of the top (``make flat-top``, both layouts
with their own parasitics at SS and FF) times every one of them.

Clock
-----

``clk`` enters on the south edge under the middle of the row of
partitions, which is the middle of the channel between ``u_quad1`` and
``u_quad2`` (x = 277.128 um). That was the die's centre until the east end
margin was widened to 19.872 um, and the die's centre now lies 4.97 um
further east, at the west edge of ``u_quad2``. The trunk branches
symmetrically over the partitions and the adapters beneath them, so the pin
stays at their middle. The top builds its
own trunk from the port to the four partition clock pins and to taps along
the strip and the channels, and leaves only the local trees under the taps
to the tree builder.

Both limits hold at every sink of ``clk``, through the hierarchy and at
each corner: no sink later than 595 ps after the port, and all sinks within
100 ps of each other. We share them out around one target T, the mean
arrival of the top's registers that exchange data with the partitions (the
link stages and the adapters' registers on ``ch_`` paths). Each partition's
pin is set so that the mean arrival of the partition's flops, which its
port budgets count from, lands on T, so the paths across the boundary see
the budgets as derived. The top's own flops and the partition's flops then
each get a window about T:

==================================  ===============  =========================
Part                                Budget (ps)      Placed, SS
==================================  ===============  =========================
Target T                            at most 545      527.0
Top's own flops about T             -50 to +45       -46.4 to +40.5
Partition's flops after its pin     300 (mean)       299.6 (280.4 to 333.4)
Partition's flops about their mean  -20 to +35       -19.2 to +33.8
Partition's mean about T            -15 to +15       not yet measured
All sinks about T                   -50 to +50       -46.4 to +48.8
==================================  ===============  =========================

The figures are the top's second tree (1ea9489) and the partition's
scripted tree (75c7166), each with placement parasitics, and the last row
takes the partition 15 ps late or early. The skew then runs from the top's
earliest flop to the partition's latest, 95.2 ps at most against 100 ps.
The latest sink may come at T + 50 ps, which is why T may be no later than
545 ps. The partition's pin arrives at about T - 300 = 227 ps. Aligned on
the mean of all the top's flops instead (535.7 ps), as the second tree
was, the partition's flops would reach T + 57 ps and the skew 103.9 ps.
The link stages' flops come at 518.5 ps and the adapters' registers on
``ch_`` paths at 530.9 and 539.2 ps (from and to the partitions), so the
boundary's mean lies 8.7 ps before the mean of all the top's flops. At FF
the same split applies to the fast figures, which have not been measured
for the scripted partition tree.

Top trunk
~~~~~~~~~

A root buffer stands at the port. From it a binary trunk runs along the
strip at the adapters' mean height to the middle of each half of the die,
then of each partition and of each half partition, with a buffer at every
branch and at least every 80 um (SLVT BUFx16f, which took 24% off the
LVT BUFx12's delay along the trunk). Every sink of ``clk`` is moved to a
tap. Each adapter has a tap for its free flops and one for each width of
clock gate (up to 32 flops, up to 100, more), and each channel and end
margin has the same for the link stages and the other cells there. A tap
is a branch from the nearest half-partition node to the centre of its
sinks.

The tree builder then builds the tree under each tap and under each gate
(``clock_tree_synthesis -clk_nets`` with the tap nets and every gated net).
A gated net left off that list gets no tree, and the tree builder roots
each gated tree in a buffer at its gate, so a gate drives one buffer's
input. Once the local trees stand, delay buffers at each tap bring the mean
arrival of its flops to one target, the latest arrival among the taps and
the partitions. Each gate whose flops still come early gets delay buffers
in front of its own clock pin, and each gate whose flops come late is sized
up a step (ICGx1 to ICGx2 to ICGx3). An ICGx1 in front of 72 flops drove the
root of its tree at up to 79.5 ps of slew, and its flops came 22 to 36 ps
after the mean.

Each partition's clock pin gets a branch of its own from the root, the
shortest way, since the pin must lead the top's flops by the partition's
own insertion. Its arrival plus the mean arrival of the partition's flops
at SS is brought to T. The clock script reads that mean from the
partition's slow view, which carries the scripted tree's 299.6 ps, and
takes T over the flops that sit behind the partitions' ``ch_`` and
``peer`` pins, through buffers and up to six other cells (7,936 flops in
the top of ef0c5ea).

The trunk replaced the tree builder's own handling of the whole clock.
Given the partitions, it put them on a macro tree and delayed the register
tree to their internal insertion, and given the adapters' 611 gates it put
them on a tree of their own and delayed the register tree by about 250 ps to
match. The top's flops came out 700 to 1,050 ps after the port, and a gate
left to drive its whole gated net (adapter 6's request gate, an ICGx1 on
38.3 fF with a 607 ps slew) clocked its registers 332 ps after the mean.

Partition tree
~~~~~~~~~~~~~~

The partition's clock pin is at the centre of its south edge, because the
top's trunk runs along the south strip and ends there, and because from
there no sink is more than 62 um across and 124 um up. Of the 9,861 flops,
1,680 run free and the others sit behind 131 clock gates, each with 4 to
140 flops (buffer entries, output registers and counters). Given both
kinds of sink on one tree, the tree builder delays the whole tree to the
gates' subtrees with buffers of its own, and in the first partition tree
the flops came out between 296 and 398 ps at the slow corner, too coarse
for the 100 ps of skew across the hierarchy. So the partition's clock
script builds the tree in parts:

* A root buffer at the pin drives a trunk to the centre of the core, where
  the clock splits into a branch to the 131 gates and a branch to the free
  flops. The trunk is common to every sink, which keeps hold checks between
  the branches from losing all of their common path to the 5% derates.
* The tree builder builds both branches without insertion delays of its
  own. Under each gate the script puts one level of leaf buffers, each at
  the middle of about 24 neighbouring flops, a BUFx8 up to 10 fF of load
  and a BUFx12 above, and a gate with 8 flops or fewer drives them itself.
  A leaf whose flops lie far apart is halved until its pins and wire come
  to 22 fF, which keeps the clock slew at TT near the 60 ps limit.
  Left to the tree builder, every gate had a tree of two or three levels of
  BUFx12, three buffers even for two flops. A gate is sized by the load of
  its pins and wire, one step for every 5 fF. The clock cells are SLVT,
  which keeps the insertion near the 300 ps budget.
* The flops of each gate, and all the free flops, form a group. Each group
  is brought up to the group at nine tenths of the order by delay cells
  ahead of its gate, or ahead of the free branch, and a gate whose flops
  are later than that is sized up.

Hold at the inputs does not depend on that balance. An input is
constrained from the mean arrival with a minimum delay of 0, and its
register shares no clock path with that reference, so the 5% derates on
about 300 ps of insertion take about 30 ps of hold at the slow corner, and
the 8 ps of uncertainty and the flop's own hold time add the rest. The
top cannot promise a larger minimum delay (see *Port budgets at the
partition boundary*), so every input register needs a delay cell or two. Where the budget
leaves little setup (70 to 85 ps behind the 650 ps ``l2_`` inputs), repair's
own delay cell costs more setup than is left, so the flow puts BUFx2 cells
in series there, about 25 ps each.

The register files are not left to the tree builder, which gives macros a
tree of their own and reached them 235 ps after their flops in the first
partition tree. Each register file gets its own BUFx12 clock buffer, fed
from the point on its nearest flop's branch that arrives 50 ps ahead of
that flop, so it is clocked a little ahead of the flops that write it. Its
inputs want 50 ps of hold and have about 400 ps of setup to spare, and its
outputs gain the same amount, so the early clock saves hold buffers at no
cost. Its two clock pins and their wire are about 50 fF, and the BUFx4
used at first left the register files after the flops. At the top, two
levels above the leaf are no earlier than the flops once the taps carry
delay buffers, so each landing macro takes its clock from the point on
its nearest flop's branch that arrives 120 ps ahead of the flop. Its read
data comes 218 ps after its clock, which covers that lead.

After repair and legalisation every tap is measured against the balance's
target once more and every partition's flops against T, and each gains or
loses a delay buffer until it is within 15 ps. In the first tree, repair
and legalisation had left the middle partitions' pins 26 ps later than the
balance put them. The taps move too, because each landing macro's clock
buffer hangs on a delay buffer of its adapter's tap, 30 to 65 um from the
macro, and the macros are clocked only after the balance: in the tree of
ef0c5ea every adapter's free flops came 25 to 50 ps later at the end of the
stage than at the balance.

The late change keeps both trees frozen, and its insertion delay at every
sink must stay within 5 ps of the base.

Static IR drop
--------------

We size the grid at 0.63 V, where the budget in millivolts is smallest and
a given power draws the most current. The partition's 2.0% is 12.6 mV and
the top's 1.0% is 6.3 mV.

=======================  ==========================  ========  ==========
Level                    Macros                      Power     Current
=======================  ==========================  ========  ==========
``noc_quad`` (each)      8 reorder macros x 4 mW     32 mW     50.8 mA
Four partitions          32 reorder macros x 4 mW    128 mW    203 mA
``kenyaite_noc`` own     32 landing macros x 2.5 mW  80 mW     127 mA
=======================  ==========================  ========  ==========

The logic adds its own current, which comes from each level's power
analysis of the workload run. The top's grid carries all of it, the
partitions' signed-off currents included.

In the partition, the logic drew 74.5 mW in the first sign-off run (106.5 mW
with the macros), 118 mA at 0.63 V. Spread over the 12,900 um2 that the
macros and their halos leave, that is 9.2 uA/um2, so each M5 strap collects
the current of a 5.4 um wide column, 50 uA for every um of its length. A
0.12 um strap has 3.86 ohm/um (0.463 ohm a square), and between two stacks
D apart, fed from both ends, the drop in the middle is ``i R D^2 / 8``:

=============  ===================  ================================
Stack pitch    Average density      Three times the average
=============  ===================  ================================
30 um          21.5 mV              64 mV
12 um          3.4 mV               10.3 mV
=============  ===================  ================================

The switches run at about three times the average density, so stacks every
30 um along each strap, as first planned, cannot hold 12.6 mV, and every
12 um can. The rails add little, since a strap meets them every 5.4 um.

A macro draws 6.35 mA at 0.63 V through its 44 VDD bars, and each strap
that crosses it meets every bar through one via of 11.8 ohm, with 2.96 ohm
of strap between two bars. A stack on such a strap sees about
``sqrt(2.96 x 11.8) / 2 = 3.0`` ohm into the macro, and the three stacks
over its 33.6 um height about 1.0 ohm. The worst macros have only one
strap of each net over them, which gives 6.4 mV.

Removing the M4 straps of the first grid also removed its worst spot: the
rails beneath an M4 strap could not take a stack to M5 and were fed through
thin M3 straps, and there the flow's own analysis put the drop at 5.3%.
The grid takes about 8 of the 112 M5 tracks in each 5.4 um, as before, and
returns the M4 and M3 tracks of the old straps to routing. At the top, each
row of stacks closes 11 M6 tracks over a partition, 242 of 1,872 for the 22
rows (see M6 over the partitions).

