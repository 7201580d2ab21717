Scan shift simulation
=====================

We shift patterns through every scan chain of the placed netlist at both
levels and compare what comes out of each ``scan_out`` with what went into
its ``scan_in``. The run writes the gate netlist from the placed database
with OpenROAD, traces each chain from ``scan_in[i]`` through buffers, SI
pins and QN pins to ``scan_out[i]``, and simulates the shift in Verilator.
At the top, the chains 0 to 15 are traced and simulated through the real
flops of the partition netlist, written from the partition's own placed
database.

The shift mode of the specification holds ``scan_en`` and ``test_mode`` at 1
and both resets inactive, and both clocks run (here in phase). Every other
input is tied low. Each chain first gets a flush of L+1 zeros and L+1 ones,
where L is the longest chain of the level, and then a pseudo-random stream
of its own. SDFHx1 has only QN, so every stage inverts, and a chain of odd
length returns the stream inverted. The expected polarity comes from the
traced flop count, never from the output. A chain passes only if its output
equals the input delayed by exactly the traced count, from the first flush
bit to the last random bit.

The cell models are written by Yosys from the Liberty functions of the SS
libraries rather than taken from the kit's Verilog, whose flops are built
from UDPs and timing checks. Yosys reads no function for the ICG cells,
which get a latch-and-AND model of our own (``scripts/scan_icg.v``). The
register files use the behavioural models of the testbench.

Commands
--------

.. code-block:: text

   scripts/scan_shift.sh noc_quad        # build/noc_quad/3_place.odb
   scripts/scan_shift.sh kenyaite_noc    # build/kenyaite_noc/3_place.odb with build/noc_quad/3_place.odb
   scripts/scan_faults.sh noc_quad       # each tests/cases/scan_*.tcl of a level must fail on its chain
   scripts/scan_faults.sh kenyaite_noc

Results go to ``build/scan/LEVEL/result.txt``. The run also fails on a scan
flop outside every chain, on a chain with more than one clock root or an
inverted clock, and on any flop of a ``sync_cell`` or ``reset_sync``
instance found in a chain or swapped to a scan flop.

Partition
---------

The database was ``build/noc_quad/3_place.odb`` (SHA-256 ``92cf69c4``), from
the flow files of the working tree ahead of f8b65e4.

=====  ============  ======  =======  ======
Chain  Clock         Length  Flush    Random
=====  ============  ======  =======  ======
0      ``clk``       2,466   pass     pass
1      ``clk``       2,466   pass     pass
2      ``clk``       2,466   pass     pass
3      ``clk``       2,463   pass     pass
=====  ============  ======  =======  ======

All 9,861 scan flops are on the four chains, and the partition has no plain
flop left. The lengths agree with those that the placement logged when it
stitched the chains.

Top
---

The database was ``build/kenyaite_noc/3_place.odb`` (SHA-256 ``947c3ee4``),
from the same working tree and placed with the views of the partition
database above. Because the top was
being placed again at the time, both databases were copied to
``build/scan/inputs/`` first and read from there with ``--db`` and
``--quad-db``.

=======  ===========  ======================  ==============  ======
Chains   Clock        Flops                   Length          Result
=======  ===========  ======================  ==============  ======
0-15     ``clk``      partitions, ``u_quad``  2,466 or 2,463  pass
16-18    ``clk``      top                     4,735           pass
19       ``clk``      top                     4,732           pass
20       ``reg_clk``  top                     78              pass
=======  ===========  ======================  ==============  ======

Chain ``4q+i`` passes through chain ``i`` of ``u_quadq`` with no top flop,
so chains 3, 7, 11 and 15 have 2,463 flops like partition chain 3. The
lengths of chains 16 to 20 agree with the placement's log.

All 58,459 scan flops are on the 21 chains. The ten flops kept plain are
exactly the synchroniser stages: the ``u_stage0`` and ``u_stage1`` flops of
``u_ack_sync``, ``u_request_sync`` and ``u_port_reset_sync``, and the two
stages each of ``u_reset_sync`` and ``u_port_reset``. No chain contains or
ends on any of them.

Faults
------

Each case edits the database in memory before the netlist is written.

=============================  =========================================  ================================================
Case                           Fault                                      Result
=============================  =========================================  ================================================
``scan_si_open``               SI of flop 10 of partition chain 1 open    trace broken after flop 9, no pattern out
``scan_inverter``              inverter before flop 21 of chain 2         pattern out inverted against 2,466 stages
``scan_falling_edge``          flop 31 of chain 3 on the falling edge     pattern out after 2,462 cycles, 2,463 traced
``scan_partition_input``       top: ``u_quad1`` ``scan_in[1]`` open       chain 5 broken at the top pin, no pattern out
=============================  =========================================  ================================================

Every other chain passed in each of these runs. The falling-edge case shows
the simulation finding a length that the trace alone would not. The three
partition cases take about 2.5 minutes each and the top case about 9. The
partition cases ran on the partition database above, and the top case on
the top database above.

Run time
--------

Four threads, at most, for OpenROAD and for the Verilator build.

==========  ==========  =========  ======  ========  ==========  =======
Level       Netlist     Models     Trace   Build     Simulation  Total
==========  ==========  =========  ======  ========  ==========  =======
noc_quad    16 s        3 s        5 s     98 s      1 s         2.1 min
top         35 s        3 s        15 s    460 s     65 s        9.6 min
==========  ==========  =========  ======  ========  ==========  =======

Verilator's DFG passes are turned off, because on the top they took 1,224 s
of the 1,373 s that the first build spent in Verilator.

Not checked
-----------

* Capture: ``scan_en`` never falls, so the D path and the capture cycle are
  not simulated.
* Timing: the simulation has zero delay and no clock tree. Shift timing
  belongs to the shift-mode constraints.
* ``clk`` and ``reg_clk`` run in phase, so a chain that mixed the two would
  still shift. The trace catches that case by the clock root of every flop.
* The top used the partition netlist of the database above. A partition
  rebuilt after the top was placed is not detected.
* Models at the SS corner only, and no second simulator.

Routed databases
----------------

``make scan-final`` on the routed partition (0f15114) and the routed top
(``make top-final`` at 7d2a34e, with the clock tree stage's scan order)
passed: ``SCAN SHIFT PASS noc_quad: 4 chains`` and ``SCAN SHIFT PASS
kenyaite_noc: 21 chains``, the top's run shifting 58,479 scan flops, all on
chains, with 10 synchroniser flops kept plain, over 19,090 cycles.
