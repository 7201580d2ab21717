First placements of both levels
===============================

Both levels were placed at full size with ``make quad`` and ``make top``,
scan flops swapped in and clock gates inserted, at the slow corner with 5%
OCV and 25 ps of setup uncertainty and ideal clocks. The goal for this
stage is a worst slack no worse than -42 ps (5% of the period).

Partition
---------

The first placement missed by 60 ps on the cross-link credit inputs:

.. code-block:: text

   Startpoint: peer3_rsp_out_credit (input port clocked by clk)
   Endpoint: u_rsp1/g_input[1].owed_q[0]_reg
        250.0  250.0 v input external delay
        113.1  363.1 v peer3_rsp_out_credit (in)
        ...
                -59.7   slack (VIOLATED)

The port drove 27 fF straight into the response switch, so its transition
alone took 113 ps of the 583 ps that the 250 ps budget leaves, and the
oldest-eligible choice, the arbiter and the dequeue then followed in one
cycle as the plan requires. The inputs now get a buffer at the pin, and the
switch registers each input's head state, so that a late credit passes only
about two gates before the arbiters. The placement that ``make ci`` rebuilt
from a clean clone of commit 4638db3 reads:

===================  ==============  ==============
Figure               First           4638db3
===================  ==============  ==============
Worst slack          -59.7 ps        -3.8 ps
Total slack          -22,656 ps      -8.9 ps
Failing endpoints    not counted     5
Cells placed         35,920          37,184
Utilisation          56.4%           58.0%
SLVT share           not reported    20.7%
===================  ==============  ==============

Synthesis took 137 s, the floorplan 68 s, global placement 326 s and
detailed placement with repair 79 s, on eight threads.

The worst path is still a ``peer3_rsp_out_credit`` input through response
stage 1 into its output register. A trial global route of this placement
(``build/noc_quad/reports/3_place_congestion.txt``) showed 63 overflowed
gcells and a worst slack of -145 ps with routed wires, so the partition
needs more margin before detailed routing; that is the next work.

Top
---

The top was placed with the placed partition's abstract (LEF and a Liberty
view per corner, each written in a session of its own). Its first placement
read -288 ps, all of it on ``scan_en`` into the scan flops' enable pins. The
flow lets ``scan_en`` switch during placement, so that repair buffers the
enable net, and it had timed the net in one network cycle across a 500 um
spread of flops. The enable settles within the shift mode's 10 ns period, so
the flow now gives its paths seven network cycles (its own constraint in
``flow/common/constraints.tcl``; the sign-off SDC holds ``scan_en`` at 0 in
this mode). The next placement read -65.9 ps. The worst paths are
now the link stages' credit registers driving the partitions' credit inputs
across most of the die (the link from ``u_quad3`` to ``u_quad0`` wraps), and
the adapters' drain pointer, whose logic is spread over a strip that sits at
76% utilisation.

==================  ============  ============
Figure              First         Now
==================  ============  ============
Worst slack         -288.4 ps     -65.9 ps
Total slack         -3,118,058    -550.0 ps
Cells placed        77,564        77,464
Utilisation         76.4%         76.4%
SLVT share          not reported  10.3%
==================  ============  ============

The -65.9 ps placement came from flow files of a working tree that were not
kept, and could not be rebuilt from committed files, so it no longer stands
as a figure.

Top, link stages in the channels
--------------------------------

The top was placed again with the placed partition's views (``make
QUAD_VIEWS=place top``). Without any guide for the link stages it read
-109.8 ps (TNS -176 ps, 21 endpoints). One net decided it, the wrapping
link from ``u_quad0`` to ``u_quad3``, whose register sat in the channel
next to ``u_quad0``:

.. code-block:: text

   recv_req_flit[215]_reg/QN          95.0   95.0
   _5769_/Y (INVx3)                   60.2  155.2   x = 137.7
   place23655/Y (BUFx6f)              82.5  237.7   x = 188.8, in the strip
   place23654/Y (BUFx3)              231.3  468.9   x = 409.9
   place23653/Y, place23652/Y        166.7  635.6   x = 415.0, 545.9
   u_quad3/peer1_req_in_flit[71]      11.9  647.5
                                            -109.8   slack (VIOLATED)

A link's credit binds harder than its flits (550 ps for the whole way
against 900), so each link stage is now held during global placement to
the channel nearest the point 250/550 of the way from its sender, as the
plan describes. The first tries failed in legalisation (DPL-0017), first
with a region for each link, which overlapped, and then with one region per
channel, which legalisation treated as a fence and which moved other cells
out of the channels by up to 126 um (-251.2 ps). The regions are now dropped
before legalisation. That placement read -143.6 ps, with two causes that the
RTL then took away: STATUS.busy gathered from 32 flags across the die in
one OR tree (927 ps to ``busy_q``), and the adapter's ``pick_valid_q`` with 13
loads and 126 ps from clock to output in front of the slot tables. With
busy gathered in four registered groups and a copy of the select for the
candidate (commit 76d7447):

The first two columns ran on the flow files of the working tree ahead of
commit 76d7447, the third on that commit.

=====================  ============  ============  ============
Figure                 No guide      Regions       Regions, RTL
=====================  ============  ============  ============
Worst slack            -109.8 ps     -143.6 ps     -114.2 ps
Total slack            -176.0 ps     -1,597.5 ps   -624.9 ps
Failing endpoints      21            18            18
Cells placed           77,407        79,711        78,779
=====================  ============  ============  ============

The worst paths are now inside adapter 9 (``hbm_credit_q`` to
``beats_left``, -114.2 ps, with 350 ps of wire inside one adapter) and the
credit of the wrapping link ``u_link_3_1`` to ``u_quad3`` (-91.0 ps for 267
um in the 250 ps budget). The fenced channels leave the adapters only the
strip, which is at 77% utilisation, so their cells spread along it. The
credit estimate uses the platform's average wire of 32 ohm/um, while such a
route would run on M6 or M7 at 12 ohm/um. The top's placed slack misses the
-42 ps goal and stays in ``signoff/pending``.

A trial global route of that placement (``make QUAD_VIEWS=place top``,
``build/kenyaite_noc/reports/3_place_congestion.txt``) left 2,083 gcells
over capacity and read -458.3 ps with routed parasitics, where the detours
cost more than the layer gains. Sorted by place, the overflow is:

============================================  =======
Where                                         gcells
============================================  =======
Horizontal, over the partitions               849
Vertical, in the channel of six link stages   585
Vertical, over the partitions                 256
Horizontal, in the strip                      136
Horizontal, in the channels                   183
Elsewhere                                     74
============================================  =======

Over a partition the top routes horizontally on M6 only, and the cross
links fill it, as the plan's late-change section warned. The middle channel
with six link stages is the second cause, which the plan's four stages per
channel would halve at the cost of a longer credit leg on two links. The
top needs both settled before its detailed route.

Taller adapter strip
--------------------

The adapters' worst path in the placement of commit 76d7447 ran 350 ps
through wire inside one adapter. Counting the placed cells by region showed
why: of the 10,368 um2 of adapter cells, 3,959 um2 sat in the north margin
and more in the channels, while the strip held 5,820 um2. The strip, with
7,490 um2 of landing macros in it, could not hold the adapters at the
placement density of 0.65, so the placer spread the surplus up the channels
to the nearest free rows.

The strip is now 56.16 um high instead of 45.36 um (26 steps of 2.16 um, so
that the partitions keep their track and row grid), and the die 212.328 um
instead of 201.528 um. The M8 straps follow the partitions, 15 um above
their south edge. A second trial also held every adapter cell in the strip
with a placement region, dropped before legalisation like the link regions.
It made the placement far worse, and was not kept:

===========================  ============  ============  ============
Figure                       Strip 45.36   Strip 56.16   56.16, region
===========================  ============  ============  ============
Worst slack                  -114.2 ps     -75.9 ps      -263.7 ps
Total slack                  -624.9 ps     -203.0 ps     -22,881.9 ps
Cells placed                 78,779        79,322        76,433
Adapter cells, north margin  3,959 um2     1,673 um2     n/a
===========================  ============  ============  ============

The first two columns are ``make QUAD_VIEWS=place top`` at 76d7447 and on
the working tree ahead of the commit that took in the 56.16 um strip; the
third had the region added. With the region the repair stalled on
``busy_group_q[3]``, whose sources were pulled apart, at -177 ps before
legalisation.

At 56.16 um two paths still miss the -42 ps goal. Inside adapter 5,
``read_pointer[0]`` selects the request flit from the entries and fans out
through a buffer tree to 72 bits (-75.9 ps), and some of that adapter's
cells still lie in the north margin. The wrapping link's credit from
``u_link_3_1`` to ``u_quad3`` misses by 67.0 ps, as before.

The trial global route of that placement (``make QUAD_VIEWS=place top``,
flat adjustment of 0.25 on every layer) left 1,216 gcells over capacity,
against 2,083 with the 45.36 um strip, and read -288.6 ps with routed
parasitics (-458.3 ps before). Sorted by place, from
``build/kenyaite_noc/reports/3_place_congestion.rpt``:

==========================================  =======
Where                                       gcells
==========================================  =======
Horizontal, over the partitions             719
Vertical, in the channels                   234
Horizontal, in the strip                    92
Vertical, over the partitions               76
Horizontal, in the channels                 59
Vertical, in the strip                      36
==========================================  =======

Of the vertical overflow in the channels, 139 gcells lie in the middle
channel with six link stages and 82 in the west end margin, where the links
into ``u_quad0`` climb to its west pins. Over the partitions the cross
links want M6 in the southern two thirds of the die, where their pins are:
about 1,300 tracks there, less the via stacks under the M8 straps and the
adjustment, for up to 1,080 wires. The top's global route stage
(``flow/kenyaite_noc/route.tcl``) now keeps 0.05 of M6 and M7 instead of
0.15; it has not been run yet.

With the routed partition's timing views (``make
build/kenyaite_noc/4_cts.odb``, default ``QUAD_VIEWS=final``, flow files of
commit 39eded5), the same floorplan placed at -94.6 ps (TNS -393.1 ps,
78,476 cells). The worst path is again the wrapping link's credit, now
``u_link_3_1/req_credit_out_reg`` into ``u_quad3``, which the views time
against the partition's own input paths instead of its 250 ps budget. The
clock tree stage that followed was stopped in hold repair, which began at
-476.3 ps on scan inputs in the adapters.

Link registers by their own balance points
------------------------------------------

The -94.6 ps path above is the credit of the wrapping link: its register
stood in the middle channel, 267 um from the sender's pins, with 250 ps to
reach them. The 250/550 rule behind that placement counted the credit's
budgets only and left out the clock to output and setup that each leg
pays. Counting them, a leg into a register has the period less the source's
output budget, 25 ps of uncertainty and 20 ps of setup, and a leg out of it
has the destination's input budget less 90 ps for the clock to output and
the first driver: 288 and 310 ps for flits, 488 and 160 ps for credits. The
floorplan script (commit 3ab7220) now puts each register in the channel
nearest the point that splits its pins' distance in that proportion, so the
credits of the three longest links go to another channel than their flits.
The same commit repairs once more after legalisation, which had moved link
and repair cells by up to 66 um and taken the repair's -36.5 ps to
-94.6 ps, and gives the scan ports of the top seven cycles in the flow.

``make build/kenyaite_noc/3_place.odb`` at 3ab7220 (routed partition's
views) placed at -108.7 ps, TNS -221.0 ps, with 4 failing endpoints against
21. The three worst are still credits: only the credit registers had been
held to their channel, and each one's output inverter, which drives the
link's output, stayed with the flits, so ``u_link_3_1``'s credit ran from
the channel at 410 um to the inverter at 280 um and back to the east edge
of ``u_quad3``.

Commit 915268a holds each link's whole credit path in the credit's channel:
the two credit registers, the reset gate in front of each and the inverter
after its QN. The stage scripts of that commit, run at six threads (``make
THREADS=6 build/kenyaite_noc/3_place.odb``), placed the top at -14.2 ps,
TNS -14.2 ps, with one failing endpoint, 78,457 cells and 12.7% SLVT; the
second repair after legalisation took it from -31.9 ps to -11.8 ps, and
that legalisation moved cells by 0.5 um at most. The one miss is the
wrapping link's credit from ``u_quad3`` into ``u_link_0_3``, whose
partition view gives the credit 439.5 ps from the clock pin with ideal
clocks. Both levels now place within the -42 ps goal (the partition at
-3.8 ps, above).

==================================  ==========  ==========  ==========
Top placement                       39eded5     3ab7220     915268a
==================================  ==========  ==========  ==========
Worst slack                         -94.6 ps    -108.7 ps   -14.2 ps
Total slack                         -393.1 ps   -221.0 ps   -14.2 ps
Failing endpoints                   21          4           1
Cells                               78,476      78,926      78,457
==================================  ==========  ==========  ==========
