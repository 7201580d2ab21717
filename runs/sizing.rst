Partition size and flit buffer depth
====================================

The specification plans about 30,000 cells per partition and lets the flit
buffer depth (``FLIT_BUFFER_DEPTH``) range from 2 to 4. We synthesised
``noc_quad`` at each depth with the flow's own synthesis step (slow corner,
LVT, RVT and SLVT, clock gates inserted, 833 ps target) and ran the bench's
workload at depth 2, where the cell count comes nearest the plan.

The depth-2 and depth-4 netlists came from copies of the RTL with only the
parameter's default changed, synthesised by ``flow/common/synth.tcl`` into a
scratch folder (commit 1578932). Depth 3 is the flow's own run of
``build/noc_quad/1_synth.v`` at the same commit. The workload figures come
from the bench of commit 1578932, built by Verilator with the default edited
in both ``noc_quad`` and ``kenyaite_noc`` (the top never overrides the
partition's value).

=====  ===============  =============================  ==========================
Depth  noc_quad cells   ``read_beats_per_port_cycle``  Verdict
=====  ===============  =============================  ==========================
2      30,692           0.320 (seed 1), 0.345 (seed 2)  misses the 0.4 goal
3      34,009           0.455 (seed 1)                  meets it, nearest 30,000
4      43,075           not run                         furthest from 30,000
=====  ===============  =============================  ==========================

Cell counts include the eight reorder macros and the buffers and ties that
synthesis leaves. With two entries a cross link carries at most half a flit a
cycle against a four-cycle credit loop, while the workload loads each
response cross link to about 0.4, so depth 2 falls short as the plan
predicted. We keep ``FLIT_BUFFER_DEPTH = 3``, the only depth that meets the
throughput goal and comes nearest the planned size. The partition is then
13% over the plan's 30,000. The top's own logic synthesised to 65,738 cells,
51,829 of them not buffers, inverters or ties, against the plan's estimate
of 19,000. Nearly all of it is the sixteen channel adapters, whose landing
slot tables, landed and error bits and pin registers come to about 1,000
flops each. The limit for the top (1.5 times 38,000 logic cells) still holds.
