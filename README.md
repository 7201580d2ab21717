# kenyaite-noc

kenyaite-noc is a 16-port hashed butterfly memory network between the L2
slices of a GPU and sixteen HBM3 pseudo-channels, on ASAP7 at 1.2 GHz
(833 ps). Requests cross two stages of radix-4 switches after an XOR hash of
the sector address picks the channel, and read responses come back through a
mirrored pair of stages and a reorder buffer per port that returns them in
request order. The block is built as one partition, `noc_quad` (four ports,
one switch of each stage and four reorder buffers), placed four times in a
row, and a top, `kenyaite_noc`, that holds the sixteen channel adapters with
their landing buffers, one register on every link between partitions and the
register port.

![placed top: four partitions above the adapter strip](runs/kenyaite_noc_place.png)

The specification is in [doc/plan.rst](doc/plan.rst) (function, pipeline,
memories, clocks and resets, floorplans and the derivation of the main sizes)
and [doc/interface.rst](doc/interface.rst) (ports, link protocol, registers,
reset rules and the outcome wherever requests meet). The review of the plan
is in [doc/design_review.rst](doc/design_review.rst), and the runs that
decided something are in [runs/](runs/README.rst).

## Targets and measured results

Figures are at the slow corner with 5% OCV and 25 ps setup uncertainty, after
placement and before the clock tree, unless a row says otherwise. Each names
the run and the commit that gave it; the records in runs/ hold the details.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Workload, uniform random 32-byte reads | >= 0.4 beats/port/cycle | 0.455 | bench `test=workload` (signoff bench) | e679f6d |
| Request latency without contention | <= 8 cycles | 7 | bench `test=latency` | e679f6d |
| Response latency without contention | <= 13 cycles | 11 | bench `test=latency` | e679f6d |
| Workload in the reference model, 3 entries | >= 0.4 | 0.438 | `model/noc_model.py --table` | f377277 |
| Mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 29 / 17 | `signoff run --only mutants` | e679f6d |
| Mutants caught, partition | 26 of 30 / 14 of 20 | 28 / 19 | `signoff run --only mutants` | e679f6d |
| Partition cells | about 30,000 | 34,009 synthesised (FLIT_BUFFER_DEPTH 3), 37,184 placed | `make ci`, clean clone | 4638db3 |
| Top cells (own logic) | about 19,000 planned, 57,000 allowed | 66,946 synthesised, 53,154 without buffers and ties | `make top` synthesis | flow ahead of 4638db3 |
| Partition placed slack | >= -42 ps | -3.8 ps (TNS -8.9 ps) | `make ci`, clean clone | 4638db3 |
| Top placed slack | >= -42 ps | -65.9 ps | `make top`, runs/placement.rst | flow ahead of 4638db3 |
| Partition utilisation | 56% | 58.0% of the core (126.144 x 126.144 um) | `make ci`, clean clone | 4638db3 |
| SLVT share, partition | <= 28% of cells | 20.7% | `make ci`, clean clone | 4638db3 |
| SLVT share, top | <= 28% of cells | 10.3% | `make top`, runs/placement.rst | flow ahead of 4638db3 |
| Insertion delay, skew through the hierarchy | <= 595 ps, <= 100 ps | not run (no clock tree yet) | | |
| Static IR drop per level | <= 1.5% | not run | | |
| Routing, DRC, LVS | clean | not run | | |

## Status

Closed: the specification and review table, the protocol models and the
reference model, the full RTL of both levels, the self-checking bench (twelve
runs) with its mutation scores, constraints of both levels in both modes, and
both levels placed at full size on designed floorplans, with early sign-off
(`signoff run --early`) passing on both.

Open: the top's placed slack (-65.9 ps against -42 ps), the clock trees, scan
stitching, routing, GDS, the hand-off views and the full sign-off of both
levels. Each known miss stands in [signoff/pending](signoff/pending) with its
figure. Nothing is signed off yet.

## Tools

Required on the machine: the project's sign-off command `signoff`, OpenROAD
and OpenSTA, Yosys with `read_slang`, Verilator, KLayout with its Python
module (`$PYTHON_EXE`), GNU make and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs `rumur`
(Debian package) and a C compiler.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutation checks on both
levels, takes the partition through synthesis, floorplan and placement (failing
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), holds the placed partition to its floorplan
and scan targets, shows that this check rejects four broken inputs from
tests/cases/, and runs `signoff run --early` on the placed partition and on the
top's synthesised netlist.

Other targets: `make quad` and `make top` (placed databases and pictures),
`make check-floorplan-top`, and `make model` (protocol models and the reference
model, about seven minutes, outside CI). Stages rerun when the content of their
inputs changes, and write their results under build/, which should be a link to
a folder outside the checkout.
