Partition routing
=================

Global route
------------

``make build/noc_quad/5_grt.odb`` routes the clock tree's database on M2 to
M5, repairs setup and hold with routed parasitics, and places filler and
decap before detailed routing. The first run, with layer adjustments of
0.3, 0.25 and 0.15 on M2, M3 and M4 to M5, was still removing overflow after
more than fifty extra rounds and an hour, with the router's own non-default
rules on the clock nets given up (GRT-0273), and was stopped. The router
reports overflow only at its end, so the count at that point is not known.
With 0.2, 0.2 and 0.1 (commit 76d7447) it cleared every gcell in ten rounds
and five minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              337504        172054           50.98%             0 /  0 /  0
   M3              479428        280775           58.56%             0 /  0 /  0
   M4              397697        236058           59.36%             0 /  0 /  0
   M5              389819        101663           26.08%             0 /  0 /  0
   [INFO FLW-0061] global route: 0 gcells over capacity

With routed parasitics the stage read -55.3 ps of setup (188 endpoints),
still on the inputs into clock gate enables, and -42.5 ps of hold (293
endpoints), on the ``l2_req_flit`` inputs at the slow corner. Repair added
24 buffers and resized 195 cells for setup and found one hold buffer that it
could place. The stage took 834 s on eight threads.

Detailed route
--------------

The detailed router's first pass over that database took 67 minutes on
eight threads and ended with 42,873 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    764      0    548      0
   EOL                  0      0   2546      0    787      0    535      0     42
   Metal Spacing      187      0   1381      0   2110      0   1899      0    180
   Recheck              8      0   2769      0   1948      0    731      0    131
   Short                0      1   4779    232   1872     34   2320     66    131
   eolKeepOut           0      0  11364      0   2521      0   2837      0    150

Its second pass took 91 minutes, with the sign-off command and a CI
run sharing the machine, and ended with 20,801 violations. The third pass
was running when the session ended, so the partition has no routed
database, GDS or sign-off run yet. Two things follow. The detailed route must start early
in a session, since it takes hours at this density. And M2 carries most of
the violations while the global router saw it at only 51% with a 0.2
adjustment, so M2 needs more room held back in the global route, which the
partition at 64% utilisation on four layers may not have. The final stage
and the GDS stream were tried on a copy of the global route's database: the
database, DEF and netlist were written, the extraction found no wires, as
expected, and the stream wrote a GDS with no lost cell or via.

Routed partition
----------------

The first routed partition comes from the clock tree with scan chains in
clock order (runs/clock_tree.rst). Its global route (``make
build/noc_quad/5_grt.odb`` at cf9e54c, same adjustments) again cleared every
gcell, with M2 at 53% and 563 mm of wire, and read -69.8 ps of setup and
-43.3 ps of hold after repair. The detailed router then ran three passes on
twelve threads (``make quad-final`` at 0f15114, ``ROUTE_THREADS`` 12) and
stopped there, as ``flow/noc_quad/route.tcl`` now asks, in 2 h 28 min:

==========  ==========  ==========
Pass        Minutes     Violations
==========  ==========  ==========
0           36          47,777
1           58          23,713
2           53          21,754
==========  ==========  ==========

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    609      0    340      0
   EOL                  0   1337      0    479      0    519      0     14
   Metal Spacing      122    702      0   1289      0   1065      0     43
   Recheck              4    301      0    173      0     20      0      1
   Short                0   2450    131   1030     23   1482      3     16
   eolKeepOut           0   5268      0   1599      0   2677      0     57
   [INFO FLW-0090] detailed route: 21754 violations left

The third pass barely improved on the second, so more passes of the same
kind will not clear the route in a session; the violations are spread over
M2 to M4 rather than in one place. The antenna round was skipped, since the
route was not clean, and the router's own check found no antenna violation.
The final stage (212 s) extracted the routed database and read -71.7 ps of
setup (TNS -13,964 ps) and -34.8 ps of hold, and the GDS stream (14 s) lost
no cell or via. The stage keys of ``5_grt`` and ``5_route`` were refreshed
by hand after comment-only edits of ``flow/noc_quad/route.tcl``.

Top global route
----------------

The top's global route stage (``make build/kenyaite_noc/5_grt.odb`` on the
clock tree of 915268a, adjustments of 0.3 on M2, 0.25 on M3, 0.15 on M4
and M5 and 0.05 on M6 and M7) was first run with 50 extra rounds and
stopped after ten of them (1.2 minutes each) had not cleared the overflow.
With ten rounds it then gave up the non-default rule of a clock net
(GRT-0273) and started its rounds again, and was stopped a second time.
With the clock nets on the default rule (commit 0a6ce04), the router
finished in 24 minutes with 402 gcells over capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1104891        369844           33.47%             1 /  0 /  1
   M3             1588664        702900           44.24%             0 /  2 / 50
   M4             1346265        562409           41.78%             2 /  0 / 10
   M5             1425984        619983           43.48%             0 /  2 / 53
   M6             1877346        644808           34.35%             3 /  0 / 313
   M7             2848076        594642           20.88%             0 /  3 / 87
   Total         10191226       3494586           34.29%             6 /  7 / 514
   [INFO FLW-0061] global route: 402 gcells over capacity

Most of the overflow is horizontal on M6, the only horizontal layer over
the partitions, where the cross links run.

The stage's repair with the global route's parasitics then ran for 40
minutes without finishing the first tenth of repair_design. A stack of the
process showed why: each repeater reroutes its net at once
(``repairNetWire``, ``makeRepeater``, ``ensureWireParasitic``,
``updateDirtyRoutes``), and with overflow left each reroute recounts the
overflow over the whole grid (``getOverflow2Dmaze``). From commit 7d2a34e
a level can skip that repair and the antenna diodes (``grt_repair`` in its
``route.tcl``); the top does, and keeps the clock tree stage's repair. The
stage (``make build/kenyaite_noc/5_grt.odb`` at 7d2a34e) took 1,972 s, with
the same 402 gcells over capacity, 143,164 filler cells, and read, with the
global route's parasitics and no repair after the tree:

==========================  ==============================
Figure                      Top, global route (7d2a34e)
==========================  ==============================
Setup WNS / TNS             -453.5 ps / -121,605.7 ps
Failing setup endpoints     1,964
Hold WNS / TNS              -425.4 ps / -354,825.2 ps
Failing hold endpoints      6,788
==========================  ==============================

Partition with cell padding (trial, not finished)
-------------------------------------------------

The partition's detailed route leaves most of its violations on M2 (end of
line keep-out and shorts) where the response switch ``u_rsp1`` stands
(13,149 of the 43,000 net mentions in the router's report). A trial with a
padding of one site on each side of every cell, in global and detailed
placement (copies of the stage scripts, outside the repository, on the
partition's floorplan of 0f15114, four threads), reached a global route
with 5 gcells over capacity, against none without padding; its repair with
the global route's parasitics was still running two hours later (its cause
was not checked; the reroutes above are a likely one), and the trial was
stopped before the detailed route. It decided nothing yet.

The trial was then taken on from its clock tree database, with the global
route's repair skipped (``grt_repair`` 0) and the clock nets on the default
rule: with their non-default rules the global router gave one up in its
twelfth round (GRT-0273) and began its rounds again, as at the top. It then
routed with no gcell over capacity, and the detailed router's first pass
(four threads, 51.7 minutes) ended with 37,510 violations against 47,777 in
the first pass of the partition of record (same floorplan, no padding, with
repair and the clock nets' rules):

==================  ==============  ==============
First pass          No padding      Padding 1 site
==================  ==============  ==============
M2 end-of-line      11,781          10,551
keep-out
M2 shorts           5,519           4,299
M3 and M4 metal     20,297          14,651
Violations          47,777          37,510
Wire                478 mm          499 mm
Cells, utilisation  42,077, 62.5%   43,162, 63.3%
==================  ==============  ==============

Padding took a fifth of the violations off the first pass and a tenth of
M2's end-of-line keep-out, which dominates both. The trial did not run
further passes, so whether it converges is not known; the two runs also
differ in the global route's repair and the clock nets' rules. A second
trial with a placement density of 0.60 in place of 0.65 (four threads,
same floorplan) reached a global route with 6 gcells over capacity, whose
repair stalled as above; taken on without repair it routed with none over
capacity, and its detailed route was stopped at 30% of the first pass to
free memory for the top's sign-off run (the two trials' detailed routes
held 16.8 and 12.4 GB). Neither trial changes the flow.

Top detailed route, first pass
------------------------------

``make top-final`` at 7d2a34e ran the detailed router's first pass on the
top (twelve threads, 4,106 s for the stage, 52.8 minutes of routing) and
stopped there, as ``flow/kenyaite_noc/route.tcl`` asks, with 36,348
violations and 2,015 mm of wire:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    690      0    958      0     71      0    113      0
   EOL                  0   1903      0    614      0    488      0     78      0     32      0      4
   Metal Spacing       58    896      0   1485      0   1008      0    147      0    215      0     43
   Recheck             15   4548      0   3411      0   1345      0    463      0    131      0     55
   Short                0   2982    145   1712     67   1367     83    963     11    169     10     68
   eolKeepOut           0  10434      0   1953      0   2276      0    514      0     91      0     45

Sorted by place from ``build/kenyaite_noc/reports/5_route_drc.rpt``:
25,541 in the adapter strip (13,265 on M2), 5,879 in the north margin,
4,690 in the channels and end margins, and 238 over the partitions. The
strip holds the adapters at 75% with the clock tree's 2,717 hold buffers,
and its M2 carries the same end-of-line and short classes as the
partition's dense switch logic. The check for antennas found none on this
unfinished route.

The final stage of the same run (``make top-final`` at 7d2a34e, 633 s)
extracted the unfinished route and read setup -567.2 ps (2,681 endpoints,
TNS -234,799.1 ps) and hold -592.7 ps (10,070 endpoints) at the flow's
corners, with 240,225 instances, fillers and decap included. Its GDS
stream merged the routed partition's GDS with no orphan cell; the
register files stay black boxes. ``kenyaite_noc_route.png`` was drawn from
that GDS (it now shows the clean route of the revised top, top_closure.rst) (``$PYTHON_EXE flow/common/gds_image.py
build/kenyaite_noc/6_final.gds runs/kenyaite_noc_route.png 800``). The
sign-off command has not run on the top yet.
