Late change
===========

The late change moves the requester pins of ports 8 to 11 from the top's
north edge to its east edge and raises every ``l2_`` budget to 400 ps. It is
made by ``eco/kenyaite_noc.tcl`` on the base's routed top (``make eco``),
judged by the top's own configuration ``signoff/kenyaite_noc_eco.toml`` and
by two own checks (``make eco-checks``). The partition does not change.
No routed base exists on this machine yet, so nothing here comes from a
routed database: the runs below are the checks that need no database, the
pin step on a floorplan of the current outline, and a trial on a placed top.

Checks without a database
-------------------------

At 5d1ced0, ``signoff validate signoff/kenyaite_noc_eco.toml`` read the
configuration ("The keys, types and limits are valid. No check was run."),
and ``make -n eco``, ``make -n handoff``, ``make -n eco-checks`` and
``make -n signoff-eco`` printed their commands without an error.

``make eco-faults`` passes one table within each limit and must reject
every fault case with the check's own verdict line, not with a crash:

==============================  ==============================================
Case                            Verdict
==============================  ==============================================
``eco_counts_within``, 15%      ECO PASS within: at most 11.11% changed
``eco_counts_within``, 4%       ECO FAIL within: 11.11% of the logic cells
                                changed, over 4%
``eco_counts_over``             ECO FAIL over: 16.67% of the logic cells
                                changed, over 15%
``eco_counts_fill``             ECO FAIL fill: 15.79% of the own instances
                                changed, over 15%
``eco_counts_block_moved``      ECO FAIL block_moved: block instance u_quad1
                                changed or went missing
``eco_counts_unparsed``         ECO FAIL unparsed: line 11 not understood
``eco_insertion_within``        INSERTION PASS within: every sink within 5 ps
``eco_insertion_late``          INSERTION FAIL late: arrivals at 1 sinks moved
                                by more than 5 ps (5.30 ps at FF)
``eco_insertion_missing``       INSERTION FAIL missing: 1 sinks of the base
                                have no arrival after the change
``eco_insertion_no_fast``       INSERTION FAIL no_fast: the change has no
                                arrival at the fast corner
``eco_insertion_new_sink``      INSERTION FAIL new_sink: 2 sinks are new
                                after the change
==============================  ==============================================

All nine faults were rejected. The loop itself was seen to fail when a case
was let through (``make eco-faults eco_count_faults=over:20``: "count check
did not reject tests/cases/eco_counts_over.tsv at 20%").

Unchecked: the scripts that write the tables from the databases
(``scripts/eco_instances.tcl``, ``scripts/clock_sinks.tcl``) have no fault
case of their own, and the arrival check compares late (max) arrivals only.

Pin step on a floorplan
-----------------------

The top's floorplan of the current outline was copied from another build
of this session (``2_floorplan.odb``, SHA-256 ``fd39a1bb``, built at
14:00 UTC from the flow files of another branch, whose stage key differs
from this branch's) to ``build/trial``, with the placed partition's views
beside it (``noc_quad.lef`` SHA-256 ``0b9b4a20``). At 7c8e6a3:

.. code-block:: text

   env LEVEL=kenyaite_noc PIN_TABLE_DB=build/trial/kenyaite_noc_2_floorplan.odb \
     openroad -no_init -threads 2 -exit scripts/pin_table.tcl
   env LEVEL=kenyaite_noc PIN_TABLE_MOVE=1 PIN_TABLE_DB=... openroad ... scripts/pin_table.tcl

.. code-block:: text

   [INFO FLW-0204] 864 requester pins on the east edge from y = 193.552 to 232.764 um
   PINS north  M5  l2          2592 from 11.532 to 542.748 um
   PINS east   M6  l2           432 from 193.552 to 232.720 um
   PINS east   M4  l2           432 from 193.644 to 232.764 um
   STRAPS VDD M9 21, width 1.600, first left edge 7.280, last left edge 547.280, pitch 27.000, y 1.071 to 232.209 um

=====================  ========================  ===========================
Requester pins         Base                      After the pin step
=====================  ========================  ===========================
north edge, M5         3,456, x 11.532-542.748   2,592, x 11.532-542.748
east edge, M4          none                      432, y 193.644-232.764
east edge, M6          none                      432, y 193.552-232.720
=====================  ========================  ===========================

The moved pins keep their order: ``l2_req_valid[8]``, the westmost at
x = 283.680 um, is the northmost, and ``l2_rsp_credit[11]``, the eastmost
at x = 406.656 um, the southmost, with no pin out of order. A separate
probe (not committed) found no overlap between the new M4 and M6 pins and
any supply shape on those layers, since the M4 straps end at the core edge
(563.112 um) and the pins start at 564.096 um. The floorplan has no placed
cells, so no repeater was added here.

Trial on a placed top without its tree
--------------------------------------

This is a trial on a placed top, not a sign-off run: the database has no
routing, so the script is given ``ECO_BASE_SPEF=`` (no base extraction) and
``ECO_FULL_ROUTE=1`` (a full global route before the change). The placed
top (``3_place.odb`` of the same build, SHA-256 ``c031e142``) was copied to
``build/trial`` and run at 8cbd186 on two threads:

.. code-block:: text

   make THREADS=2 eco_dir=build/trial/eco ECO_BASE_DB=build/trial/kenyaite_noc_3_place.odb \
     ECO_BASE_SPEF= ECO_FULL_ROUTE=1 build/trial/eco/5_grt.odb

Two things went wrong. First, the script sources the top's clock settings
(``flow/kenyaite_noc/clock.tcl``), which build the clock trunk wherever
none stands, and this database had none, so the trial built one
(``[INFO FLW-0078] clock trunk at y = 23.9 um, 70 taps``, 92 trunk nets).
A late change must add no clock cell, so the script now stops on a
database without its trunk (``FLW-0214``, dd5ac2b). Second, the full
global route of this tree-less top, whose taps each carried up to 1,294
sinks (``GRT-0281``), took 83 minutes and ended with congestion
(``GRT-0115``). The pin step then ran (``FLW-0204``, the same 864 pins as
on the floorplan), and the session stopped at ``STA-0341 incomplete command
at end of file`` because the guard above had been written into the script
while the session was still reading it. The figures of the later steps
were therefore not reached in this attempt. The peak resident memory was
2.9 GB.

Trial on the placed top with its tree
-------------------------------------

Also a trial on a placed top, not a sign-off run. The same build's clock
tree database (``4_cts.odb``, SHA-256 ``a48bf716``, 16:14 UTC) was copied to
``build/trial`` with the partition views that it was built with, and run at
dd5ac2b on two threads:

.. code-block:: text

   make THREADS=2 eco_dir=build/trial/eco4 ECO_BASE_DB=build/trial/kenyaite_noc_4_cts.odb \
     ECO_BASE_SPEF= ECO_FULL_ROUTE=1 build/trial/eco4/5_grt.odb

The trunk guard let it through and the trunk was not built again. The full
global route before the change took 52 minutes and left 264 gcells
over capacity (``GRT-0115``), none of them in the north margin or the east
end margin (``scripts/margin_overflow.py`` on
``5_grt_base_congestion.rpt``: "0 of 264 overflowed gcells" for both). The
change itself then ran up to the repair of the links:

.. code-block:: text

   [INFO FLW-0204] 864 requester pins on the east edge from y = 193.552 to 232.764 um
   [INFO FLW-0206] 2872 repeaters on 864 requester nets
   [INFO FLW-0207] 0 filler and decap cells taken out of 4 repeater columns
   Total cells:                    2872
   Total Placement Failures:          0
   max displacement           11.1 u

The 2,872 repeaters match the plan's estimate of about 2,900. No filler was
taken out because this stage has none yet (the flow places it at global
route). Every repeater was legalised, on average 0.1 um from where the
script put it. The worst slack of the ``l2_`` links of all sixteen ports at
the new 400 ps budgets, with global-route parasitics, before repair:

======  =====  ======================  ======================
Corner  Check  Inputs (ps)             Outputs (ps)
======  =====  ======================  ======================
SS      setup  -44.81                  -106.60
SS      hold   -43.37                  148.27
FF      setup  84.55                   96.64
FF      hold   -9.96                   58.18
======  =====  ======================  ======================

These figures mix the moved and the unmoved ports; ``make eco-timing``,
which separates them, needs the database that this run never wrote. The
repair then found 484 endpoints with setup violations over the whole top
(worst -465.9 ps at ``u_link_0_3/rsp_credit_out_reg/D``, a base path that
dont_touch holds) and made no change in its first two iterations. It was
stopped after 32 minutes in repair, so no ``5_grt.odb`` was written
and neither own check could run on the trial. The repair must be limited
to the links' own paths (for example by cutting every other path with
``set_false_path`` around ``repair_timing`` and taking the cuts off again
with ``reset_path``); this has not been written or tried. The peak
resident memory was 3.9 GB.

The trunk guard was then seen to stop the script on the placed top without
its tree (``[ERROR FLW-0214] build/trial/kenyaite_noc_3_place.odb has no
clock trunk``, 36 s, one thread).

=============================  ======================  =======================
Step                           Placed top, no tree     Placed top with tree
=============================  ======================  =======================
Trunk guard                    none (trunk built)      passed; stops without
                                                       a trunk (FLW-0214)
Full global route              83 min, congested       52 min, 264
                                                       gcells over capacity
Pin step                       864 pins moved          864 pins moved
Repeaters and legalisation     not reached             2,872, none failed
Link slack before repair       not reached             table above
Repair, fill, database         not reached             stopped in repair
Own checks                     not run                 not run
=============================  ======================  =======================

Trial with the repair limited to the links
-------------------------------------------

The repair of the trial above stalled because it works from the worst
endpoints, and the worst were the base's own misses, which dont_touch
held. From cb51e55 the script cuts every path that neither starts at an
``l2_`` input nor passes an ``l2_`` pin of a partition while repair runs
(``set_false_path`` from the other inputs and the top's register clocks,
through the partitions' other outputs and to every other endpoint), stops
if any other endpoint is still visible, and takes the cuts off again with
``unset_path_exceptions`` (``reset_path`` does not exist in OpenROAD, which
ended the first try after 50 minutes). The budgets rise at all sixteen
ports, so the unmoved links' port buffers may now change as well.

The trial ran on the same placed top with its tree (``make THREADS=4
QUAD_VIEWS=place eco_dir=build/trial/eco5
ECO_BASE_DB=build/trial/kenyaite_noc_4_cts.odb ECO_BASE_SPEF=
ECO_FULL_ROUTE=1 build/trial/eco5/5_grt.odb`` at 6e30a97 with the fix of
the following commit, 5,736 s, most of it the full global route). Repair
saw link endpoints only and converged:

.. code-block:: text

   [INFO FLW-0217] repair may change 6456 cells on 9912 link nets
   [INFO FLW-0215] repair cut at 2341 inputs, 1238 outputs, 3936 and 5084 partition pins, 19078 and 61670 register pins
   [INFO RSZ-0051] Resized 1054 instances: 769 up, 16 up match, 0 down, 269 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 234 hold buffers.
   [INFO FLW-0209] repair added or resized 1083 cells

Worst ``l2_`` slack of all sixteen ports at 400 ps, with global-route
parasitics, from the script's own report:

======  =====  ==============  ==============  ==============  ==============
Corner  Check  Inputs before   Inputs after    Outputs before  Outputs after
======  =====  ==============  ==============  ==============  ==============
SS      setup  -50.82          5.98            -90.66          -74.12
SS      hold   -67.81          7.11            154.37          154.37
FF      setup  78.52           118.22          113.97          110.04
FF      hold   -24.36          6.90            63.75           63.75
======  =====  ==============  ==============  ==============  ==============

The inputs now meet the new budgets at both corners. The outputs of the
moved ports miss by 74.1 ps at SS (``l2_rsp_flit[1233]`` of port 8 first):
the partition's clock-to-output and the 280 to 320 um to the east pins do
not fit in what 400 ps leaves, and resizing alone was all that repair
could do there (review row T3). The own checks and ``make eco-timing``'s
script ran on the result, each on one or two threads:

* ``scripts/eco_counts.py`` (limit 15%): 3,106 logic cells added and 269
  resized, 3.82% of the top's 88,349 logic cells, but FAIL on all
  instances, since the trial's base has no filler and the change's 187,871
  filler and decap cells count as added. On a routed base the filler is
  already there. The partition's count needs its final database and did
  not run.
* ``scripts/eco_insertion.py``: PASS, 19,114 sinks at each corner with no
  change at all, but both tables come from placement estimates (no SPEF),
  so this shows only that no clock cell or clock pin moved. The first
  attempt stopped in ``scripts/clock_sinks.tcl`` on ``get_name
  [current_design]`` (its first run on a database), fixed at f1201b0.
* ``eco/l2_timing.tcl`` with placement estimates, func mode: moved inputs
  -60.7 ps at SS, moved outputs +24.4 ps, kept inputs +73.8 ps and kept
  outputs +189.8 ps; hold +5.4 ps at the kept inputs. It disagrees with the
  global-route figures above because it reads placement estimates. Shift
  mode has 6.5 ns of setup slack and the same hold.

Nothing here is on a routed base, so none of it is a sign-off figure.

Not run at all: the ECO on a routed base, its detailed route and the
DRT-1231 retry, the final stage, the views and ``make handoff``, the own
checks on databases, ``make eco-timing``, the R4 trial route of the
current outline (``make late-pins``) and ``signoff run
signoff/kenyaite_noc_eco.toml``.

On the routed top of 2c2ec20
----------------------------

The first run on a routed base took the clean top of 2c2ec20 (on the
partition's views of 7e7b6d7) in the build that holds it, with the flow of
53ade4f and the late change's scripts of each commit named below:

.. code-block:: text

   make -o build/kenyaite_noc/6_final.odb -o build/kenyaite_noc/6_final.spef THREADS=4 eco-grt

The ``-o`` options keep make from rebuilding the base, whose route rules
have changed since. Two attempts stopped and were mended:

* At 53ade4f, hold repair stopped with ``[ERROR RSZ-3009] insert_buffer
  failed on drvr_pin 'input2620/Y'`` after ``RSZ-3015 insertBufferBeforeLoads:
  no loads specified``. The load it had to delay was a partition pin, and the
  script held every cell outside the links with dont_touch, the partitions
  too. The worst hold endpoint was an unmoved link
  (``u_quad1/l2_req_flit[78]``, -42.9 ps at FF on the global route's
  estimate), where the base's own extraction reads -1.2 ps. At 1445e4f the
  partitions are left free of dont_touch, and hold repair leaves the 888
  inputs and 1,704 outputs of the unmoved links, whose wires the change
  keeps.
* The detailed route's first attempt stopped at once: the route script still
  named the pass cap that the top's route settings had dropped, and loaded
  the guides with ``read_guides`` (``GRT-0008``: no parasitics from them).
  At the next commit it takes guides from a global route of the changed
  top, as the ECO stage's route does, runs to the end of its passes, and
  retries DRT-1231 pins up to twelve times.

The global-route stage of 1445e4f then ran through (1,314 s on four
threads): 864 requester pins on the east edge from y = 193.552 to
232.764 um, 2,873 repeaters on the 864 nets, 3,441 filler and decap cells
taken out of the four repeater columns, 1,451 cells added or resized by
repair, no hold miss left at the moved ports.

==========================  ============  ==============  ===========
Worst link slack (ps)       Base (SPEF)   Before repair   After repair
==========================  ============  ==============  ===========
SS setup, inputs            13.2          25.6            14.6
SS setup, outputs           127.5         -92.7           -115.6
FF setup, outputs           223.2         66.1            40.4
FF hold, inputs             -1.2          -42.9           -42.9
==========================  ============  ==============  ===========

The base column reads the base's extraction at the new budgets; the other
two read the global route's estimate, whose hold at the unmoved inputs is
the estimate's (the base's -1.2 ps stands there). The moved outputs miss by
115.6 ps at SS. A probe on the stage's database, after a full global route
in the same session, shows where the time goes for ``l2_rsp_flit[1296]``
(port 11): the partition's pin switches 446.7 ps after its ``clk`` pin, the
old port buffer on the north edge takes 58 ps with its wire, and each of the
four 70 um repeater stages about 55 ps, half of it in the wire (25 ps at a
receiving slew of 80 ps, which points at M2 and M3 rather than M4 and M6),
so the top's part from the partition pin to the port is 257.6 ps, about the
250 ps that the plan allowed (the probe read the path without the flow's
clock settings, so only its delays are used here, not its slack). The
outputs still need about 115 ps more: a shorter top part (a repeater at the
partition pin in place of the old port buffer, and the nets on M4 and M6),
or earlier ``l2_rsp`` outputs from the partition, which would change the
partition. Neither was tried here, and the finding of review row T3 stands
for the outputs.

The detailed route then ran at four threads beside the rebuilt top's global
route and was stopped by hand 15 minutes in (30% of its first pass, 619
violations so far), because it held 26.9 GB and the rebuilt top's detailed
route needs about 29 GB of the machine's 47 GB. The late change is to run
again on the rebuilt top.

A second trial at global route on the same base (1505410, in its own
folder, ``eco_dir=build/kenyaite_noc/eco_t2``, 1,230 s) moved each output's
old port buffer beside its partition pin (568 buffers) and took most of M2
and M3's room in the north margin east of ``u_quad2`` before the
incremental route, so that the new nets run on M4 and M6:

==========================  ===========  ===========
Worst link slack at SS (ps)  First trial  Second trial
==========================  ===========  ===========
Setup, inputs                14.6         46.4
Setup, outputs               -115.6       -77.5
FF setup, outputs            40.4         84.3
==========================  ===========  ===========

A probe on the second trial's database, with the flow's clock settings and
a full global route of its own (so its slack differs a little from the
stage's), shows why the outputs cannot close by routing alone. The output
budget is taken from a reference register of the top's tree
(``u_adapter14/landing_data[12]_reg``, 322.8 ps at SS), while ``u_quad2``'s
``clk`` pin is reached at 146.9 ps and its ``l2_rsp_flit[12]`` pin switches
at 575.4 ps:

.. code-block:: text

   u_quad2/l2_rsp_flit[12] (noc_quad)           428.5   575.4
   output4787/Y (BUFx6f, moved to the pin)       31.4   606.8
   late_l2_rsp_flit_1132_3 .. _0 (4 stages)     233.5   840.3
   required (1155.8 - 25.0 - 400.0)                     730.8
   slack                                               -109.5

The top's part may take 730.8 - 575.4 = 155 ps, and for port 8 it runs
about 290 um, which the repeated wire covers at 0.8 ps/um here and would
need 0.53 ps/um to meet, against about 0.47 ps/um for ideal repeaters on
M4. The plan's 250 ps for the top's part assumed the partition's pin to
switch about 100 ps earlier against the top's reference than it does. With
the clock trees frozen by the change, the remaining fix is inside the
partition (earlier ``l2_rsp`` outputs, within its 4% and the same in all
four copies), which this session did not attempt.

On the rebuilt top (11fec19)
----------------------------

The change then ran on the rebuilt top, whose own sign-off meets setup and
hold (runs/top_closure.rst), with the scripts of 11fec19 (moved output
buffers, M4 and M6 for the new nets, the route of 1bc6329):

.. code-block:: text

   make -o build/noc_quad/5_eco_edit.key THREADS=6 ROUTE_THREADS=10 eco

A first start with ``ROUTE_THREADS=8`` began to route the partition's ECO
again, since that stage's key holds the thread count, and was stopped at
once; the partition's database was untouched.

The global-route stage took 944 s: 2,872 repeaters, 3,462 filler and decap
cells taken out of the columns, 568 output port buffers moved beside their
partition pins, 1,030 cells added or resized by repair.

==========================  ============  ==============  ===========
Worst link slack (ps)       Base (SPEF)   Before repair   After repair
==========================  ============  ==============  ===========
SS setup, inputs            30.1          38.4            40.4
SS setup, outputs           121.8         -107.9          -71.3
FF setup, outputs           230.0         61.1            89.9
FF hold, inputs             3.1           -35.1           -35.1
==========================  ============  ==============  ===========

The base meets the new budgets at both corners. The worst moved output
after repair (``5_grt_link_paths.txt``) is ``l2_rsp_flit[1130]`` of port 8:
its partition pin switches at 576.8 ps, the moved port buffer (BUFx4, not
resized) takes 47.0 ps and the four repeaters 178.7 ps, against a required
731.3 ps. The moved inputs carry the base's hold cells into
``u_quad2`` (``hold29091``, HB4, 137.8 ps on ``l2_req_flit[606]``), which
the longer route no longer needs; they meet setup with them.

The detailed route of the change was clean after four passes (4,708, 167,
95 and 0 violations, no antenna violation) in 2,257 s at ten threads. Its
final stage first stopped on ``can't read "::env(ROUTED_DB)"`` (the change's
rule did not name its routed database, as the base's does; mended at
a731956), then ran in 210 s, and the GDS in 19 s. The own checks and ``make eco-timing`` on the final databases:

.. code-block:: text

   ECO kenyaite_noc logic cells: 2872 added, 0 removed, 460 resized, 108 moved
   ECO kenyaite_noc fill cells: 3889 added, 3462 removed, 0 resized, 0 moved
   ECO PASS kenyaite_noc: at most 3.91% changed, limit 15%
   ECO PASS noc_quad: at most 0.00% changed, limit 4%
   INSERTION kenyaite_noc slow: 19118 sinks, largest change 0.01 ps at u_adapter10/hbm_req_flit[19]_reg/CLK (clk), 0 over 5 ps
   INSERTION kenyaite_noc fast: 19118 sinks, largest change 0.01 ps at u_adapter10/rsp_flit[138]_reg/CLK (clk), 0 over 5 ps
   INSERTION PASS kenyaite_noc: every sink within 5 ps of the base at slow and fast

==============  ==============  ==============  ==============  ==============
Func, l2_ (ps)  Moved inputs    Moved outputs   Kept inputs     Kept outputs
==============  ==============  ==============  ==============  ==============
SS setup        -85.58          -40.21          30.11           121.78
SS hold         155.44          279.56          48.23           189.30
FF setup        86.87           99.08           246.92          230.03
FF hold         84.13           157.67          3.14            103.56
==============  ==============  ==============  ==============  ==============

Shift mode meets setup (+315.1 ps at SS) and hold (+3.5 ps at FF). The
change keeps every clock sink within 0.01 ps of the base and its counts
within both limits, but it misses the new budgets at SS: the moved outputs
by 40.2 ps (71.3 ps at global route) and the moved inputs by 85.6 ps,
which met at global route (+40.4 ps). The inputs still carry the base's
hold cells at ``u_quad2`` (137.8 ps each at SS on the global route), which
the routed repeater chain no longer needs, so removing them is the next
input fix; the outputs need the partition's ``l2_rsp`` pins earlier, as
above. The final stage's own report reads setup -92.6 ps on 247
endpoints and hold +1.6 ps.

Not run: ``signoff run signoff/kenyaite_noc_eco.toml`` (its sdc and clocks
checks took 91 minutes on the base) and the flat timing of the changed top.

On the top rebuilt on a new machine
-----------------------------------

``make -o build/noc_quad/5_eco.odb THREADS=8 ROUTE_THREADS=10 eco`` on the
top of aa4a771 (runs/top_closure.rst, 'Both levels rebuilt on a new
machine'): the change itself 2,012 s; its first route was killed out of
memory beside an unintended restart of the base's route (same record), and
the second, run alone, was clean after five passes (4,557, 199, 133, 7,
0; 2,241 s); final 237 s, GDS 21 s. The final stage read setup -126.1 ps
on 251 endpoints (worst ``l2_req_flit[586]`` into ``u_quad2``) and hold
+3.1 ps with both corners loaded.

=====================================  ==========================  ==========================
Figure (``make eco-timing``, func)     On the top of 11fec19       On the top of aa4a771
=====================================  ==========================  ==========================
Moved inputs, SS setup                 -85.6 ps                    -122.5 ps
Moved outputs, SS setup                -40.2 ps                    -68.2 ps
Kept inputs, SS setup                  +30.1 ps                    -4.7 ps
Kept outputs, SS setup                 +121.8 ps                   +145.6 ps
FF setup and hold, shift mode          met                         met
=====================================  ==========================  ==========================

``make eco-checks``: ECO PASS, 3.91% of the top's 87,980 logic cells
changed (2,872 added, 496 resized, 72 moved) and none of the partition's;
INSERTION PASS, 19,131 sinks, the largest change 0.01 ps at SS and FF.
The moved ports miss by more than on the earlier base, and a kept input
now misses too; these paths were not read further. The late change's
sign-off configuration (``signoff/kenyaite_noc_eco.toml``) has not run.
