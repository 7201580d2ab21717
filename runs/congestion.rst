Congestion around the reorder macros
====================================

Finding R8 of the review asked for the congestion map around the reorder
macros, whose pairs stand 11.88 um apart with their pins facing the
channel. ``make maps`` (first target) loads the placed partition
(``build/noc_quad/3_place.odb``, from ``make quad`` ahead of e84a060) in the
GUI under ``xvfb-run``, dumps the placement density heat map, runs the global
router with the placement stage's 0.25 layer adjustment and 30 congestion
rounds, and dumps the routing congestion heat map. ``flow/common/heatmap.py``
draws both, with the macros outlined.

* ``noc_quad_congestion_placement.png``: placement density in 10 um bins.
* ``noc_quad_congestion_routing.png``: routing use against capacity in
  0.57 um gcells, from light blue (below 20%) through green (60%), yellow
  (75%), orange (90%) to red (100% and over). The macros are red because
  they block the lower layers.

The router left two gcells over capacity, by one track each, at (67.3,
80.9) and (56.4, 27.9) um, both in the switch logic and away from the
macros. In the four pair channels the gcells read:

=======================  ======  ==========  =========  ===============
Channel (x, um)          Gcells  Mean use    Highest    Over capacity
=======================  ======  ==========  =========  ===============
10.7 to 22.5 (port 0)    1,160   77.7%       96.3%      0
41.6 to 53.5 (port 1)    1,102   86.2%       96.3%      0
72.6 to 84.5 (port 2)    1,160   87.0%       100.0%     0
103.6 to 115.5 (port 3)  1,160   78.2%       96.3%      0
=======================  ======  ==========  =========  ===============

The channels are busy but do not overflow. The clock tree and 2,034 hold
buffers later raise the partition from 57.6% to 64.1%. The global route of
that database (``make build/noc_quad/5_grt.odb`` at 76d7447, adjustments of
0.2 on M2 and M3 and 0.1 on M4 and M5) ended with no gcell over capacity.
The global route of the clock tree's database was not drawn as a map.

Late change on the routed top (R4)
----------------------------------

Finding R4 asked for a global route of the first routed top with the
``l2_`` pins of ports 8 to 11 moved to the east edge, in the same order,
and no overflow in the north margin. ``make late-pins`` loads the routed
top (``6_final`` of ``make top-final`` at 7d2a34e), takes off every net's
wires and guides (107,182 nets), moves the 864 pins to the east edge on M4,
from 1 um below its top corner down to y = 86.9 um, one M4 track apart
(``flow/kenyaite_noc/late_pins.tcl``), and routes globally with the top's
own settings (``flow/kenyaite_noc/route.tcl``: adjustments of 0.3 on M2,
0.25 on M3, 0.15 on M4 and M5, 0.05 on M6 and M7, ten extra rounds, clock
nets on the default rule). It took 1,889 s on eight threads, at ae3da4c.
A first attempt in the GUI (the congestion map's session, which also dumps
heat maps) was still in its rounds after two and a half hours and was
stopped, so this target routes without the GUI and draws only the
overflowed gcells.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1104891        471149           42.64%             2 /  0 / 29
   M3             1588664        733799           46.19%             0 /  2 / 102
   M4             1346265        647658           48.11%             2 /  0 / 152
   M5             1425984        650259           45.60%             0 /  3 / 104
   M6             1877346        771798           41.11%             3 /  0 / 882
   M7             2848076        693046           24.33%             0 /  4 / 170
   Total         10191226       3967709           38.93%             7 /  9 / 1439
   MARGIN late pins, north margin: 139 of 1154 overflowed gcells between y = 182.304 and inf um (Horizontal congestion: 138, Vertical congestion: 1)
   MARGIN FAIL late pins, north margin: 139 overflowed gcells in the band

The check fails. Against the top's own global route stage (402 gcells over
capacity, ``build/kenyaite_noc/reports/5_grt_congestion.rpt``), by place:

========================  ===============  ==================
Place                     Base (7d2a34e)   Late pins (ae3da4c)
========================  ===============  ==================
North margin              2                139
East end margin           0                96
Over the partitions       252              723
Adapter strip             49               106
Channels, west margin     99               90
All                       402              1,154
========================  ===============  ==================

The north margin overflows horizontally above ``u_quad2`` and ``u_quad3``
(x = 350 to 420 um and 500 to 550 um), where the 864 wires leave port 8 to
11's old place for the east edge, and the 10 um east end margin overflows
where they turn down the edge. The wires that the router sent across
``u_quad3`` instead raise the overflow over the partitions on M6 by about
470 gcells. ``kenyaite_noc_late_pins_overflow.png`` shows the overflowed
gcells in red over the outlines (``scripts/overflow_csv.py`` and
``flow/common/heatmap.py``).

The finding's remedy is to widen the north margin, and by the same figures
the east end margin too, before the top's outline is closed. That changes
the top's die and every stage after its floorplan, and was not done in this
run; it stays open (doc/design_review.rst, R4). The base has 2 overflowed
gcells in the north margin of its own, from the same route's overflow.

The check itself (``scripts/margin_overflow.py``) passes a report whose
overflow lies south of the margin and rejects a planted overflow in the
margin and an entry that it cannot parse (``make margin-faults``, in CI).
