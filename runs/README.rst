Runs
====

Every run that decided something, with the stage it reached. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty.
Before the clock tree, clocks are ideal and hold is not judged. Overflow is
the number of gcells over capacity in a global route, and DRC the detailed
router's violation count. Area is the core area in um2. "Ahead of" marks a
run made with the flow files of the working tree before that commit took
them in.

==============================  ============  ========  ==========  ============  ========  ======  ========  ========
Run                             Stage         WNS (ps)  TNS (ps)    Hold (ps)     Overflow  DRC     Area      Commit
==============================  ============  ========  ==========  ============  ========  ======  ========  ========
Depth sizing (sizing.rst)       synthesis     n/a       n/a         n/a           n/a       n/a     n/a       1578932
noc_quad first placement        placement     -59.7     -22,656     n/a           n/a       n/a     15,365    ahead of b43e411
noc_quad placement              placement     -5.3      -64.0       n/a           n/a       n/a     15,365    ahead of 4638db3
noc_quad placement, CI          placement     -3.8      -8.9        n/a           n/a       n/a     15,365    4638db3
noc_quad placement              placement     -3.8      -7.4        n/a           45        n/a     15,365    ahead of e84a060
noc_quad clock tree, margin 10  clock tree    -21.5     -391.9      -15.1         n/a       n/a     15,365    ahead of e84a060
noc_quad clock tree             clock tree    -21.5     -181.2      -44.5         n/a       n/a     15,365    e84a060
noc_quad global route           global route  -55.3     -1,970.8    -42.5         0         n/a     15,365    76d7447
noc_quad detailed route         first pass    n/a       n/a         n/a           0         42,873  15,365    76d7447
noc_quad detailed route         second pass   n/a       n/a         n/a           0         20,801  15,365    76d7447
noc_quad tree, scan order       clock tree    -23.3     -173.5      -44.5         n/a       n/a     15,365    cf9e54c
noc_quad global route           global route  -69.8     -1,590.7    -43.3         0         n/a     15,365    cf9e54c
noc_quad detailed route         third pass    n/a       n/a         n/a           0         21,754  15,365    0f15114
noc_quad final, extracted       final         -71.7     -13,963.9   -34.8         0         21,754  15,365    0f15114
noc_quad sign-off               sign-off      -74.3     n/a         -36.0         n/a       767     15,365    0f15114
kenyaite_noc first place        placement     -288.4    -3,118,058  n/a           n/a       n/a     110,011   ahead of 4638db3
kenyaite_noc, no link guide     placement     -109.8    -176.0      n/a           n/a       n/a     110,011   ahead of e84a060
kenyaite_noc, link regions      placement     -143.6    -1,597.5    n/a           n/a       n/a     110,011   ahead of 76d7447
kenyaite_noc, regions and RTL   placement     -114.2    -624.9      n/a           2,083     n/a     110,011   76d7447
kenyaite_noc, strip 56.16 um    placement     -75.9     -203.0      n/a           1,216     n/a     115,973   adddedf
kenyaite_noc, strip and region  placement     -263.7    -22,881.9   n/a           n/a       n/a     115,973   trial on adddedf
kenyaite_noc, routed views      placement     -94.6     -393.1      n/a           n/a       n/a     115,973   39eded5
kenyaite_noc, credit registers  placement     -108.7    -221.0      n/a           n/a       n/a     115,973   3ab7220
kenyaite_noc, credit paths      placement     -14.2     -14.2       n/a           n/a       n/a     115,973   915268a
kenyaite_noc clock tree         clock tree    -250.5    -14,212.0   -152.4        n/a       n/a     115,973   3ab7220
kenyaite_noc clock tree         clock tree    -162.1    -11,147.2   -217.2        n/a       n/a     115,973   915268a
kenyaite_noc global route       global route  -453.5    -121,605.7  -425.4        402       n/a     115,973   7d2a34e
kenyaite_noc detailed route     first pass    n/a       n/a         n/a           402       41,661  115,973   7d2a34e
kenyaite_noc final, extracted   final         -567.2    -234,799.1  -592.7        402       41,661  115,973   7d2a34e
kenyaite_noc sign-off, groups   sign-off      -790.1    n/a         -592.7        n/a       4,212   115,973   7d2a34e
kenyaite_noc late pins (R4)     global route  n/a       n/a         n/a           1,154     n/a     115,973   ae3da4c
noc_quad padding trial          first pass    n/a       n/a         n/a           0         37,510  15,365    trial on 0f15114
kenyaite_noc own drop (IR)      sign-off      n/a       n/a         n/a           n/a       n/a     115,973   39a329a on 7d2a34e
Bench, reset_in_ack (S4)        RTL           n/a       n/a         n/a           n/a       n/a     n/a       77f22d8
Bench, noc_regs fixed (S4)      RTL           n/a       n/a         n/a           n/a       n/a     n/a       5120fd5
kenyaite_noc revised placement  placement     -19.7     -25.6       n/a           707       n/a     129,897   d4346d0
kenyaite_noc own trunk          clock tree    -95.5     -238.4      -25.2         n/a       n/a     129,897   d4346d0
kenyaite_noc global route       global route  n/a       n/a         n/a           419       n/a     129,897   d4346d0
kenyaite_noc late pins, new     global route  n/a       n/a         n/a           196       n/a     129,897   2b13401
kenyaite_noc second tree        clock tree    -95.5     -219.0      -4.0          n/a       n/a     129,897   1ea9489
kenyaite_noc route, no repair   global route  -278.5    -4,612.6    -16.1         192       n/a     129,897   ee20d27
kenyaite_noc late change        global route  -106.6    n/a         -43.4         264       n/a     n/a       trial on dd5ac2b
noc_quad rebuild, placement     placement     -4.0      -7.8        n/a           n/a       n/a     15,365    b89171a
noc_quad scripted tree          clock tree    -7.6      -230.0      -45.9         n/a       n/a     15,365    75c7166
noc_quad tree, sized buffers    clock tree    -6.6      -128.6      -58.4         n/a       n/a     15,365    trial on 75c7166
noc_quad global route           global route  -48.1     -362.8      -52.1         0         n/a     15,365    75c7166
noc_quad global route, inputs   global route  -10.3     -22.8       -17.3         0         n/a     15,365    7922ddc
noc_quad detailed route         tenth pass    n/a       n/a         n/a           0         370     15,365    7922ddc
noc_quad detailed route, again  64 passes     n/a       n/a         n/a           0         1       15,365    9aff282
Bench, wrapping credits (T1)    RTL           n/a       n/a         n/a           n/a       n/a     n/a       a53012f
noc_quad drop at stacks (T5)    global route  n/a       n/a         n/a           n/a       n/a     15,365    bb04147 on 7922ddc
kenyaite_noc route, M6 at 8     global route  -83.5     -98.7       -15.3         0         n/a     129,897   trial on ef0c5ea
kenyaite_noc placement, M6      placement     -22.3     -22.3       n/a           6         n/a     129,897   ef0c5ea
kenyaite_noc tree, M6 run       clock tree    -88.8     -833.0      -14.5         n/a       n/a     129,897   ef0c5ea
kenyaite_noc route and repair   global route  -101.2    -101.2      5.0           0         n/a     129,897   ef0c5ea
noc_quad leaf tree              clock tree    -7.1      -22.5       -38.8         n/a       n/a     15,365    4f16b61
noc_quad BUFx2 port buffers     global route  -62.2     -200.8      -116.2        0         n/a     15,365    00b14c0
noc_quad register file branch   global route  0.0       0.0         -34.2         0         n/a     15,365    2d3e0de
noc_quad leaves within 22 fF    global route  0.1       0.0         -22.9         0         n/a     15,365    449ee2c
kenyaite_noc late change, links global route  -74.1     n/a         7.1           n/a       n/a     n/a       trial on 6e30a97
noc_quad drop, stacks 2 um low  global route  n/a       n/a         n/a           n/a       n/a     15,365    375812d on 7922ddc
kenyaite_noc placement, on T    placement     72.2      0.0         n/a           100       n/a     129,897   9727efc
kenyaite_noc tree on T          clock tree    0.2       0.0         -14.6         n/a       n/a     129,897   9a00a24
kenyaite_noc route on T         global route  1.5       0.0         5.7           0         n/a     129,897   9a00a24
kenyaite_noc grt, final views   global route  25.7      0.0         5.0           0         n/a     129,897   daee59f
noc_quad sign-off, swaps only   sign-off      -9.5      n/a         -54.6         n/a       9,942   15,365    7d94133 on 7922ddc
noc_quad sign-off, wires kept   sign-off      -26.8     -863.0      -22.6         n/a       0       15,365    9149626 on 7922ddc
noc_quad rebuild, new machine   global route  0.1       0.0         -22.9         0         n/a     15,365    7e7b6d7
noc_quad input register branch  global route  0.4       0.0         -34.7         0         n/a     15,365    trial on 7e7b6d7
noc_quad branch, 45 um leaves   global route  -10.4     -75.5       -49.3         unread    n/a     15,365    trial on 7e7b6d7
noc_quad leaves within 45 um    global route  0.4       0.0         -34.7         0         n/a     15,365    trial on 7e7b6d7
noc_quad leaves 35 um, 18 fF    global route  -14.1     -15.0       -34.3         0         n/a     15,365    trial on 7e7b6d7
noc_quad CTS clusters 16, 30 um global route  0.1       0.0         -66.0         0         n/a     15,365    trial on 7e7b6d7
noc_quad stack pads on grid     global route  0.0       0.0         -16.0         0         n/a     15,365    trial on 7e7b6d7
noc_quad RVT chain, l2_req      global route  -23.1     -23.1       -23.1         0         n/a     15,365    trial on 7e7b6d7
noc_quad detailed route         49 passes     n/a       n/a         n/a           0         0       15,365    7e7b6d7
noc_quad sign-off, clean route  sign-off      -28.5     -1,602.0    -15.1         n/a       0       15,365    7e7b6d7
noc_quad route, 449ee2c tree    33+ passes    n/a       n/a         n/a           0         5       15,365    2d2acce
kenyaite_noc detailed route     7 passes      n/a       n/a         n/a           0         0       129,897   2c2ec20
kenyaite_noc final, extracted   final         -13.6     -13.6       -8.4          0         0       129,897   2c2ec20
kenyaite_noc sign-off groups    sign-off      -13.6     -13.6       -8.4          n/a       0       129,897   2c2ec20
noc_quad ECO, four steps        final         -168.1    -52,238.0   -194.3        n/a       0       15,365    3ccd020
noc_quad ECO, hold cells        sign-off      -36.1     -2,883.0    -9.5          n/a       0       15,365    f5ddf0e
noc_quad ECO, setup all corners sign-off      -28.6     -1,734.0    -9.1          n/a       0       15,365    23abad2
kenyaite_noc on ECO views       global route  6.1       0.0         4.7           0         n/a     129,897   3669b40
kenyaite_noc detailed route     6 passes      n/a       n/a         n/a           0         0       129,897   3669b40
kenyaite_noc ECO stage          final         5.6       0.0         1.6           n/a       0       129,897   11fec19
kenyaite_noc sign-off groups    sign-off      5.6       0.0         1.9           n/a       0       129,897   11fec19
Late change, first trial        global route  -115.6    n/a         -42.9         n/a       n/a     129,897   1445e4f
Late change, second trial       global route  -77.5     n/a         -42.9         n/a       n/a     129,897   1505410
Late change on rebuilt top      final         -85.6     n/a         3.1           n/a       0       129,897   a731956
noc_quad rebuild, new machine   sign-off      -27.1     n/a         -18.3         0         1       15,365    d508c1f
kenyaite_noc, new machine       global route  8.6       0.0         4.7           0         n/a     129,897   d508c1f
kenyaite_noc ECO with setup     final         -80.5     -80.5       -0.6          n/a       0       129,897   d508c1f
kenyaite_noc ECO without setup  sign-off      -2.4      -2.4        3.1           n/a       0       129,897   aa4a771
==============================  ============  ========  ==========  ============  ========  ======  ========  ========

The partition's placement overflow (45 gcells) and the top's (2,083 and
1,216) come from the trial global route of ``make quad`` and ``make top``,
at a layer adjustment of 0.25. The sign-off row's DRC count is the kit
deck's; the router's own count is in the rows above it. The top's sign-off
DRC count is the markers judged in the 247 of 1,232 windows that the deck
drew (signoff.rst).

The late change rows give the worst slack of the requester links (eco/l2_timing.tcl or the change's own link report) rather than the whole top's, and their hold is at FF; the global-route rows' hold is the estimate's at unmoved inputs (late_change.rst).

The top's router count is the last count in its detailed-route log
(``make route-markers``, b2fdf84). Its report file keeps at most 10,000
markers of a type and holds 36,348, the figure that these rows gave before.
The revised top's rows (top_closure.rst) ran on four threads with the
placed partition's views; its placement overflow is the flat 0.25
estimate, its first global route was stopped in repair, and the second
tree's route is in that record. From ef0c5ea the top's global routes and
its estimate correct the router's M6 over the partitions, and the last row
is after repair with routed parasitics.

The drop-at-stacks row is the partition's own analysis fed at the top's
via stacks: 1.72% on VDD and 2.04% on VSS (top_review.rst). With the
stacks 2 um lower it reads 1.74% on both nets, and the top's rows "on T"
are the run with those stacks and the clock aligned on T, from synthesis
with the second credit register on the wrapping links (top_closure.rst).
Their hold is over both corners; the fast corner alone reads -10.2 ps on
352 inputs.

The own drop row is ``make top-ir``: 1.44% on VDD and 1.42% on VSS at the
via stacks, 11.19% and 10.67% at the landing macros (top_ir.rst).

The top's sign-off row is its groups of ``make signoff-top-groups``; its
DRC count is what the deck judged in the 274 of 1,368 windows that it drew.
The partition's ECO rows are the stage of ``flow/common/route_eco.tcl`` on
the clean route of 7e7b6d7, each in a copy of the build folder; their DRC
column is the ECO route's last count (the hold-cell runs' sign-off DRC
also passed).

The late-change row is a trial on a placed top with its clock tree, before
repair: the worst ``l2_`` setup (outputs) and hold (inputs) of all sixteen
ports at 400 ps, with global-route parasitics, and the overflow of the full
route before the change (late_change.rst).

Records
-------

* ``sizing.rst``: the flit buffer depth against cell count and throughput.
* ``placement.rst``: the first placements of both levels, what limited them
  and what changed.
* ``function.rst``: the bench, the mutation runs and the protocol models,
  and the review cases S3 and S4 with the ``noc_regs`` fix.
* ``coverage.rst``: line and branch coverage, and the four-state reset
  simulation.
* ``scan.rst``: the scan shift simulation of every chain at both levels.
* ``clock_tree.rst``: the partition's clock tree, the register files' clocks
  and the hold buffers.
* ``routing.rst``: the partition's global and detailed route.
* ``congestion.rst``: congestion maps around the reorder macros.
* ``late_change.rst``: the late change's own checks, its pin step on a
  floorplan and its trials on the placed top.
* ``signoff.rst``: the first full sign-off run of the partition.
  ``signoff.csv`` holds its figures, written by the sign-off command with
  ``--record``.
* ``flat_timing.rst``: flat timing and clock insertion in sta.
* ``freeze.rst``: the RTL freeze, the top's size and the die areas.
* ``partition_closure.rst``: the partition rebuilt with the scripted clock
  tree, the grid of M5 straps and cell padding, through global and
  detailed route, and the tree's leaf level, BUFx2 port buffers and the
  register files' own branch, which took it to 59.6% at global route.
* ``power_grid.rst``: the partition's grid, its drop and the trials that
  chose it.
* ``top_ir.rst``: the top's static drop, where the sign-off command draws
  each partition's current, and our estimate with the current at the via
  stacks.
* ``top_closure.rst``: the revised top from its floorplan to global route,
  with its own clock trunk, on the placed partition's views.
* ``top_review.rst``: the runs behind the answers to review findings T1 to
  T5: credit legs, boundary clock and ``cfg_`` paths on the placed top, the
  bench with the wrapping links' second credit register, the moved pins'
  order and the partition's drop fed at the via stacks.
  with its own clock trunk, on the placed partition's views, and the global
  router's M6 over the partitions, corrected.
* ``congestion.rst`` also holds the late change's trial route (R4), and
  ``signoff.rst`` the top's sign-off runs.

Pictures: ``noc_quad_place.png`` and ``kenyaite_noc_place.png`` (cells grey,
macros and partitions blue), and the partition's congestion maps
``noc_quad_congestion_placement.png`` and ``noc_quad_congestion_routing.png``,
the routed partition ``noc_quad_route.png`` (M2 to M5 from the GDS of the
rebuild at 44f4dad with its ECO stage, one router marker left,
drawn by ``$PYTHON_EXE flow/common/gds_image.py build/noc_quad/6_final.gds
runs/noc_quad_route.png 800``), and the routed top ``kenyaite_noc_route.png``
(from the GDS of the clean route of the revised top at 2c2ec20 in the same
way; routing.rst described the first floorplan's picture), and
``kenyaite_noc_late_pins_overflow.png``, the gcells over capacity in the
late change's trial route. ``kenyaite_noc_place.png`` and that map are
now the revised top's (``make top`` image of its placement at d4346d0, and
the trial of top_closure.rst); congestion.rst describes the first
outline's map.
