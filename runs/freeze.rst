RTL freeze
==========

The RTL is frozen at commit 76d7447, the last commit that changed a file
under rtl/. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

What the freeze rests on
------------------------

* The bench, its coverage and the mutation runs pass on both levels with
  the bench of d6910bf (``signoff run ... --only
  lock,design,bench,coverage,mutants``: top 16 of 16 bench items, 4 of 4
  coverage, 2 of 2 mutants; partition 15 of 15, 3 of 3, 2 of 2).
* Gate-level simulation passes on the top's synthesised and final
  netlists from three random starts and from all ones (24 of 24 items,
  ``signoff run signoff/kenyaite_noc.toml --only gatesim`` on the routed
  top of 7d2a34e). The first full run of the top had failed all 24: the
  switches' own assertions fired at the first clock edge, before the
  network reset had reached the partitions through the top's reset
  pipeline, whose plain flops start at random values in those runs. The
  bench now turns the design's assertions on once the reset has been low
  for 40 ns (d6910bf); the RTL did not change.
* The partition's final netlist matches its RTL (``rtl`` and ``equiv``
  passed in ``make signoff-quad`` at 0f15114), and so does the top's
  (``rtl`` 6 of 6, ``equiv`` 6 of 6 in the top's full run).

The open RTL item
-----------------

The top's synthesised netlist has 62,736 cells, buffers and ties aside,
against at most 57,000 (1.5 times the 38,000 planned), ``signoff run
--only size`` (signoff/pending, ``kenyaite_noc:size``). The sixteen
channel adapters take 3,764 to 3,826 cells each (``build/kenyaite_noc/1_synth.v``
at 76d7447), of which 1,017 are flops:

=====================================  =====
Registers of one adapter               Flops
=====================================  =====
Input buffer, 3 entries of 72 bits     216
Slot entries, 32 x (4-bit port +       320
6-bit tag)
Landing pin register (128 data, beat,  135
slot, error)
Channel pin register                   72
Beat state: outstanding, landed,       192
error (64 each)
Response header, pointers, counts      82
=====================================  =====

The pin registers at both channel pins and the 32 landing slots with their
port and tag are the plan's (doc/plan.rst, pipeline and landing slots); the
input buffer's three entries follow the switches' depth, and a smaller
buffer was not tried. The flops of the synthesised netlist (DFFHQNx1, like
their scan twins) have only an inverted output, and 215 of the 432
inverters of adapter 0 drive a pin or a macro input directly, where the
logic cannot absorb them. No RTL change was found that brings the top under
57,000 cells and keeps that function, so the freeze is declared with the
size open. Reaching the bar needs a change of the adapter's architecture
(for example, the beat state or the slot entries held in a macro), which
is a reason for a change after the freeze.

Die areas at the freeze
-----------------------

==============  ==========  ==========================  ==================
Level           Die (um2)   Outline                     Source
==============  ==========  ==========================  ==================
noc_quad        15,912.3    126.144 x 126.144 um        signoff run of
                                                        ``make
                                                        signoff-quad``,
                                                        0f15114
kenyaite_noc    117,684.1   554.256 x 212.328 um        ``signoff run
                                                        --record`` on the
                                                        routed top,
                                                        7d2a34e
==============  ==========  ==========================  ==================

The partition's outline follows from 56% utilisation
(``flow/noc_quad/floorplan.tcl``): the first synthesis at 833 ps gave
5,498 um2 of cells with 9,861 flops; the scan swap adds 0.073 um2 a flop
(719 um2), the taps about 70 um2 and the eight reorder macros 2,247 um2,
8,534 um2 in all, which at 56% needs a core of 15,240 um2, a square of
123.4 um. The die is 126.144 um a side (292 x 0.432 um, so that the M4 and
M5 tracks and the site grid line up wherever the top places it), and the
1.08 um core margin leaves a core of 15,365.3 um2, 55.6% at the floorplan
(55.59% measured at ``2_floorplan``), 57.6% placed and 62.9% routed.
