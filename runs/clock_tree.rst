Partition clock tree
====================

The partition's tree is built by ``make build/noc_quad/4_cts.odb`` from the
placed database, with the slow and fast corners loaded together, then setup
and hold are repaired with propagated clocks. Port budgets count from the
tree's mean arrival, so the constraints are read again once the tree stands.

Three things went wrong on the way, each seen in the stage's own reports.

Scan enable at ideal time
-------------------------

The flow lets ``scan_en`` switch so that repair sees the scan paths. Its
input delay was still set against the ideal clock, so after the tree every
scan flop's enable missed hold by the whole insertion delay:

.. code-block:: text

   [INFO RSZ-0046] Found 13913 endpoints with hold violations.
   0 | ... | -280.016 | -457311.688 | u_regs.address[7]_reg/SE

The run was stopped. ``flow/common/tree_constraints.tcl`` now sets the
enable's input delay against the mean clock arrival, like every other port.

Register files on the macro tree
--------------------------------

The tree builder put the eight register files on a tree of their own. Their
clock pins were then hung on the leaf net of their nearest flop, which added
50 fF to that leaf, and the register files were clocked 235 ps after the
flops that write them:

.. code-block:: text

   Clock clk
     509.1 source latency g_port[1].u_rob/u_ram_hi.u_macro/rclk ^
    -273.9 target latency g_port[1].u_rob/l2_rsp_flit[89]_reg/CLK ^

Hold at their inputs missed by 190 ps and repair added 4,790 buffers. Their
inputs have about 400 ps of setup slack at placement and their outputs 533
ps, while they want 50 ps of hold, so an early clock costs nothing. Each
register file now gets its own BUFx4 fed two levels above its nearest
flop's leaf.

Hold buffers
------------

With the register files fixed and a hold margin of 10 ps (flow files ahead
of e84a060), repair added
6,045 buffers (51,895 cells, 66.6% utilisation), which left little room for
routing. Freeing the HB delay cells for hold repair and taking a margin of
6 ps cut that to 2,034 (``make build/noc_quad/4_cts.odb`` at e84a060):

==========================  ===============  ===============
Figure                      Margin 10, BUF   Margin 6, HB
==========================  ===============  ===============
Hold buffers                6,045            2,034
Cells                       51,895           44,497
Utilisation                 66.6%            64.1%
Setup WNS / TNS (ps)        -21.5 / -392     -21.5 / -181
Hold WNS / TNS (ps)         -15.1 / -2,113   -44.5 / -5,614
Hold failing endpoints      285              296
==========================  ===============  ===============

The remaining setup misses are the partition's own inputs into clock gate
enables (``peer1_rsp_in_valid`` into ``u_rsp2`` entry gates), which sit
higher in the tree than the flops and so see less of the cycle. The
remaining hold misses are ``l2_req_flit`` inputs into the ingress buffers at
the slow corner, which repair did not fix.

Skew
----

The flops' slow-corner arrival in the database of ``make
build/noc_quad/4_cts.odb`` at commit e84a060 spreads from 306 to 377 ps.
Grouped by whether a clock gate lies on the way and by the number of cells
from the clock pin:

=======================  ======  ========  ==========  ========
Branch                   Flops   Min (ps)  Median      Max
=======================  ======  ========  ==========  ========
Ungated, depth 9         1,678   338       347         374
Gated, depth 6           842     319       322         327
Gated, depth 7           4,026   306       324         351
Gated, depth 8           3,097   310       351         377
Gated, depth 9           216     343       364         368
=======================  ======  ========  ==========  ========

Three trials of the tree alone, each on the placed database with the
register files taken off, gave the same spread, 305 to 375 ps: sink
clusters of 10 within 25 um, ``-balance_levels``, and BUFx2 added to the
buffer list for finer delay steps. So the spread comes from how the tree
builder balances the gated branches against the free ones, not from the
leaves or the buffer sizes. It is the cause of most hold buffers and of the
input hold misses, and is open. The next thing to try is a tree built per
gate by our own script, or useful skew on the ingress inputs.

Scan order against the tree
---------------------------

A look at the hold cells in the global route's database of commit 76d7447
showed that 4,049 of them drive a scan input directly: the chains were
stitched by location before the tree, so about one link in six shifted from
an early gated branch into a late free one, and the fast corner's clock to
output could not cover it. Inputs from ports accounted for about 1,000 more,
and functional D inputs for 34.

``flow/common/scan_order.tcl`` now runs in the clock tree stage, after the
tree and before repair. It cuts each chain into runs of 48 neighbouring
flops and orders each run from the latest clock arrival to the earliest, so
that only the step between runs can shift into a later clock. The chains
keep their members, ends and lengths, and the scan shift simulation passes
on the new tree's database (``scripts/scan_shift.sh noc_quad --db
build/noc_quad/4_cts.odb``, 4 chains). Runs of ``make
build/noc_quad/4_cts.odb`` before (e84a060) and after (cf9e54c):

.. code-block:: text

   [INFO FLW-0086] scan links into a clock over 5 ps later: 1654 before, 194 after; 0 scan buffers removed
   [INFO RSZ-0032] Inserted 705 hold buffers.

===========================  ===============  ===============
Figure                       Location order   Clock order
===========================  ===============  ===============
Hold buffers (RSZ-0032)      2,034            705
Delay cells in the database  5,239            2,814
Cells                        44,497           42,077
Utilisation                  64.1%            62.5%
Setup WNS / TNS (ps)         -21.5 / -181     -23.3 / -174
Hold WNS (ps)                -44.5            -44.5
Scan link length             18.5 mm          34.5 mm
===========================  ===============  ===============

The databases hold more delay cells than the log's count (RSZ-0032), which
was not looked into further; their number fell by 2,425, as did the cells. The scan
links are 16 mm longer, about 3% of the partition's routed wire.
Grouping each run by leaf clock net as well was estimated on the same
database at 32.4 mm and was not taken. The global route that followed
(``make build/noc_quad/5_grt.odb`` at cf9e54c) read -69.8 ps of setup,
against -55.3 ps on the earlier tree; its worst paths run from the
``peer*_rsp_out_credit`` and ``part_id`` inputs into flops of the response
switch that the tree clocks 58 ps before the mean arrival (finding P3).

Top clock tree
--------------

The first clock tree of the top (``make build/kenyaite_noc/4_cts.odb`` on
the placement of commit 39eded5, routed partition's views) was stopped in
hold repair. A trial of the tree alone on the same placement (the stage's
script up to its repair, arrival at every flop's clock pin at the slow
corner) showed why: the tree builder put the four partitions and the
adapters' 611 clock gates on a macro tree, and delayed the register tree to
their insertion with 263 delay buffers. The top's flops came out between
0.8 and 1.3 ns after the clock port and the partitions' clock pins 0.55 to
0.69 ns after it, and hold began at -542 ps on scan inputs in adapter 15,
whose flops on a late register-tree branch sat 590 ps after flops behind a
clock gate.

Commit 3ab7220 takes the partitions off the clock before the tree and, once
the tree stands, gives each partition's clock pin a chain of its own from
the clock port (``attach_block_clocks`` in ``flow/kenyaite_noc/clock.tcl``):
repeaters about every 80 um, then delay buffers at the root end until the
pin's arrival plus the partition's insertion in its slow view (275.6 ps,
the mean of its clock tree paths) is within 12 ps of the mean arrival at
the top's flops. Two other trials on the same placement were not kept:

====================================  =========================  =============
Trial (tree alone, slow corner)       Top flops on clk           Hold WNS
====================================  =========================  =============
Partitions on the tree builder        0.8 to 1.3 ns              -542 ps
Partitions off, default options       725 to 1,025 ps, mean 799  -332 ps
Partitions off, -no_insertion_delay   525 to 975 ps, mean 629    -358 ps
Same, gates moved up their branches   550 to 900 ps              -185 to -225 ps
====================================  =========================  =============

With ``-no_insertion_delay`` the ungated flops came out within about 50 ps
of each other, but each gate's flops came out late by their own subtree.
Moving each gate's clock input up its branch, behind a tap buffer, pulled
the gated flops in but loaded the upper branches, which moved the ungated
flops later; it was dropped. The default options stay, and the partitions'
chains take their target from the mean.

The clock tree stage at 3ab7220 (``make build/kenyaite_noc/4_cts.odb``,
eight threads, on that commit's placement) then ran to the end:

* 18,963 flops on ``clk`` with a mean arrival of 822.6 ps; the four
  partition pins at 545.9 to 561.3 ps after 10 to 14 delay buffers each.
  After repair the flops' arrivals run from 700 to 1,050 ps, most of them
  between 775 and 900 ps.
* Setup repair: -248.5 ps to -240.5 ps; hold repair found 11,399 endpoints,
  added 6,287 buffers (+1.7% area) and stopped at -140.1 ps (RSZ-0064).
* The stage's report: setup -250.5 ps (356 endpoints), hold -152.4 ps
  (1,195 endpoints), 98,389 cells, 75.0% of the free core.

The setup misses are clock gate enables (``u_request_gate`` of adapters 0,
6, 13 and 15, -250.5 ps), whose gates the tree clocks about 300 ps before
the flops that drive their enables, ``pick_beat_q`` in adapters 0 and 15
(-226 ps), and the credits that the placement of that commit left split
(runs/placement.rst). The hold misses are scan inputs in adapters 0, 2,
6, 10, 13 and 15 between flops on different branches. Insertion at the top
is far over the plan's 250 ps trunk and 595 ps limit.

On the placement of 915268a, the same stage (``make
build/kenyaite_noc/4_cts.odb``) gave the top's flops a mean arrival of
829.6 ps and the partition pins 549.0 to 568.0 ps. Setup repair went from
-239.1 ps to -116.7 ps; hold repair found 11,148 endpoints, added 2,717
buffers and stopped at -171.8 ps (RSZ-0064). The stage's report: setup
-162.1 ps (339 endpoints, clock gate enables first), hold -217.2 ps (1,350
endpoints, from slot flops behind gates into ungated flops of adapter 15),
97,061 cells, 74.9% of the free core.
