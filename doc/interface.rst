======================
kenyaite-noc interface
======================

Seen from outside, kenyaite-noc has sixteen requester links on its north
edge, one for each L2 slice, and sixteen channel links on its south edge, one
for each HBM3 pseudo-channel. Each link carries requests one way and
responses the other, with credit flow control in both directions. A
register port on its own clock at the west edge programs the hash masks,
enables traffic and reads the counters. The flit fields are laid out in the
*Flit formats* section of the kenyaite-noc design plan, and this document
says who drives them at each port.


Ports
=====

Per-port buses are flat packed vectors, with port or channel ``i`` in bits
``[W*i +: W]`` (``W`` is 72 for a request flit and 140 for a response flit).
Requester port 0 and channel 0 are the westmost, and each ``l2_`` pin of the
top sits directly above the matching pin of its partition. The budget is the
input or output delay that the outside takes of the cycle. In the ``shift``
mode every port has 3 ns on its clock.

==================  ===  =====  =============  ===========  ======================
Port                Dir  Width  Edge           Clock        Budget (``func``)
==================  ===  =====  =============  ===========  ======================
``clk``             in   1      south, centre
``rst_n``           in   1      south, centre  ``clk``      asynchronous assertion
``l2_req_valid``    in   16     north          ``clk``      300 ps
``l2_req_flit``     in   1152   north          ``clk``      300 ps
``l2_req_credit``   out  16     north          ``clk``      300 ps
``l2_rsp_valid``    out  16     north          ``clk``      300 ps
``l2_rsp_flit``     out  2240   north          ``clk``      300 ps
``l2_rsp_credit``   in   16     north          ``clk``      300 ps
``hbm_req_valid``   out  16     south          ``clk``      350 ps
``hbm_req_flit``    out  1152   south          ``clk``      350 ps
``hbm_req_credit``  in   16     south          ``clk``      350 ps
``hbm_rsp_valid``   in   16     south          ``clk``      350 ps
``hbm_rsp_flit``    in   2240   south          ``clk``      350 ps
``hbm_rsp_credit``  out  16     south          ``clk``      350 ps
``reg_clk``         in   1      west
``reg_rst_n``       in   1      west           ``reg_clk``  asynchronous assertion
``reg_req``         in   1      west           ``reg_clk``  4 ns
``reg_write``       in   1      west           ``reg_clk``  4 ns
``reg_addr``        in   10     west           ``reg_clk``  4 ns
``reg_wdata``       in   32     west           ``reg_clk``  4 ns
``reg_ack``         out  1      west           ``reg_clk``  4 ns
``reg_rdata``       out  32     west           ``reg_clk``  4 ns
``scan_en``         in   1      west                        held at 0
``test_mode``       in   1      west                        held at 0
``scan_in``         in   21     west           see below    shift only
``scan_out``        out  21     west           see below    shift only
==================  ===  =====  =============  ===========  ======================

Scan chains 0 to 19 shift on ``clk`` and chain 20 on ``reg_clk``. When
``test_mode`` is 1 the reset synchronisers pass both resets straight through
from their pins.

The late-change revision moves the ``l2_`` pins of ports 8 to 11 to the east
edge, in the same order, and raises the budget of every ``l2_`` port to
400 ps. Nothing else at the ports changes.

What each side drives
---------------------

=============  ============================================================
Port           Fields
=============  ============================================================
``l2_req``     The requester drives write, sector and the write beats. The
               block ignores the channel, port, tag and slot it receives,
               and carries the reserved field to the channel.
``hbm_req``    The block drives every field. A read carries its landing
               slot (0 to 31), and a write carries slot 0 and tag 0.
``hbm_rsp``    The channel drives data, beat and error, the request's slot
               in tag bits [133:129], and 0 in tag bit [134] and in the
               port field.
``l2_rsp``     The block drives the port's own tag and number, and passes
               data, beat and error on from the channel.
=============  ============================================================


Link protocol
=============

Every link carries ``valid`` and a flit from the sender, and a one-bit
``credit`` from the receiver. One credit stands for one flit. These rules
hold at all four kinds of port (``l2_req``, ``l2_rsp``, ``hbm_req`` and
``hbm_rsp``):

* The sender starts with no credits after reset, and sends a flit only while
  it holds a credit.
* The receiver returns one credit for each flit it frees, at most one a
  cycle. At the start it returns its initial credits, also one a cycle.
* The block's own credit counter at each of these ports counts up to 15. A
  requester or channel must never have more than 8 credits outstanding
  towards the block.

===============  =============================================================
Link             Initial credits
===============  =============================================================
``l2_req``       ``FLIT_BUFFER_DEPTH`` (3) per port from the block, sent only
                 while CTRL.enable is 1
``hbm_rsp``      4 per channel from the block, which lands every response
                 flit without stalling and returns its credit. A flit that
                 the block samples on edge e has its credit sampled by the
                 channel on edge e+2, whatever ``l2_rsp`` does.
``l2_rsp``       1 to 8 from each requester, which returns them without
                 waiting for any of its requests to be accepted (see
                 *Requesters and channels*)
``hbm_req``      1 to 8 from each channel
===============  =============================================================

Start after reset
-----------------

Edge 0 is the first rising edge of ``clk`` at which the ``rst_n`` pin reads 1,
and cycle ``n`` is the period after edge ``n``.

=====================  ======================================================
When                   What happens
=====================  ======================================================
edges 0 to 3           the reset travels through the block's reset pipeline
edge 4                 the block's logic makes its first load out of reset
cycles 0 to 15         every credit output of the block is 0
cycle 16               the block may drive its first credit. A requester or
                       channel may drive its first credit in this cycle or
                       later
edge 17                the earliest edge at which a first credit is sampled
=====================  ======================================================

With ``test_mode`` at 1 the reset synchronisers are passed by, so the
whole table moves two edges earlier (the first credit in cycle 14).

A flit sampled at an input of the block from the third edge after ``rst_n``
falls up to edge 3 after it rises (edge 1 with ``test_mode`` at 1) is ignored, and one accepted earlier is
dropped with everything else in flight. A sender that follows the protocol
has no credit to send one before cycle 17 anyway. The ``l2_req`` credits
wait for CTRL.enable in addition, which software can set only through an
access that completes after cycle 16.


Resets
======

Each reset may assert and release at any time, and stays low for at least
two rising edges of its own clock. No port of the block accepts a flit or
returns a credit while the logic behind it is in reset, and ``reg_ack``
rises in a network reset only as described below.

Network reset
-------------

``rst_n`` asserts asynchronously. Every valid and credit output of the block
is 0 from the third rising edge of ``clk`` after the pin falls, and stays so
until the start described above. A network reset alone:

* drops every flit, tag and landing slot in flight,
* returns the hash masks to their defaults and clears CTRL.enable,
* clears the counters,
* holds every register access until cycle 16 after the release, and until
  the register port has taken notice of the reset.

An access that was in flight when ``rst_n`` asserted is done once after
that, over the defaults, and then acknowledged. A CTRL write raised before
``rst_n`` falls and not yet acknowledged leaves enable at 0, however short
the reset, so traffic never restarts under the default masks. A CTRL write
raised 12 cycles of ``reg_clk`` or more after ``rst_n`` rises is applied as
written, and one raised in between may end either way.

The reset reaches the ``reg_clk`` side of the port through synchronisers.
An access that finished just before the reset can therefore still be
acknowledged within three ``reg_clk`` cycles after ``rst_n`` falls, and it
is then not done again. Apart from that, ``reg_ack`` does not rise from the
fall until the access has been done after the reset. Either way each access
is done once, and ``reg_ack`` rises once for each request.

While ``rst_n`` is low, every requester and channel must ignore credits and
flits from the block and reset its own link state, with its credit counters
at 0 and its outstanding work dropped. A channel must never answer a request
that it accepted before the reset, because its slot number will belong to a
new read.

Register-port reset
-------------------

``reg_rst_n`` alone abandons the handshake in flight. ``reg_ack`` is 0 from
the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls until the
first access after the release. The host holds ``reg_req`` at 0 while
``reg_rst_n`` is low. The network keeps running, and keeps its masks and
CTRL.enable. An abandoned write may or may not have taken effect, so software
repeats it. The first access may start as soon as ``reg_rst_n`` rises, and
completes normally.


Register port
=============

The register port is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until ``reg_ack`` rises.
2. The block raises ``reg_ack``. After a read, ``reg_rdata`` is valid while
   ``reg_ack`` is 1, and is not defined at any other time.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host starts the next access only after
   it has seen ``reg_ack`` at 0.

The acknowledge has no fixed latency, since the access crosses into ``clk``
and back. A write has taken effect in every partition by the time ``reg_ack``
rises.

``reg_addr`` is a word address. The reset values are those after ``rst_n``,
and ``reg_rst_n`` changes none of them. Bits that the table does not list
read as 0 and ignore writes. Unmapped addresses read 0 and ignore writes,
and both are acknowledged.

===============  ============  ======  ==============  ==========================
Address          Name          Access  Reset           Fields
===============  ============  ======  ==============  ==========================
0x000            CTRL          RW      0x00000000      [0] enable. 1 lets the
                                                       ``l2_req`` credits out
0x001            STATUS        RO                      [0] busy. 1 while a flit,
                                                       read tag or landing slot
                                                       is in use in the block
0x010            MASK0_LO      RW      0x11111111      [31:0] mask 0 bits [31:0]
0x011            MASK0_HI      RW      0x00000001      [2:0] mask 0 bits [34:32]
0x012            MASK1_LO      RW      0x22222222      [31:0] mask 1 bits [31:0]
0x013            MASK1_HI      RW      0x00000002      [2:0] mask 1 bits [34:32]
0x014            MASK2_LO      RW      0x44444444      [31:0] mask 2 bits [31:0]
0x015            MASK2_HI      RW      0x00000004      [2:0] mask 2 bits [34:32]
0x016            MASK3_LO      RW      0x88888888      [31:0] mask 3 bits [31:0]
0x017            MASK3_HI      RW      0x00000000      [2:0] mask 3 bits [34:32]
0x100 + 2p       READS_p       RO      0x00000000      [31:0] reads accepted from
                                                       port ``p``
0x101 + 2p       WRITES_p      RO      0x00000000      [31:0] write packets
                                                       accepted from port ``p``
===============  ============  ======  ==============  ==========================

Mask ``j`` picks channel bit ``j`` as the XOR of the sector bits it selects.
A read is counted as it leaves its port's first input buffer with a tag, and
a write packet as its header leaves that buffer. Both counters wrap at
2\ :sup:`32`.


Shared resources and ordering
=============================

=================================  ==========================================
Case                               Outcome
=================================  ==========================================
Reads from one port                The responses come back in request order,
                                   beat 0 then beat 1 for each read, with tags
                                   ascending modulo 64, starting at tag 0
                                   after each network reset.
Read after write, one port,        The read returns the data of the write.
one sector
Two ports, one sector              The order between the ports is free. Each
                                   port's own order still holds.
Write packets towards one          Never interleaved. At ``hbm_req`` a header
channel                            is followed by its four beats with no
                                   other flit of that channel between them.
A port with 64 reads outstanding   The next read waits at the head of the
                                   port's first buffer and the port's
                                   ``l2_req`` credits are held back. Nothing
                                   is lost and no live tag is reused. Writes
                                   behind the read wait too.
All 32 landing slots of a          The next read waits at the head of the
channel in use                     adapter's buffer, and writes behind it
                                   wait too, until the channel returns a
                                   slot.
Responses from one channel         Beats and slots may come back in any
                                   order. The block restores each port's
                                   order.
Mask write while CTRL.enable is 1  Acknowledged and ignored.
Mask write while CTRL.enable is 0  Applied in all four partitions in the
                                   same cycle.
Counter or STATUS read during      Returns the value of some cycle between
traffic                            the request and the acknowledge.
Register access in flight when     Done once, over the defaults, and
``rst_n`` asserts                  acknowledged after the reset (see Network
                                   reset). A CTRL write leaves enable at 0,
                                   so software reprograms the masks and sets
                                   it again.
=================================  ==========================================

Changing the hash masks
-----------------------

The masks decide which channel holds each sector. The block moves no data, so
a mask change relocates every sector, and the HBM contents keep the layout of
the old masks. Software programs the masks before traffic starts, and
programs the same values again after every network reset, before it sets
CTRL.enable.

To change the masks while the block is running, software:

1. stops every L2 slice from issuing requests, once it has sent all four
   data beats of every write it has started, because clearing CTRL.enable
   holds back new credits but not those a requester already holds, and a
   write whose beats still wait for credits would keep its switch outputs
   with STATUS.busy at 1,
2. writes 0 to CTRL,
3. reads STATUS until busy is 0,
4. writes the eight mask registers,
5. writes 1 to CTRL.



Requesters and channels
=======================

A requester must:

* drive 0 in the channel, port, tag, slot and reserved fields of a header,
* follow each write header with exactly four data beats on its link,
* return between 1 and 8 ``l2_rsp`` credits, the first in cycle 16 or later,
* accept responses and return their ``l2_rsp`` credits without waiting for
  any of its requests to be accepted. Whether and when it returns a credit
  that it owes may not depend on the block taking a request flit or
  returning an ``l2_req`` credit,
* reset its link state whenever ``rst_n`` is low.

The last but one rule keeps a port from hanging. A port with 64 reads
outstanding holds back its ``l2_req`` credits until a tag is freed, and a tag
is freed only as the reorder buffer drains its read onto ``l2_rsp``, which
takes the requester's credits. A requester that keeps a response entry, or
its credit, until a request of its own has gone (a write-back that needs the
place of a fill, say) therefore waits for the block while the block waits
for it. A requester may return credits late for reasons of its own, but not
for that one.

A channel must:

* return exactly two response flits for each read, beat 0 and beat 1, with
  the request's slot number, in any order between beats and between slots,
* complete the requests to one sector in the order it accepts them,
* return between 1 and 8 ``hbm_req`` credits, the first in cycle 16 or later,
* reset its link state whenever ``rst_n`` is low, and drop every request
  it accepted before the reset without answering it.


Bringing the block up
=====================

Here is a start with the hash on the four lowest sector bits, so that
sector ``s`` goes to channel ``s mod 16``:

1. Release ``rst_n`` and ``reg_rst_n``, in either order. The channels'
   ``hbm_req`` credits and the block's ``hbm_rsp`` credits flow from cycle
   16.
2. Start the register writes below at any time after the release. The first
   is acknowledged once the block has passed cycle 16.
3. After the CTRL write is acknowledged, each ``l2_req_credit`` returns
   ``FLIT_BUFFER_DEPTH`` credits (three by default), one a cycle, and the L2
   slices can start.

=======  ============  ==============
Address  Data          Register
=======  ============  ==============
0x010    0x00000001    MASK0_LO
0x011    0x00000000    MASK0_HI
0x012    0x00000002    MASK1_LO
0x013    0x00000000    MASK1_HI
0x014    0x00000004    MASK2_LO
0x015    0x00000000    MASK2_HI
0x016    0x00000008    MASK3_LO
0x017    0x00000000    MASK3_HI
0x000    0x00000001    CTRL
=======  ============  ==============

With the default masks the eight mask writes are left out, and only the CTRL
write remains.
