=============================
kenyaite-noc chip integration
=============================

kenyaite-noc is delivered as one hard block, ``kenyaite_noc``, with its four
``noc_quad`` partitions placed and routed inside it. The outline is
564.192 x 233.28 um with its origin at the lower left. Signals are routed on
M2 to M7 and the supply grid uses M1 to M9, so the chip should treat the
whole outline as a blockage on every layer up to M9. The ports, the link
protocol and the register map are given in the *kenyaite-noc interface*,
and this page adds what the chip needs in order to place the block, connect
it and close timing around it.

There are two revisions. In the base revision every requester link is on
the north edge. The late-change revision moves the requester links of ports
8 to 11 to the east edge and gives every requester link 400 ps outside the
block instead of 300 ps. The outline, the other pins, the RTL, the clock
trees and the partitions are the same in both.

The base top was rebuilt at 11fec19 on the views of the partition with its
ECO stage (23abad2), routed clean and finished with its own ECO stage
(*Top closure to global route*, 'The top on the partition's ECO views, with
slew repaired at its cause'). Its sign-off, run in groups, meets setup and
hold in both modes at every corner and passes clocks, LVS and routing, but
neither level is signed off. The late-change revision was made on that
routed top and routed clean, and it misses the 400 ps budgets at the moved
ports (*Late change*, 'On the rebuilt top'). ``make handoff`` built GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
for both revisions (under ``build/handoff/base`` and ``build/handoff/eco``).
The figures below that come from the top of 2c2ec20 say so; the rebuilt
top's are in the closure record.

GDS streamed before bd3d030 is not to be used: its top drew the
partition's 120 x 96 nm M4 pad of ``VIA45_1_2_58_58`` at each of the
top's rail stacks, which breaks M4.W.3, M4.S.1 and M4.AUX.3 and shorted
one pad to signal wires (*Top closure to global route*, 'Generated via
names in the stream'). From bd3d030 each level's generated power-grid
vias are cells named after the level (``kenyaite_noc_VIA45_1_2_58_58``,
``noc_quad_VIA45_1_2_58_58``), and the vias from the technology LEF keep
their names (``VIA_VIA45`` and the others). A chip stream that reads the
block's GDS into a layout that holds its own vias merges cells of one
name, so the chip's generated vias need names of their own too. No
hand-off has been built since that fix. The top streamed with it (at
790f1c7) passes sign-off LVS; its DRC finds M4.W.3 at the partition's
grid-via pads, 120 x 96 nm on M4, which lie inside the register files'
96 nm M4 supply bars (*Top closure to global route*, 'Generated via names
in the stream'). The partition's GDS holds no layout of its register
files, so a chip DRC that reads the partition without the register files'
layout or pins sees these pads alone.


Pins
====

Every signal pin is a rectangle at the die edge, on one track of its layer.
Requester port 0 and channel 0 are the westmost. The floorplan script places
the pins (``flow/kenyaite_noc/floorplan.tcl``), and the places below were
read from a floorplan of the current outline by ``scripts/pin_table.tcl``
at 7c8e6a3 (*Late change*, 'Pin step on a floorplan'). They were not read
again from the routed top, where only ``clk`` was measured, 0.49 um west of
the middle of the row of partitions as in the table (*Top closure to global
route*, 'Sign-off groups on the routed top').

=============================  =====  ======  =====  ==========================================
Pins                           Count  Edge    Layer  Place (um)
=============================  =====  ======  =====  ==========================================
``l2_`` ports 0 to 15          3,456  north   M5     x = 11.532 to 542.748, each directly above
                                                     its partition pin, so ports 4q to 4q+3 lie
                                                     over ``u_quad`` q
``hbm_`` channels 0 to 15      3,456  south   M5     x = 11.388 to 542.844, each channel under
                                                     its landing macro pair
``clk``                        1      south   M5     x = 276.636
``rst_n``                      1      south   M5     x = 277.644
``reg_`` register port         79     west    M4     y = 2.076 to 42.300
``scan_en``, ``test_mode``,    44     west    M4     y = 42.780 to 64.956
``scan_in``, ``scan_out``
=============================  =====  ======  =====  ==========================================

The partitions span x = 9.936 to 136.08, 146.016 to 272.16, 282.096 to
408.24 and 418.176 to 544.32 um, and y = 66.96 to 193.104 um.

In the late-change revision the 864 ``l2_`` pins of ports 8 to 11
(``l2_req_valid[11:8]``, ``l2_req_flit[863:576]``, ``l2_req_credit[11:8]``,
``l2_rsp_valid[11:8]``, ``l2_rsp_flit[1679:1120]`` and
``l2_rsp_credit[11:8]``) stand on the east edge instead
(``eco/east_pins.tcl``). They keep the order that they had on the north
edge, read from south to north. ``l2_req_valid[8]``, the westmost, becomes
the southmost at y = 193.552 um and ``l2_rsp_credit[11]`` the northmost at
y = 232.764 um, so port 8, whose partition pins lie furthest from the east
edge, has the shortest way down to them. Its longest wire is then 280.9 um
instead of 320.2 um (*Answers to the review of the revised top*, 'Moved
pins (T3)'). The pins alternate between M4 and M6, each on its own track,
beside the north margin:

======================  =====  =====  ======================
Pins                    Count  Layer  Place (um)
======================  =====  =====  ======================
``l2_`` ports 8 to 11   432    M4     y = 193.644 to 232.764
``l2_`` ports 8 to 11   432    M6     y = 193.552 to 232.720
======================  =====  =====  ======================

These places come from the same floorplan with the late change's pin step
run on it (``PIN_TABLE_MOVE=1``), before the order was set from south to
north (dc11460). The review's run found that both orders use the same 864
tracks. The north edge keeps the 2,592 pins of ports 0 to 7 and 12 to 15.


Timing at the ports
===================

A budget is the part of the 833 ps cycle of ``clk`` that the chip takes
outside the block, as an input or output delay. The block counts it from
the mean clock arrival at its own registers, which is how its Liberty views
and its sign-off constraints are written.

=========================  ===========  ==============  ==============
Ports                      Clock        Base            Late change
=========================  ===========  ==============  ==============
``l2_``, every port        ``clk``      300 ps          400 ps
``hbm_``                   ``clk``      350 ps          350 ps
``reg_`` but the clock     ``reg_clk``  4 ns            4 ns
every port, shift mode     its clock    3 ns of 10 ns   3 ns of 10 ns
=========================  ===========  ==============  ==============

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and every
output with 5 fF of load. The minimum delay outside is 0 on every port.
``rst_n`` and ``reg_rst_n`` are asynchronous, and ``scan_en`` and
``test_mode`` are held at 0 in mission mode. The partition's own ``l2_``
budget is 650 ps, the late change's 400 ps plus 250 ps for the route
across the top, which is why the partition is the same in both revisions.

The routed base top's sign-off at 2c2ec20 (*Top closure to global route*,
'Sign-off groups on the routed top') reads the mean arrival of ``clk`` at
408.7 ps at SS, with port register skew of 27.4 ps at SS and 19.8 ps at FF
against 41.65 ps. Timing the partitions by their views, it misses setup by
13.6 ps at SS on one endpoint inside the block
(``u_quad1/peer2_req_in_credit`` into ``u_link_3_2/req_credit_out_reg``),
so every port path meets setup there. Hold misses by 8.4 ps at FF on four
endpoints, the worst a scan path into ``top_rst_n_reg/SI``. Flat timing of
the same top reads setup -392.2 ps at SS on 347 endpoints, long link wires
whose slew the partition's view hides, and hold -15.1 ps at FF on 293, the
partition's own ``l2_req`` input registers ('Flat timing, clock insertion
and scan shift of the routed top' in the same record). No record names a
port path among the misses, but the base is not timing-clean yet, and the
ECO stage has not been run on the top.

For the late change only a trial on a placed top exists, with global-route
parasitics (6e30a97, *Late change*, 'Trial with the repair limited to the
links'). Every ``l2_`` input met 400 ps at SS and FF, and the outputs of the
moved ports missed by 74.1 ps at SS (``l2_rsp_flit[1233]`` of port 8 first),
because the partition's clock-to-output and the 280 to 320 um to the east
pins do not fit in 400 ps.

Clock latency
-------------

The Liberty views carry the block's clock latency at ``clk`` and
``reg_clk`` as their clock tree paths. The chip must either time against
the views with that latency or add it to its own clock at the pins. The
*kenyaite-noc design plan* ('Clock') allows 595 ps from the ``clk`` pin to
every sink and 100 ps of skew across the hierarchy, at every corner.

===========  ======  ==========  ==========  ==========
Clock        Corner  Earliest    Latest      Spread
===========  ======  ==========  ==========  ==========
``clk``      SS      370.4 ps    558.0 ps    187.6 ps
``clk``      FF      251.3 ps    387.7 ps    136.4 ps
``reg_clk``  SS      290.4 ps    333.3 ps    42.9 ps
``reg_clk``  FF      169.7 ps    193.4 ps    23.8 ps
===========  ======  ==========  ==========  ==========

These are arrivals at every sink after the pin, read flat on the routed top
of 2c2ec20 with the partition of 7e7b6d7 by the clock insertion step of
``make flat-top`` (*Top closure to global route*, 'Flat timing, clock
insertion and scan shift of the routed top'). TT was not measured. Every
``clk`` sink arrives within 595 ps at SS. The spread runs from a register
file's write clock, which is early by design, to the partition's latest
leaf, and the skew across the hierarchy is still open. The partition's ECO
stage moved its own latest sink by 0.1 ps, to 360.5 ps at SS (*Partition
closure*, 'Sign-off and own checks of the third run').

The late change keeps both clock trees frozen, and ``make eco-checks`` must
find every sink within 5 ps of the base at SS and FF. In the placed trial
that check found no change at any of 19,114 sinks, but on placement
estimates only, and it has not been run on a routed base.


Reset and the first credits
===========================

Each reset may assert and release at any time, and stays low for at least
two rising edges of its own clock. The block releases each one on its own
clock through a two-flop synchroniser. Both clocks must run while the resets
are low, because every register but the synchroniser flops resets
synchronously (*kenyaite-noc design plan*, 'Clocks and resets'). ``reg_clk``
may stop while neither reset is low and no register access is in progress.
Every valid and credit output is 0 from the third rising edge of ``clk``
after ``rst_n`` falls. Edge 0 below is the first rising edge of ``clk`` at
which ``rst_n`` reads 1 (*kenyaite-noc interface*, 'Start after reset').

==========================  ===============================================
When                        What happens
==========================  ===============================================
edges 0 to 3                the release travels through the reset pipeline
edge 4                      the block's logic loads for the first time
cycles 0 to 15              every credit output of the block is 0
cycle 16                    the block may drive its first credit, four per
                            ``hbm_rsp`` channel, and the requesters and
                            channels may drive theirs (1 to 8 each)
edge 17                     the earliest edge at which a first credit is
                            sampled
after CTRL.enable is set    each ``l2_req_credit`` returns three credits,
                            one a cycle
==========================  ===============================================

While ``rst_n`` is low, every requester and channel must hold its own link
state in reset, and a channel must drop every request that it accepted
before the reset. Software programs the hash masks and then sets
CTRL.enable through the register port, whose first access completes after
cycle 16. A CTRL write raised within 12 ``reg_clk`` cycles after ``rst_n``
rises may count as held over the reset (*kenyaite-noc interface*, 'Network
reset'). With ``test_mode`` at 1 the synchronisers are passed by and the
table moves two edges earlier.


Supply
======

The block has one supply and one ground, ``VDD`` and ``VSS``. Its supply
pins are M9 straps 1.6 um wide that run from y = 1.071 to 232.209 um, 21 of
each net, 27 um apart, read from the same floorplan by
``scripts/pin_table.tcl``:

======  =====================================  ========
Net     Left edge of strap ``k`` (um)          ``k``
======  =====================================  ========
VSS     5.28 + 27 k                            0 to 20
VDD     7.28 + 27 k                            0 to 20
======  =====================================  ========

The specification allows 3% of static drop on each rail inside the block,
split between the levels:

===================  =====  =====================================================
Level                Share  From
===================  =====  =====================================================
``noc_quad``         2.0%   the top's via stacks on its M5 straps, down to its cells
``kenyaite_noc``     1.0%   the M9 straps, down to those via stacks and the top's
                            own cells
===================  =====  =====================================================

Both the sign-off command and the top's own estimate take every M9 strap as
an ideal source along its whole length and model no bumps. The chip must
therefore connect every strap and feed it along its length, with bumps or
its own straps crossing it at close pitch, and whatever the chip loses
before the M9 straps comes on top of the block's 3%.

Neither share is met yet:

=================================================  ========  ========
Reading                                            VDD       VSS
=================================================  ========  ========
``noc_quad``, sign-off with the ECO stage          passes    2.042%
``kenyaite_noc``, sign-off, worst node             7.98%     9.09%
``kenyaite_noc``, own estimate at the via stacks   1.44%     1.42%
``kenyaite_noc``, own estimate at landing macros   11.19%    10.67%
=================================================  ========  ========

The partition's sign-off figure is from its run with the ECO stage at
23abad2 (*Partition closure*, 'Sign-off and own checks of the third run'),
at the register file ``g_port[1].u_rob/u_ram_hi``. The top's sign-off figures and its 747 mW of power are from
group 1 at 2c2ec20 (*Top closure to global route*, 'Sign-off groups on the
routed top'). Its VDD node is the landing macro ``u_adapter6/u_land_lo``,
fed through one 0.12 um M5 strap, and that drop is real. Its VSS node is
where the solver attaches the whole current of ``u_quad1``, so it counts
drop along the partition's straps below the via stacks and is not the
top's (*Static drop at the top*, 'Where the partition's current enters').
The own estimate (``make top-ir`` at 39a329a) was last run on the routed
top of the first floorplan, 7d2a34e ('Our estimate' in the same record).


Scan
====

The block has full scan with 21 chains from ``scan_in[i]`` to
``scan_out[i]`` on the west edge. Chain ``4q + i`` runs through chain ``i``
of ``u_quad`` q and no top flop, chains 16 to 19 hold the top's flops on
``clk``, and chain 20 the top's flops on ``reg_clk``. The synchroniser
flops of the register port and of both resets are in no chain. The scan
flops have only an inverted output, so a chain of odd length returns its
stream inverted (chains 3, 7, 11 and 15 among the partitions' chains).

========  ===========  =============  ================================
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  ================================
mission   0            0              ``clk`` 833 ps, ``reg_clk`` 10 ns
shift     1            1              both at 10 ns
========  ===========  =============  ================================

Only the shift mode is timed, with 3 ns at every port. On the routed top of
2c2ec20 the scan shift simulation passed all 21 chains (58,482 flops), and
flat timing in shift mode met setup and missed hold by 9.0 ps at FF on 7
endpoints (*Top closure to global route*, 'Flat timing, clock insertion and
scan shift of the routed top').

===========  ===========  ==========================================
Chains       Clock        Length
===========  ===========  ==========================================
0 to 15      ``clk``      2,466, or 2,463 for 3, 7, 11 and 15
16 to 19     ``clk``      not read on the routed top
20           ``reg_clk``  not read on the routed top
===========  ===========  ==========================================

Chains 0 to 15 take the lengths of the partition of 7e7b6d7 (*Partition
closure*, 'Sign-off run of the rebuilt partition'), and chains 16 to 20
hold the top's other 19,038 flops. The partition with its ECO stage
passed its own shift simulation with the same 9,861 flops. The late change
may add no clock sink, so it leaves the chains as they are.


Figures that rest on the register files' models
===============================================

The register files (``fakeregfile_128x64`` in the partitions,
``fakeregfile_64x64`` in the top) have a typical Liberty view only. The
constraints of both levels derate them by 10% each way. The sign-off adds
4 mW for each register file of the partition and 2.5 mW for each of the top
to what their views give, so a landing macro draws 9.12 mW in the top's
drop estimate, where the specification assumes 2.5 mW in all. The following
therefore rest on those models and are estimates:

* the power (747 mW on the routed top) and the supply current,
* every static drop figure,
* the timing of paths into and out of the register files, which all lie
  inside the block, since the ``l2_`` and ``hbm_`` pins are registered at
  both levels,
* the clock latency figures, whose earliest ``clk`` sink is a register
  file's write clock pin.

