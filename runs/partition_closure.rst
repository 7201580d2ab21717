Partition closure
=================

The partition was rebuilt from synthesis on a fresh build folder with the
scripted clock tree, the grid of M5 straps only and one site of cell
padding, all at eight threads. This record follows that rebuild stage by
stage. Figures are at the slow corner unless a corner is named.

Placement
---------

``make THREADS=8 build/noc_quad/3_place.odb`` with the flow files of
b89171a (synthesis 153 s, floorplan 71 s, global placement 465 s,
placement 121 s) gave the partition of record again:

==========================  ==========
Figure                      Placed
==========================  ==========
Cells                       36,724
Utilisation                 57.55%
Setup WNS / TNS             -4.0 / -7.8 ps (3 endpoints)
==========================  ==========

Clock tree
----------

``make THREADS=8 build/noc_quad/4_cts.odb`` at 75c7166 (597 s) built the
tree of ``flow/noc_quad/clock.tcl``: a root buffer at the south pin, a
trunk to the core's centre, one branch to the 131 clock gates and one to
the 1,680 free flops, a tree under each gate, and the balance by delay
buffers. The balance converged in four rounds:

.. code-block:: text

   [INFO FLW-0121] clk drives 131 clock gates and 1680 free flops
   [INFO FLW-0123] balance round 0: gates 246.8 to 307.1 ps, free flops 203.5 ps, target 295.3 ps
   [INFO FLW-0124] balance round 0: 183 delay cells, 4 gates one size up
   [INFO FLW-0123] balance round 1: gates 275.4 to 300.2 ps, free flops 296.6 ps, target 296.8 ps
   [INFO FLW-0123] balance round 3: gates 283.2 to 306.7 ps, free flops 296.6 ps, target 298.3 ps
   [INFO FLW-0124] balance round 3: 4 delay cells, 1 gates one size up

The arrivals below are the late arrivals at every flop's clock pin with
the placement's parasitics, read from the stage's database in a scratch
session (the sign-off command has not yet run on this tree):

======================  ========================  ==========================
Figure                  Tree builder (cf9e54c)    Scripted tree (75c7166)
======================  ========================  ==========================
Flop arrival            296.4 to 398.5 ps         280.4 to 333.4 ps
                        (routed, extracted)       (placement parasitics)
Spread                  102.1 ps                  53.0 ps
Mean arrival            n/a                       299.6 ps
Register file clocks    n/a                       326.2 to 329.2 ps
Worst flop clock slew   94.8 ps (TT, sign-off)    47.7 ps (TT, placement)
Hold cells              2,814                     2,769
Utilisation             62.9% (after global       61.5% (check_floorplan)
                        route)
======================  ========================  ==========================

The spread is within the 60 ps aimed at, the mean is on the plan's 300 ps
share, and the free flops, which the tree builder used to leave about
100 ps ahead of the gated ones, now sit among them. The hold cells did not
fall, and the breakdown of the 2,769 cells by what they drive shows why:

* 1,653 stand ahead of 1,140 port input buffers. An input is constrained
  from the mean clock arrival with a minimum delay of 0, and its register
  shares no clock path with that reference, so the 5% derates on about
  300 ps of insertion alone cost about 30 ps of hold at the slow corner.
  These cells follow from the port budgets and not from the tree's spread.
* 1,038 drive scan inputs directly, on links between flops of different
  groups.
* The rest are on a few macro write-data pins and logic.

Hold repair found 5,241 endpoints short and left 293 (worst -45.9 ps), all
``l2_req_flit`` inputs into the ingress buffers, where the 650 ps input
budget leaves only 70 to 85 ps of setup and repair's delay cell costs more.

The tree builder also made every one of its 1,240 buffers a BUFx12, and at
the typical corner 1,141 of them drive less than 10 fF (most drive one or
two flops), which costs 1.9 points of utilisation. A trial sized each of
them by its load (BUFx2 up to 10 fF, BUFx4 up to 20 fF, BUFx8 up to 40 fF)
in a copy of the flow outside the repository, from the same placed
database (cts.tcl at eight threads, arrivals read as above), and a second
trial varied it:

======================  ================  ================  ==================
Figure                  Scripted tree     Sized by load     BUFx4 at least,
                        (75c7166)                           small gates bare
======================  ================  ================  ==================
Clock buffers resized   none              1,299             1,140
Flop arrival            280.4 to          334.6 to          335.1 to
                        333.4 ps          402.6 ps          396.0 ps
Mean arrival            299.6 ps          360.9 ps          357.9 ps
Balance delay cells     223               377               491
Hold cells              2,769             3,024             2,991
Hold WNS after repair   -45.9 ps          -58.4 ps          -70.0 ps
Setup WNS after repair  -7.6 ps           -6.6 ps           -9.6 ps
Utilisation             61.5%             60.5%             60.6%
======================  ================  ================  ==================

The second trial kept BUFx4 as the smallest size and left the 53 gates
with 16 flops or fewer to drive them without a tree. Both trials put the
insertion 55 to 60 ps over the share, because the smaller buffers are slow
at the slow corner, and hold got worse, for about one point of
utilisation. Neither went into the flow. Fewer levels under each gate,
rather than smaller buffers, is the next thing to try.

Global route
------------

The first global route (``make THREADS=8 build/noc_quad/5_grt.odb`` at
75c7166, 1,004 s) left no gcell over capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              337249        180464           53.51%             0 /  0 /  0
   M3              481037        285482           59.35%             0 /  0 /  0
   M4              407072        238577           58.61%             0 /  0 /  0
   M5              389819         96253           24.69%             0 /  0 /  0
   [INFO FLW-0061] global route: 0 gcells over capacity

Setup repair reached +0.1 ps, but after the incremental reroute and
legalisation the stage read -48.1 ps (31 endpoints, ``peer1_req_out_credit``
into ``g_port[0].u_ingress/read_ok_reg`` through a 21 fF net from
``u_req1``). Hold repair inserted nothing and left 284 endpoints down to
-52.1 ps, the ``l2_req`` input registers above. ``scripts/check_floorplan.tcl``
on that database read 62.0% utilisation (FAIL, range 54 to 60%) and 23.0%
SLVT.

Two changes followed (ec0bf6b): delay buffers ahead of the input registers
that repair leaves short (``flow/common/input_hold.tcl``, BUFx2 in series,
each about 25 ps of hold and of setup, stopped while setup keeps 10 ps), and
a second setup round after the reroutes. On the clock tree's database a
trial of the buffers took the worst hold from -38.6 to -12.2 ps with 259
buffers. The stage at ec0bf6b placed 269 of them and then crashed in
legalisation:

.. code-block:: text

   [INFO FLW-0140] input hold round 0: 229 delay buffers
   [INFO FLW-0140] input hold round 1: 39 delay buffers
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)

The router's incremental mode did not know the nets that insert_buffer had
made before it started. From 7922ddc the stage routes afresh after the
delay buffers. That stage (``make THREADS=8 build/noc_quad/5_grt.odb`` at
7922ddc, 1,656 s) again left no gcell over capacity (M2 53.2%, M3 58.8%,
M4 59.3%, M5 25.3%, 564 mm of wire), and its second setup round ended at
-1.5 ps before the last reroute:

=========================  ==================  ==================
Figure                     75c7166             7922ddc
=========================  ==================  ==================
Overflow                   0                   0
Setup WNS / TNS            -48.1 / -362.8 ps   -10.3 / -22.8 ps
Failing setup endpoints    31                  6
Hold WNS / TNS             -52.1 / -5,804 ps   -17.3 / -1,041 ps
Failing hold endpoints     284                 163
Hold cells (HB4xp67)       3,422               3,422
Input delay buffers        none                269
Cells                      41,727              42,002
Utilisation                62.0%               62.1%
=========================  ==================  ==================

The setup left is on the cross-link credits into ``u_rsp1`` output
registers (``peer1_rsp_out_credit`` into ``u_rsp1/out_flit[95]_reg``,
-10.3 ps). The hold left is at the fast corner on the same ``l2_req_flit``
registers of port 0 (``buf_flit[58]``, -17.3 ps), where setup at the slow
corner stopped the buffers short. Utilisation stays over the 54 to 60%
range of ``scripts/check_floorplan.tcl`` (FAIL), by the tree's BUFx12
leaves and the hold cells. Detailed routing started from this database.

Power grid
----------

``flow/common/ir.tcl`` fed each net at its 253 planned via stacks, first
on a copy of the first global route's database (at 75c7166) and then by
``make THREADS=8 quad-ir`` on the global route of 7922ddc. Both read the
same:

.. code-block:: text

   [INFO FLW-0112] VDD: worst static drop 1.83% (12.8 mV) at clkbuf_4_8_0_u_rsp1\/g_output\[3\].output_clk (92.3940, 13.2300)
   [INFO FLW-0112] VSS: worst static drop 1.83% (12.8 mV) at g_port\[1\].u_rob/u_ram_hi.u_macro (57.6760, 99.7440)

That is within the 2.0% share, as the trials of runs/power_grid.rst
expected (1.72% and 1.83%). The sign-off command has not yet read this
grid.

Detailed route
--------------

``make THREADS=8 ROUTE_THREADS=10 build/noc_quad/5_route.odb`` at 7922ddc
started from that global route with no cap on the router's passes. The
first pass took less than the 36 minutes of 0f15114 on twelve threads and
left fewer violations, most of them again end-of-line keep-out and shorts
on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    522      0    178      0
   EOL                  0   2192      0    662      0    399      0      6
   Metal Spacing      146    961      0   1311      0    941      0     13
   Recheck              5   2759      0   1856      0    603      0     80
   Short                0   3993    178   1302     23   1535      7     40
   eolKeepOut           0   9981      0   2012      0   2101      0     24
   [INFO DRT-0267] cpu time = 04:20:31, elapsed time = 00:29:35, memory = 15949.12 (MB), peak = 17941.30 (MB)

==========  ======================  ======================  ==================
Pass        0f15114 (12 threads)    7922ddc (10 threads)    Minutes, 7922ddc
==========  ======================  ======================  ==================
0           47,777                  33,832                  29.6
1           23,713                  14,290                  28.8
2           21,754                  12,656                  23.0
3           n/a                     3,425                   21.7
4           n/a                     1,768                   14.6
5           n/a                     1,091                   10.7
6           n/a                     794                     8.9
7           n/a                     533                     7.9
8           n/a                     470                     about 6
9           n/a                     370                     about 6
==========  ======================  ======================  ==================

The first pass had 474 mm of wire against 478 mm at 0f15114, and the
router's peak memory was 19.5 GB in the second pass. The third pass
(iteration 2) gained little, as at 0f15114, with M2 end-of-line keep-out
(3,498) and M2 shorts (1,240) still the largest classes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12656.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   1240     55    504      6    882      1      9
   eolKeepOut           0   3498      0    796      0   1487      0     15

The router writes where its markers are only at its end, so their places
are not known yet. The cell density of the global route's database, in
10 um squares without filler (a scratch script over the instances), shows
where M2 is hardest to reach. The switches are packed far above the
average while the area around the macros is nearly empty:

==========================  ==========================================
Squares (100 um2 each)      Cell area
==========================  ==========================================
21                          70 to 77%, all in ``u_rsp1`` (south,
                            y = 10 to 40 um), ``u_rsp2``, ``u_req1``
                            and ``u_req2``
45                          60 to 70%
33                          under 20%
==========================  ==========================================

With one site of padding on each side, the densest squares leave the
router little room on M2, and the first routed partition's markers were
also mostly in ``u_rsp1`` (runs/routing.rst). Spreading the switches
towards the empty squares in placement is the fix to try next. It was
not tried in this session.

From the fourth pass on the router converged much faster than at 0f15114,
which stopped after the third. After the sixth pass (iteration 5) 1,091
were left, still mostly on M2 (291 end-of-line keep-out, 228 shorts):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1091.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0    228      6     38      1     59      1      1
   eolKeepOut           0    291      0     81      0     59      0      6

After the eighth pass (iteration 7) 533 were left (M2: 162 end-of-line
keep-out, 129 shorts, 43 end-of-line, 31 spacing; 476 mm of wire), and
after the ninth 470 and after the tenth 370, so the gain per pass is
shrinking. The router process ended early in its eleventh pass (its log
stops at "Completing 20% with 370 violations" of iteration 10), without an
error line and without writing ``5_route.odb``, when the work session that
had started it in the background ended. The chained final stage never
started. The route must be run again from ``5_grt.odb``, whose stage key is
unchanged, and at the rate seen here it takes about 2.5 hours to reach the
same point.

Detailed route, second run
--------------------------

The route ran again from the same global route (``make THREADS=8
ROUTE_THREADS=8 build/noc_quad/6_final.gds`` in a checkout at 9aff282, whose
partition stage keys equal those of 7922ddc; the clock tree stage ran again
because a top-only change to ``flow/common/cts.tcl`` changed its key, and
wrote a database identical to the byte, so the global route was kept). It
was started from a shell of its own so that it outlives the work around it,
at 20:23. At eight threads it repeated the first run's counts exactly and
went on converging:

.. code-block:: text

   33832 14290 12656 3425 1768 1091 794 533 470 370 176 104 59 29 29 28 28 28
   25 24 18 18 4 4 4 5 5 4 4 3 3 3 1 2 1 1 1 1 1 1 1 1 1 1 1 1 1 2 1 ...

The first ten passes took 2 h 20 min (about 30 min each for the first two,
against 29.6 and 28.8 at ten threads), passes 11 to 50 about 1 h 20 min,
with 1 violation left from pass 33 on. Pass 51 (a "guides tiles" pass) then
ran about 20 minutes on one thread, passes 52 to 57 about a minute each,
and pass 58 about 70 minutes on one thread. The router stopped after its
last pass with one violation and wrote ``5_route.odb`` at 01:22, 17,968 s
after it started (peak 24.5 GB):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:rsp2_out_flit\[316\] inst:g_port\[2\].u_rob/u_ram_lo.u_macro
   	bbox = (72.5240, 97.2000) - (72.5650, 97.2240) on Layer M4
   [INFO FLW-0090] detailed route: 1 violations left
   [INFO ANT-0002] Found 0 net violations.

The one violation is an M4 spacing to a register file's pin shapes, on an
output net that runs past the macro. The antenna check found nothing.

For the violations that the router leaves, the repair stage after routing
now takes the wires off every net named in the router's last report as
well, so that the incremental route takes them afresh (b43c3b2). The repair
stage started from this database at 01:22 in the same make command. With
the routed wires extracted at both corners it read setup -80.7 ps and hold
-16.7 ps before repair, and 11 pins over the slew limit, the worst at 879 ps
on ``u_rsp1`` and ``u_req2`` inputs:

.. code-block:: text

   worst slack max -80.68
   worst slack min -16.72
   u_rsp1/_8825_/A                       320.00  879.03 -559.03 (VIOLATED)
   [INFO RSZ-0094] Found 742 endpoints with setup violations.
       final |       0 |     199 |        0 |     20 |   111 |    +0.1% |    0.043 |        0.0 |        0.0 |      0 | u_rsp1/g_input\[0\].u_owed_gate.u_icg/ENA
   [INFO RSZ-0046] Found 447 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |     241 |            0 |    +0.3% | -16.722 | -864.005 | g_port[0].u_ingress/buf_flit[70]_reg/D
   [INFO FLW-0130] repair after routing: 450 cells added or resized, 817 nets routed again

Repair resized 199 cells, cloned 20 and swapped pins on 111 to meet setup
(+0.04 ps on the extracted wires, before the reroute), buffered the 11
slew misses, and added 241 hold buffers and 12 input delay buffers. Hold
stays at -16.7 ps on the ``l2_req_flit`` registers of port 0, where the
650 ps input budget leaves no setup room for a delay cell. The incremental
route of the 817 nets, the final stage, the GDS and the sign-off run had
not finished when this record was written.

What is left unchecked
----------------------

The routed database does not exist yet, so the ECO stage
(``flow/common/route_repair.tcl``, ``build/noc_quad/5_repair.odb``), the
final extraction, the GDS and every sign-off check of this rebuild (clocks,
slack, electrical, ir, drc, lvs, routing) have not run. The ECO stage has
only had a smoke test on a copy of the global route, without parasitics:
it went through repair, 612 input delay buffers, legalisation and the
incremental global route, and stopped before the detailed route by design.
The partition's views for the top (one corner a session, no driving cell
on any input from b89171a) have not been written from a final database.

Repair after routing: the incremental route fails, swaps stand in
------------------------------------------------------------------

The repair stage started at 01:22 on the second run's routed database did
not finish before the stop, and was started again at 02:41 (``make
THREADS=8 ROUTE_THREADS=8 build/noc_quad/6_final.gds`` at b43c3b2). Its
repair repeated the figures above exactly, and the incremental detailed
route then counted 1,077,264 violations at 30% of its first pass and
1,722,592 at 60%; it was stopped. Every later trial ran the repair
scripts of this branch on the same routed database (``5_route.odb`` of
the 7922ddc flow files) in a scratch folder, at four to six threads:

==============================================  =====================================
Trial                                           First pass of the detailed route
==============================================  =====================================
Repair, guides kept only on the 1,101 nets      1,077,308 at 30%, stopped
without wires, filler and decap placed again
The same, filler placed after the route         1,077,264 at 30%, stopped
The repaired database routed in a fresh         1,077,264 at 30%, 1,723,247 at
session                                         60%, killed by the kernel (memory)
The repaired database, fresh session, first     2,373,315 at 90%; the router then
pass only                                       reported 1,708 nets broken
Unrepaired database, wires of 9 nets taken      12 to 13 up to 60% (stopped)
off, guides kept only on them
The same, after remove_fillers                  16 after the pass, every net routed
==============================================  =====================================

Of 400 of the 1,708 broken nets, 338 had their wires and the same pins as
before the repair and touched no changed cell (62 names did not match in
the script). So the router, once the repaired cells and nets were in,
ripped up and failed to restore nets that the repair had not touched; the
cause inside the router was not found. The repair's own changes were
modest: 282 cells added, 168 resized, 46 moved (at most 8.8 um). The
incremental global route ended with congestion (GRT-0115), and the
guides of the 16 widest rerouted nets spanned 87 to 156 um (half the
perimeter), among them 2-pin nets at 108 to 121 um, detours on a die of
126 um. Until
that is solved, the repair stage (``flow/common/route_repair.tcl`` at
7d94133) repairs setup by threshold-voltage swaps only, which keep each
cell's footprint and pins, so no wire changes; it stops if the cell count
or a footprint changes. On the same routed database with extracted
parasitics at both corners:

.. code-block:: text

   worst slack max -80.68
   worst slack min -16.72
       final |       0 |     261 |        0 |      0 |     0 |    +0.0% |  -37.636 |     -133.1 |    -3833.4 |    375 | u_rsp1/out_flit\[422\]_reg/D
   [INFO RSZ-0051] Resized 261 instances: 0 up, 0 up match, 0 down, 261 VT
   [INFO FLW-0130] repair after routing: 261 cells swapped to another threshold voltage, no net routed again

Setup went from -80.7 ps to -37.6 ps (375 endpoints), with hold at
-16.7 ps and the 11 slew misses left as they were. A first version of the
stage also upsized the driver of every clock net with a sink over 60 ps
at SS, as a stand-in for the sign-off's 60 ps at TT; on this routed tree
that was 1,176 nets (1,061 drivers), far more than the TT limit asks, so
it was taken out before any route. The clock slew at TT stays open.

Sign-off run on the second route
--------------------------------

The second route's database with the swap-only repair (the trial above)
went through the final stage and the GDS (``flow/common/final.tcl`` and
``flow/common/gds.sh`` run by hand in a checkout at 7d94133, since the
build folder's keys belong to the older flow files) and ``signoff run
signoff/noc_quad.toml -j 6`` (41 minutes, 07:00 to 07:41). It was not run
with ``--record``, so runs/signoff.csv keeps the figures of 0f15114.

.. code-block:: text

   SIGNOFF FAIL noc_quad (not signed off): 19 passed; failed: parasitics, record; open: routing, ir, drc, lvs, sl...
   OPEN  routing   649 of 44079 signal nets open: l2_req_flit[103] (input617/A on M1 ... does not reach port ...)
                   Corner_Spacing M2 1246, M3 5818, M4 2440
   OPEN  lvs       649 nets open; 12 wires, vias or pins of the database missing from the GDS
   OPEN  drc       M2.S.6 327, M3.S.6 1451, V1.M2.EN.2 8164
   OPEN  slack     setup -9.5 ps SS (3 endpoints), output setup -5.5 ps (4),
                   hold -54.6 ps SS / -42.3 ps TT / -34.0 ps FF (l2_req_flit into the ingress registers)
   OPEN  clocks    slew 85.156 ps at TT (at most 60) on 6 of 9861 pins; port register skew passes
   OPEN  electrical 107 pins over the slew limit at SS (worst 0.843 ns), 77 at TT
   OPEN  ir        drop/VSS 2.044 % (at most 2); VDD passes
   FAIL  parasitics 649 of 44055 loaded nets with no or partial parasitics
   PASS  equiv, crossings, constrained, sdc, exceptions, gatesim, mutants, power, placement, size, grid, ...

Against the run of 0f15114 the converged route took setup from -74.3 ps
to -9.5 ps, the IR drop from 5.33% to 2.04%, and the router's own count
from 21,754 to 1; port register skew now passes, and constrained, sdc and
exceptions reached a verdict (PASS) within the run. What the router's
count does not show, the command's own trace does: 649 open nets, many of
them l2_req_flit input nets whose input buffer does not reach its port,
and corner spacing and via enclosure on M2 and M3 in the thousands. Their
cause was not traced; the open nets' count equals that of the nets
without parasitics, but the two lists were not compared.

Sign-off run with every wire kept
---------------------------------

The 649 open nets of the run above had no wire at all in ``5_repair.odb``
and ``6_final.odb``, while each had one in the routed ``5_route.odb`` (an
odb script counted nets with pins and no wire: 0 in the routed database,
649 after the repair stage, ``l2_req_flit[103]`` among them). The stage
opens the global router's incremental mode for the resizer, and that mode
dropped the detailed wires of the nets on the swapped cells. The stage of
9149626 keeps the resizer's session for timing only: it reads
``5_route.odb`` a second time into its own database, makes the same swaps
there with odb alone, stops (FLW-0142) if the set of nets with wires
changes, and writes that copy. On the same routed database (the 7922ddc
flow files) it swapped the same 261 cells (setup -80.7 to -37.6 ps with
extracted parasitics at both corners, as before) and wrote 44,055 wired
nets, with no net left without a wire by the same odb count. A copy of the
stage that destroyed the wire of ``l2_req_flit[103]`` in the written copy
stopped with ``[ERROR FLW-0142] the swaps changed the wired nets: 44055
before, 44054 after``.

That database went through ``flow/common/final.tcl`` and
``flow/common/gds.sh`` by hand in a checkout at 9149626 (the build
folder's keys belong to other flow files) and then ``signoff run
signoff/noc_quad.toml -j 5`` there (14:25 to about 15:25, beside the newer
tree's detailed route at eight threads). It was not run with
``--record``, and the checkout had no copy of the locked limits, so the
lock check read N/A.

.. code-block:: text

   SIGNOFF FAIL noc_quad (not signed off): 19 passed; failed: drc, lvs, parasitics;
     open: routing, ir, slack, clocks, electrical, record
   FAIL  lvs, drc, parasitics  only 'nothing fails under the pending row: remove the row'
   OPEN  routing    Metal_Spacing/M4: 1 (u_rob/u_ram_lo of g_port[2] and rsp2_out_flit[316] at 72.544 97.212 um)
   OPEN  slack      setup -26.8 ps SS (166 endpoints), output setup -11.5 ps (8),
                    hold -21.1 SS / -21.2 TT / -22.6 ps FF (l2_req_flit into the ingress registers)
   OPEN  clocks     slew 86.4 ps at TT on 6 of 9,861 pins
   OPEN  electrical 110 pins over the slew limit at SS (worst 0.853 ns), 77 at TT, 129 at FF
   OPEN  ir         drop/VSS 2.044 % (at most 2)
   figures: wire_length_um=4.764e+05 power_mw=104.44 setup_slack_ns=-0.026768 hold_slack_ns=-0.022646

With the wires back, the open nets, the corner spacing on M2 to M4 (9,504
in the run above), the DRC classes M2.S.6, M3.S.6 and V1.M2.EN.2 and the
missing parasitics are all gone; LVS, DRC (on the 36 windows that the
deck drew) and parasitics pass but for their pending rows, which were
removed. What is left of the routing check is the router's own last
violation. Setup reads worse than in the run above (-26.8 against
-9.5 ps), since the 649 nets now have parasitics; hold reads better
(-22.6 against -54.6 ps). The flow's own final report on the same
database read setup -26.2 ps and hold -22.1 ps.

An own ``drt::check_drc`` over the same strip as the command's first
routing tile, run on the earlier ``6_final.odb`` as read from disk, gave
75,989 markers, shorts among them, against the router's 1; its setup
(guides and layer limits as written) differs from the command's, and the
comparison was dropped as inconclusive.

Utilisation and hold cells
--------------------------

The global route of 7922ddc read 62.1% of the core against the 54 to 60%
of ``scripts/check_floorplan.tcl``. We looked for where the 4.6 points
between placement (57.55%) and global route came from, in the clock tree
stage of the same flow files (``make THREADS=4 build/noc_quad/4_cts.odb`` at
9aff282, which stopped at its report for want of a reports folder, and a
``TREE_ONLY`` session of the same files) and in scratch sessions that count
cells by what they drive. Four causes stood out:

* The tree builder gave every gated net a tree of its own: three BUFx12
  for each of the 53 gates with 2 to 15 flops, five for 32 flops, nine for
  77, and 17 or 25 for 140. That is 1,233 buffers under the gates with
  leaves of 2 to 14 flops (CTS-0016), all BUFx12 but a few (CTS-0049 names
  BUFx12 as the tree builder's buffer), 1.9 points of the core.
* Port buffers: 3,109 BUFx4, one at each port, 2.1 points.
* Scan links between flops of different gates. Their hold slack before
  repair, by how much clock path the two flops share:

  ==========================  =======  ==================  ==========
  Link                        Links    Under the 6 ps      Negative
                                       margin
  ==========================  =======  ==================  ==========
  Under one leaf buffer       5,403    0                   0
  Under one gate              1,080    0                   0
  Between gates               3,374    1,008               267
  ==========================  =======  ==================  ==========

  844 of the 1,008 short links had the launching flop clocked 0 to 5 ps
  later than the capturing one. The order by arrival within runs of 48
  mixed the gates, and the derates on the unshared 250 ps took the rest.
* Input registers, 1,653 hold cells. The minimum input delay of 0 follows
  from the top (see below), so these stay, less what a lower insertion
  saves.

Fixes
~~~~~

4f16b61 gives each gate one level of leaf buffers over about 24
neighbouring flops (BUFx8 up to 10 fF, BUFx12 above), lets gates with 8
flops or fewer drive their flops bare, sizes gates by pin and wire load at
5 fF a step, and keeps each gate's flops together in every scan run.
Three trials in copies of the flow outside the repository, on the placed
database of this build folder, chose these settings. At 12 fF a step the
latest group came at 325.7 ps before the balance (309.7 ps at 5 fF), and
a BUFx12 at each gate ahead of the leaves (450 buffers) balanced no better
than without it (a target of 287.2 against 286.9 ps after one round), so
neither went in. cb10d02 makes the port buffers BUFx2, the same size as
the sign-off's driver of the ports, which drives their 5 fF.

The leaf level brought a new class of hold cells, ahead of the register
files' write data from ``u_rsp2`` output registers: 473 in the first
trial and 438 in run 1, where each register file was fed 50 ps ahead of
its nearest flop. These counts take the hold cells whose output reaches a
register file pin directly or through one inverter. A register file's two
clock pins are 50 fF, and its BUFx4 took 95 ps at SS with a 140 ps slew:

.. code-block:: text

   50.4  140.3   95.1  305.3 ^ macro_clock_buffer_0/Y (BUFx4_ASAP7_75t_SL)
        105.6    4.7  310.0 ^ g_port[0].u_rob/u_ram_hi.u_macro/wclk (fakeregfile_128x64)

A BUFx12 in its place (cb10d02) still hung off the free branch, whose
upper nets then carried the wires to all eight register files (41 to
55 fF), and at global route those nets left the free flops 70 ps after
the mean at FF and the input registers among them short of hold. 2d3e0de
gives the register files a branch of their own from the trunk.

Keeping each gate's flops together took the scan links between gates
from 6,375 to 1,462 (FLW-0087 in run 1). On the tree of the 5 fF trial,
before repair, 510 of those 1,462 were under the 6 ps margin and 226
negative, so 284 need a hold cell only for the margin. The margin stays,
since hold inside the partition reads a few ps worse in flat timing. The
scan hold cells came to 590 after the tree in run 3 and 810 at global
route.

The minimum input delay was derived from the top's trial trunk (plan,
*Port budgets at the partition boundary*): the sender's clock-to-output is
taken up by the derates on the top's branch and by the earliest top
flop's lead, which leaves +6 ps at SS and -10 ps at FF, so it stays 0
(00b14c0).

Runs
~~~~

Run 2 is ``make THREADS=4 build/noc_quad/5_grt.odb`` at 00b14c0 from
synthesis (synthesis 101 s with the same netlist as before, floorplan
53 s, global placement 322 s, placement 72 s, clock tree 453 s, global
route 1,148 s). Run 3 is the same command at 2d3e0de from the clock tree
(clock tree 403 s, global route 869 s), and run 4 at 449ee2c, which halves
any leaf over 22 fF because run 3 missed the clock slew limit (clock tree
348 s, global route 790 s). Run 1 is the clock tree stage of
4f16b61 on the earlier placement (374 s). All ran at four threads. The
arrivals are late arrivals at SS with placement parasitics, read in a
scratch session. The hold cells are the HB4xp67 cells in the database,
sorted by the start and end of their chain.

==============================  ===============  ==========  ================  ==============  ==============
Figure                          75c7166 and      Run 1       Run 2             Run 3           Run 4
                                7922ddc          (4f16b61)   (00b14c0)         (2d3e0de)       (449ee2c)
==============================  ===============  ==========  ================  ==============  ==============
Clock buffers, BUFx12 / BUFx8   1,240 / none     398 / 76    399 / 75          400 / 75        403 / 80
Balance delay cells             223              336         344               344             342
Hold cells after the tree       2,769            2,159       2,454             1,813           1,862
  ahead of inputs               1,653            1,136       1,139             1,141           n/a
  on scan inputs                1,038            518         566               590             n/a
  ahead of register files       under 78         438         418               0               n/a
Utilisation after the tree      61.5%            59.86%      59.48%            59.05%          59.09%
Setup WNS after the tree (ps)   -7.6             -7.1        -12.2             -5.0            -4.5
Hold WNS after the tree (ps)    -45.9            -38.8       -62.6             -42.5           -42.3
Overflow at global route        0                n/a         0                 0               0
Utilisation at global route     62.1% (FAIL)     n/a         60.0% (FAIL)      59.7% (PASS)    59.6% (PASS)
Cells at global route           42,002           n/a         40,937            40,375          40,247
Hold cells at global route      3,422            n/a         2,913             2,489           2,320
Input delay buffers             269              n/a         404               282             323
Setup WNS / TNS (ps)            -10.3 / -22.8    n/a         -62.2 / -200.8    0.0 / 0.0       0.1 / 0.0
Failing setup endpoints         6                n/a         6                 0               0
Hold WNS / TNS (ps)             -17.3 / -1,041   n/a         -116.2 / -50,163  -34.2 / -1,809  -22.9 / -2,050
Failing hold endpoints          163              n/a         1,479             206             198
==============================  ===============  ==========  ================  ==============  ==============

The first column is the record above (the tree at 75c7166, the global
route at 7922ddc). Utilisation at global route is
``scripts/check_floorplan.tcl`` on ``5_grt.odb`` as the Makefile runs it,
and after the tree the stage's own report. Hold cells on scan inputs
include those that drive a scan input and logic. The new tree put the
flops of run 1 at 266.8 to 319.1 ps at SS (mean 289.0 ps), against 280.4
to 333.4 ps (mean 299.6 ps) at 75c7166, and the input hold cells fell
with it, for a reason we did not trace.

At global route, run 4 read:

.. code-block:: text

   M2              337210        174337           51.70%             0 /  0 /  0
   M3              481037        280009           58.21%             0 /  0 /  0
   M4              407072        238066           58.48%             0 /  0 /  0
   M5              389819         94746           24.31%             0 /  0 /  0
   [INFO FLW-0061] global route: 0 gcells over capacity
   [INFO FLW-0140] input hold round 0: 202 delay buffers
   FLOORPLAN ok utilization: 59.6% of the core, allowed 54% to 60%
   FLOORPLAN ok slvt_share: 22.2% SLVT of 40247 cells, limit 28%
   FLOORPLAN PASS

Read in scratch sessions on that database with placement parasitics, one
corner a session:

=================================  ==============  ==============  ==============
Figure                             SS              TT              FF
=================================  ==============  ==============  ==============
Flop arrival (ps)                  270.1 to 329.5  206.5 to 264.3  172.4 to 229.7
Spread (ps)                        59.5            57.8            57.3
Mean (ps)                          292.8           225.4           188.4
Port registers from the mean (ps)  -22.7 to +36.8  -18.9 to +38.9  -15.9 to +41.2
Worst clock pin slew (ps)          72.4            68.2            66.8
=================================  ==============  ==============  ==============

The port registers are the 5,957 that the worst path from an input or to
an output reaches, each against the late arrival, which is near the
sign-off command's count (6,019) and measure but is not it. At FF the
latest of them is 0.45 ps inside the 41.65 ps of the sign-off's clocks
check. The clock slew is not met: the worst clock pin at TT is 68.2 ps
(``u_req1/out_flit[217]_reg``) against 60 ps, with 7 pins on three
leaves over 60 ps, down from 80.9 ps on 37 pins in run 3. The register
files come 126 to 131 ps ahead of the mean at SS.

The density of cells in 10 um squares (a scratch script, filler and decap
left out, over the area that the macros leave free) went from none at 70%
or more after placement to 8 squares at 70 to 73.1% after the global
route of run 4, in ``u_rsp2``, ``u_req2`` and ``u_rsp1``, with 53 at 60
to 70%. The
same script was not run on the database of 7922ddc, whose 21 squares of
70 to 77% above came from another scratch script, so the two figures
are near but not the same measure.

What failed or is unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first clock tree run of 9aff282 on this build folder stopped at its
  report, since the folder had no reports folder, and wrote no database.
  Its figures above come from that log and a tree-only session, and the
  first column from the record.
* Run 2 failed utilisation at 60.0%. Its stage report read setup -62.2 ps
  and hold -116.2 ps, with the free flops up to 130 ps after the mean. A
  fresh global route of its database in a scratch session read setup
  -5.3 ps and hold -50.3 ps (363 endpoints), with ``clkbuf_0_clock_flops``
  and ``clkbuf_2_*_clock_flops`` on 41 to 50 fF. The 86 ps between the
  stage's report and the fresh route on the free branch was not traced.
  The stage logs of runs 2 and 3 each hold 1,000 EST-0026 warnings
  (missing route to pin, then the message limit) from the second full
  route.
* A scratch session that read the written guides (``read_guides``) gets no
  parasitics from them (GRT-0008), and its figures were thrown away.
* Hold at global route is worse than at 7922ddc: -22.9 ps at FF in run 4
  (-34.2 ps in run 3) on ``l2_req_flit`` into ``g_port[3].u_ingress``
  (``buf_flit[69]_reg``, whose clock comes 37.9 ps after the reference
  register). The ingress
  input registers sit on the free branch, which the tree builder still
  builds. In run 2 its long nets grew much more at global route than the
  balance, done with placement parasitics, could see, and the same is
  likely here, but run 3 was not read with routed parasitics. Open.
* Clock pin slew at TT is 68.2 ps against 60 ps on 7 pins in run 4
  (80.9 ps on 37 pins in run 3, where the leaves were cut by flop count
  alone). Halving leaves at 22 fF was not enough. Open.
* The port register margin at FF is 0.45 ps with placement parasitics,
  and neither it nor the spread (57 to 60 ps) has been read with routed
  parasitics.
* Utilisation leaves 0.4 points for the repair after detailed routing.
* No placement change was made for the switches' density, and no trial
  of one was run. The density fell only with the cells that the tree and
  the hold repair no longer add.
* Not run: the detailed route, the ECO stage, the final stage, the
  sign-off command, ``make ci`` and the flat timing. The top was not rerun
  with the changed common files (``scan_order.tcl``, the register file
  branch option of ``cts.tcl`` and the port buffer setting of
  ``global_place.tcl``, whose default stays BUFx4).

Input register hold and clock tree trials at global route
---------------------------------------------------------

The build folder was empty at the start of this work (a new machine), so
the partition was rebuilt from synthesis at 7e7b6d7, whose partition flow
files equal those of 449ee2c apart from the detailed route's report step
(``make THREADS=8 build/noc_quad/5_grt.odb``: synthesis 58 s, floorplan
32 s, global placement 163 s, placement 38 s, clock tree 187 s, global
route 425 s). It repeated run 4 above: 423 hold buffers in the tree stage
(59.09%, 39,453 cells), and at global route 0 gcells over capacity, setup
+0.1 ps, hold -22.9 ps at FF on 198 endpoints (``l2_req_flit[285]`` into
``g_port[3].u_ingress/buf_flit[69]_reg``) and 323 input delay buffers
(202, 94 and 27 in three rounds).

Cause of the input hold misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session read the global route's database, routed it again in
the session (``global_route`` with the level's settings, see the last
item below) and listed, for every ``l2_req`` endpoint that misses hold at
FF, its hold slack, its setup slack at SS and the delay buffers already on
its path:

=====================================  =========================
Figure                                 Value
=====================================  =========================
Endpoints missing hold at FF           178
Worst                                  -21.9 ps hold with 35.0 ps
                                       of setup at SS (2 buffers)
Delay buffers on the path: 0/1/2/3     39 / 65 / 47 / 27
Setup slack at SS under 20 ps          49
Setup slack at SS 20 to 35 ps          122
=====================================  =========================

A BUFx2 adds about 25 ps at SS for about 12 ps at FF, so the last 20 ps of
hold at FF would cost about 45 ps of setup at SS, and the 650 ps budget
leaves 35 ps. The data path is only the port buffer and its wire; what
sets the window is the capture register's clock against the reference
register's. On the tree stage's database (placement parasitics) the worst
path's capture register came 41 ps after the reference register at FF and
22 ps before it at SS: the reference sits below a clock gate, a chain of
cells, while the ingress registers sit on the free branch, whose long
leaf nets (clkbuf_2_0_0_clock_flops drove 50.8 fF, 27 ps of wire delay,
85 ps of slew) scale less between the corners than cells do. The group
means were balanced at both corners (free flops +2.0 ps at SS and +1.2 ps
at FF from the mean of all 9,861 flops); the spread inside each group is
what misses.

Trials
~~~~~~

Each trial ran the tree and global route stages from the same placement
(``make THREADS=4 build/noc_quad/5_grt.odb`` in a scratch checkout of
7e7b6d7 with a changed ``flow/noc_quad/clock.tcl``). Offsets are from the
mean clock arrival of all flops, with the level's global route run again in
a scratch session (routed), except where marked placement.

==========================================  ===========  ========  =====================  ============
Trial                                       Tree hold    Util.     Global route: setup,   Clock pins
                                            buffers      (tree)    hold at FF (endpoints) over 60 ps
                                                                                          at TT, routed
==========================================  ===========  ========  =====================  ============
Base (7e7b6d7)                              423          59.09%    +0.1, -22.9 (198)      46 (107.4)
1: input registers on a branch of their     1,005        59.17%    +0.4, -34.7 (346)      not read
own, 25 ps ahead of the target
4: leaves at most 45 um across              305          59.17%    +0.4, -34.7 (275)      8 (65.3)
7: leaves at most 35 um and 18 fF           274          59.26%    -14.1, -34.3 (436)     0 (59.6)
8: as 7, tree builder clusters of 16        8            59.32%    +0.1, -66.0 (470)      not read
sinks and 30 um
==========================================  ===========  ========  =====================  ============

* Trial 1 put the 331 registers that an input port reaches through
  buffers alone on a branch of their own, brought 25 ps ahead of the
  balance target. With placement parasitics they came -31.2 ps at SS
  (-41.2 to -19.0) and -22.1 ps at FF from the mean; routed, only
  -14.2 ps (-26.7 to +2.3) and -11.3 ps (-24.6 to +8.7). The worst hold
  path was then ``l2_req_flit[133]`` into ``g_port[1].u_ingress``, whose
  leaf from the tree builder (BUFx8) drove 26.2 fF with 31.2 ps of wire
  delay and 94.7 ps of slew at FF.
* A second ``clock_tree_synthesis`` call in the same session, for that
  branch alone with small clusters, stopped with CTS-0065 ("Normalized
  values in the LUT should be in the range [1, 1023]").
* Splitting the branch's leaves to 20 um (tree only, routed) gave -21.6 ps
  at SS (-47.4 to -6.6) and -17.5 ps at FF (-35.0 to -4.3): the earliest
  past the sign-off's 41.65 ps port register limit and the latest still
  late. With the branch limited to the ``l2_req`` registers (288) their
  routed spread was 61 ps at SS, ports 0 and 1 late (up to +32 ps) and
  ports 2 and 3 early (down to -29 ps), since those registers lie 50 to
  70 um apart across the core.
* Trials 4 and 7 limit the span of each leaf under the clock gates. They
  clear the clock slew at TT with routed parasitics (46 pins over 60 ps,
  worst 107.4 ps, in the base; 0 in trial 7, worst 59.6 ps on a leaf of
  the tree builder's with 30 flops), and cut the tree's hold buffers, but
  hold at global route got worse: ``l2_req`` of port 1 and
  ``peer1_rsp_in_flit`` into ``u_rsp2/g_input[1]`` (-31.9 ps in trial 7).
* In trial 8 the tree stage's hold repair inserted 8 buffers for 4,074
  endpoints (RSZ-0064), after setup at -10.7 ps; the global route's
  repair then left -66.0 ps. Why repair stops there was not traced.

None of the trials went into the flow: each one that moved the input
registers or the leaves shifted which input registers come late, and hold
at global route got worse in all of them. The leaf span limit is the fix
for the clock slew at TT once hold is met another way.

What was learned, what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A scratch session that reads the written guides (``read_guides``) and
  then ``estimate_parasitics -global_routing`` gets no wire on the clock
  nets: ``clock_trunk`` read 0.00 fF of wire, against 12.32 fF with
  placement parasitics and 12.88 fF after ``global_route`` in the session.
  Its figures (insertion about 200 ps at SS) were thrown away; the routed
  figures above come from sessions that route again.
* With routed parasitics the mean insertion was 287 to 298 ps at SS and
  187 to 197 ps at FF in the base, trial 1 and the two branch variants
  (not read in trials 4, 7 and 8), near the placement estimate
  (273 ps and 176 ps in the base), but the spread inside the tree
  builder's branches differs by up to 30 ps from the placement estimate,
  on which the balance is done.
* Open: the input registers need a clock that is early at FF without
  being early at SS beyond the 41.65 ps port register limit, or a tree
  balanced on routed parasitics. Neither was tried.
