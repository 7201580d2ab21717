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

The top misses the -42 ps goal and stands in ``signoff/pending``. The credit
registers of the wrapping links must sit midway along them as the plan
says, with repeaters on both halves, and the adapter strip needs room. Hold,
the clock tree, routing and the IR drop have not been run at either level.
