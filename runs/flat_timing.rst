Flat timing and clock insertion across the hierarchy
====================================================

Sign-off times each level on its own. The top sees every ``noc_quad`` copy
through the partition's Liberty view, so a path that crosses a partition
pin is timed against the view's arcs, and the top's clock figures leave out
the partitions' registers. Two scripts of ours close that gap in sta
(OpenSTA 3.1). Both link the top's routed netlist with the partition's
netlist under each of ``u_quad0`` to ``u_quad3``, read the top's SPEF and
then the partition's SPEF once per copy (``read_spef -path u_quadN``), read
the top's constraints for the mode with the clocks propagated, and time the
slow and fast corners together. The partition alone runs the same way, with
no copies.

``scripts/flat_timing.tcl`` reports setup and hold worst slack, total
negative slack and failing endpoints for each corner, with the worst path to
each of up to 20 endpoints per group in ``flat_paths_CORNER.rpt``.
``scripts/clock_insertion.tcl`` takes the late arrival of the triggering
edge at every register clock pin and macro clock pin, measured from the
clock's edge at its port, and reports the largest arrival and the spread
(skew) for each clock and corner, overall and by level (the top's own
registers and each partition copy). The limits are the specification's,
595 ps at every sink and 100 ps of skew across the hierarchy. The arrivals
include the 5% late derate and the SDC's driving cell on the clock port, and
clock gates are not counted as sinks.

Running
-------

From the repository root, with ``FLOW_HOME`` set:

.. code-block:: text

   FLAT_DESIGN=noc_quad FLAT_MODE=func sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
   FLAT_DESIGN=noc_quad FLAT_MODE=shift sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
   FLAT_DESIGN=noc_quad sta -no_init -no_splash -threads 4 -exit scripts/clock_insertion.tcl
   FLAT_DESIGN=kenyaite_noc FLAT_MODE=func sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

=========================  ===============================  ================================================
Variable                   Default                          Use
=========================  ===============================  ================================================
``FLAT_DESIGN``            none                             ``noc_quad`` or ``kenyaite_noc``
``FLAT_MODE``              ``func``                         ``func`` or ``shift``, which picks the SDC
``FLAT_NETLIST``           ``build/LEVEL/6_final.v``        the level's netlist
``FLAT_SPEF``              ``build/LEVEL/6_final.spef``     the level's SPEF, for both corners
``FLAT_BLOCK_NETLIST``     ``build/noc_quad/6_final.v``     the partition's netlist, top only
``FLAT_BLOCK_SPEF``        ``build/noc_quad/6_final.spef``  the partition's SPEF, top only
``FLAT_SDC``               ``constraints/LEVEL.sdc``        other constraints (``LEVEL_shift.sdc`` in shift)
``FLAT_OUT``               ``build/timing/LEVEL/MODE``      reports
``FLAT_FAULT``             none                             a case from ``tests/cases``
``CLOCK_INSERTION_LIMIT``  595                              ps
``CLOCK_SKEW_LIMIT``       100                              ps
=========================  ===============================  ================================================

A sign-off run's ``layout/final.v`` and ``parasitics/CORNER.spef`` can be
given instead of the flow's files. Only one SPEF is read for both corners,
which is right for ASAP7's single rule set.

The last line is ``FLAT PASS`` or ``CLOCK PASS``, or a ``FLAT FAIL`` or
``CLOCK FAIL`` line with the reason and exit code 1. A check fails on
negative setup or hold slack at either corner, on a missing netlist, SPEF,
SDC or Liberty file, on an instance without a Liberty cell, on a partition
with no copy, on any warning while a netlist, SPEF or SDC is read (names
that did not match), on any driver with a load whose net is not fully
annotated, on a clock that reaches no sink, on either clock limit, and on
any Tcl error. Drivers with no load at all (CTS dummy loads and a few unused
outputs) have nothing to annotate and are only counted.

Two traps in sta 3.1
--------------------

Each ``read_spef -corner`` starts a new parasitics set for that corner and
drops whatever that corner had, so reading the top and then four copies per
corner keeps only the last copy. We read each SPEF once without
``-corner``, and both corners share it. On a scratch two-copy test netlist
the per-corner reads left 6 drivers unannotated and 3 partly annotated,
where the shared read left only the two nets that the test SPEF itself
lacked.

A partition read with ``-path`` adds its side of every boundary net to the
parasitic network of the net above, and a later read of the top's SPEF
replaces those networks with the top's side alone. The constraints set port
loads after their own timing update, so the parasitics must be read again
after the SDC, and the loader repeats the whole sequence, top first. The
first version re-read only the top's SPEF, and the annotation check caught
it on a development run of the top.

===================================  ===================  ==================
Top, development run                 Top SPEF re-read     Whole set re-read
===================================  ===================  ==================
Drivers unannotated, with a load     0                    0
Drivers partly annotated             12,402               0
Verdict of the annotation check      FLAT FAIL            pass
===================================  ===================  ==================

The partly annotated drivers were those of the nets that cross a partition
pin, the clock port among them.

Development runs
----------------

The routed partition was not built when this was written, so the scripts
were run on the partition after clock tree synthesis
(``build/noc_quad/4_cts.odb``), with its netlist written by openroad and
SPEF from ``estimate_parasitics -placement``, both in ``build/timing/dev``.
These figures exercise the scripts and are not sign-off figures.

======  ======  =====  ========  ==========  =======
Mode    Corner  Check  WNS (ps)  TNS (ps)    Failing
======  ======  =====  ========  ==========  =======
func    slow    setup  -30.0     -375.2      73
func    slow    hold   -51.4     -5,220.0    252
func    fast    setup  60.5      0.0         0
func    fast    hold   -45.4     -6,335.5    426
shift   slow    setup  5,391.8   0.0         0
shift   slow    hold   -39.1     -2,363.6    213
shift   fast    setup  5,649.8   0.0         0
shift   fast    hold   -34.1     -2,752.7    250
======  ======  =====  ========  ==========  =======

The flow's own report of the same stage reads -21.5 ps setup and -44.5 ps
hold, with its estimated wires and with ``scan_en`` left free.

=====  ======  =====  ========  ========  =========
Clock  Corner  Sinks  Min (ps)  Max (ps)  Skew (ps)
=====  ======  =====  ========  ========  =========
clk    slow    9,877  311.7     397.0     85.3
clk    fast    9,877  172.4     232.9     60.4
=====  ======  =====  ========  ========  =========

The sinks include the 16 clock pins of the eight register files, and the
latest sink at the slow corner is a register file's ``wclk``. The
partition's tree is within the specification's limits by itself, with
about 300 ps of insertion as planned, and leaves 198 ps of the 595 ps for
the top's trunk.

Each run took 80 to 90 s on four threads, about 25 s of it linking the
44,505 cells and 30 s reading the SDC.

The top was run for development on its placed database with no clock
tree and the placed partition, both with estimated parasitics. It linked
224,475 cells with the four copies, and after the fix above every driver
with a load was annotated. Its slack and clock figures mean nothing without
a tree and are not quoted. The run took 12 minutes, 6 of them in the SDC,
where the mean clock arrival is found over every register of the flat
design.

Fault cases
-----------

Each case is sourced after the link and breaks one input in memory. They
were run on the development partition above.

=================================  ================  ==============================================
Case                               Check             Verdict
=================================  ================  ==============================================
``timing_spef_missing.tcl``        flat timing       FLAT FAIL missing SPEF of noc_quad
``timing_unannotated_net.tcl``     flat timing       FLAT FAIL slow: 924 unannotated and 1
                                                     partially unannotated drivers
``timing_late_clock_pin.tcl``      flat timing       FLAT FAIL, hold -324.9 ps at slow
``timing_late_clock_pin.tcl``      clock insertion   CLOCK FAIL, insertion 746.7 ps and skew 435.0 ps
``clock_stopped.tcl``              clock insertion   CLOCK FAIL, clk reaches no register
=================================  ================  ==============================================

For example:

.. code-block:: text

   $ FLAT_DESIGN=noc_quad FLAT_FAULT=tests/cases/timing_late_clock_pin.tcl \
       sta -no_init -no_splash -threads 4 -exit scripts/clock_insertion.tcl
   fault: clkbuf_leaf_203_clk_regs, driving cfg_busy_reg/CLK, held at 400 ps
   CLOCK clk      slow   all               9877        311.7        746.7      435.0
   CLOCK FAIL noc_quad: clk at slow: insertion 746.7 ps at u_regs.wdata[3]_reg/CLK, limit 595 ps, ...

Routed partition
----------------

``make flat-quad`` on the first routed partition (``6_final`` of ``make
quad-final`` at 0f15114, with its extracted SPEF at both corners) stopped
at its first check, so the shift mode and the clock insertion were run by
the same commands one at a time:

.. code-block:: text

   FLAT FAIL noc_quad func: setup at slow: worst -74.6 ps, 811 failing endpoints, and hold at slow: worst -35.8 ps, 209 failing endpoints, and hold at fast: worst -31.8 ps, 280 failing endpoints
   FLAT FAIL noc_quad shift: hold at slow: worst -31.2 ps, 178 failing endpoints, and hold at fast: worst -26.2 ps, 221 failing endpoints
   CLOCK clk      slow   all               9877        296.4        398.5      102.1
   CLOCK clk      fast   all               9877        160.2        233.9       73.7
   CLOCK FAIL noc_quad: clk at slow: skew 102.1 ps from u_rsp2/g_input[3].entry_flit[408]_reg/CLK to u_req1/g_output[3].g_locked.allow_q[2]_reg/CLK, limit 100 ps

The setup and hold figures agree with the sign-off command's within 1 ps
(runs/signoff.rst). The spread between gated and free branches (finding P3)
now just exceeds the 100 ps skew limit at the slow corner with routed
wires.

Not run yet
-----------

* The top's final database, flat, in either mode. None of the figures
  above is a figure through the hierarchy.
* Clock insertion in the shift mode. The tree is the same, and only the
  functional constraints were used.
* The comparison of hold inside a partition, flat against alone, which
  needs the routed partition and the top.

Routed top, first pass
----------------------

``make flat-top`` on the routed top (``make top-final`` at 7d2a34e, one
detailed-route pass, no repair after the clock tree) and the routed
partition (0f15114) linked 267,661 cells with the four partition copies
and ran the func mode:

.. code-block:: text

   FLAT func   slow   setup     -1382.3   -1746827.1     8802
   FLAT func   slow   hold       -598.9    -370205.5     5069
   FLAT func   fast   setup      -857.5     -74129.4      972
   FLAT func   fast   hold       -404.5    -624417.8     9986

These figures rest on an unfinished route with shorts and detours and on
the register files' typical-only models, and are estimates of what the
first pass leaves.

The shift mode and the clock insertion through the hierarchy were then run
on the same databases by the target's own commands, one at a time
(``FLAT_DESIGN=kenyaite_noc FLAT_MODE=shift sta ... scripts/flat_timing.tcl``
and ``FLAT_MODE=func ... scripts/clock_insertion.tcl``, four threads, 1,031 s
and 1,063 s):

.. code-block:: text

   FLAT shift  slow   setup       567.5          0.0        0
   FLAT shift  slow   hold       -192.2      -4681.0      129
   FLAT shift  fast   setup       702.6          0.0        0
   FLAT shift  fast   hold       -223.5     -14950.7      374
   FLAT FAIL kenyaite_noc shift: hold at slow: worst -192.2 ps, 129 failing endpoints, and hold at fast: worst -223.5 ps, 374 failing endpoints

The worst shift holds run between link registers of one link on different
branches of the top's tree (``u_link_2_3/rsp_flit_out[103]_reg`` to
``rsp_flit_out[10]_reg``, -223.5 ps at fast) and from partition flops into
link registers (``u_quad2/u_rsp2`` to ``u_link_1_1/rsp_credit_out_reg``,
-188.8 ps): the scan links were stitched by location on a tree that spreads
the top's flops over 700 ps, and no hold repair followed the route.

Clock insertion from the ``clk`` port, extracted, func constraints
(``build/timing/kenyaite_noc/func/clock_insertion.txt``):

==========  ======  ============  ========  ========  =========
Clock       Corner  Sinks         Min (ps)  Max (ps)  Skew (ps)
==========  ======  ============  ========  ========  =========
clk         slow    top, 19,027   824.4     1,533.2   708.9
clk         slow    each copy,    837.0     972.4     102.1
                    9,877
clk         slow    all, 58,535   824.4     1,533.2   708.9
clk         fast    top           498.9     932.5     433.6
clk         fast    each copy     470.3     559.2     73.7
clk         fast    all           470.3     932.5     462.2
reg_clk     slow    82            299.7     368.4     68.7
reg_clk     fast    82            149.5     207.5     58.0
==========  ======  ============  ========  ========  =========

.. code-block:: text

   CLOCK FAIL kenyaite_noc: clk at slow: insertion 1533.2 ps at u_adapter6/entry_flit[75]_reg/CLK, limit 595 ps, and clk at slow: skew 708.9 ps from u_adapter15/g_slot[7].tag_q[2]_reg/CLK to u_adapter6/entry_flit[75]_reg/CLK, limit 100 ps, and clk at fast: insertion 932.5 ps ...

Every sink is over the 595 ps limit at the slow corner: the partition
copies' flops arrive 837 to 972 ps after the port (their pins about 550
ps, then the partition's own 300 to 400 ps), and the top's flops 824 to
1,533 ps (finding P5; the latest are entry registers of adapter 6 on a
gated branch of the unfinished route). reg_clk meets both limits.
