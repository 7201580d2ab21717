Bench, mutants and protocol models
==================================

Bench
-----

``signoff run signoff/kenyaite_noc.toml --only lock,design,bench,mutants -j 6``
on commit e679f6d passed every check it ran. The bench has twelve runs, 22 s
of simulation in all under Verilator.

==============================  ========  ======
Figure                          Measured  Goal
==============================  ========  ======
read_beats_per_port_cycle       0.455     >= 0.4
request_latency_cycles          7         <= 8
response_latency_cycles         11        <= 13
==============================  ========  ======

The same bench runs at the partition level through ``dut.u_quad0``
(``signoff run signoff/noc_quad.toml --only lock,design,bench,mutants -j 6``,
same commit), with the same figures.

Mutants
-------

The first mutation run (commit 1578932) caught 23 of 30 mutants over all
modules, under the bar of 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 801 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

Among the survivors were a landing-slot search whose OR tree was inverted, an
error flag written to the wrong word, STATUS.busy of one partition stuck at
0, the test-mode bypass of the reset synchroniser, a round-robin pointer, a
write stuck in the adapter's buffer and a landing register that kept its
value through a reset. We answered them with checks from the specification
rather than changes to the design: channels set the error flag on random
beats, each channel gets all 32 slots filled by one port, writes queue
behind channels that hold back credits, STATUS is polled while one
partition alone is busy, the first credit after every reset is checked to
the cycle (cycle 14 with test_mode at 1), contending ports must get shares
within 40% of the mean, and resets land while beats land and drain. The new
last step of ``test=net_reset`` also found a fault in ``noc_regs``: a CTRL
write raised just after a network reset was applied with enable cleared.
``held_over`` is now set only for a request the network clock sees during
the reset.

============  ==========================  ===============================
Level         All modules (bar 26 of 30)  Control logic (bar 14 of 20)
============  ==========================  ===============================
kenyaite_noc  29 of 30 (623 s)            17 of 20
noc_quad      28 of 30 (267 s)            19 of 20
============  ==========================  ===============================

The remaining survivors change nothing that the specification constrains at
the ports: the reset value of a round-robin pointer (the first contested
grant after reset may go to any input), the reset of the partition's start
counter once saturated (its only visible credit also waits for CTRL.enable),
an error flag rewritten with the value it already holds, and the order in
which the adapter drains landed beats after an idle cycle.

Protocol models
---------------

``make model`` (outside CI, about 7 minutes on three threads) ran the two
Murphi models and the reference model with no error. The message model
covered 8,538,970 states for two ports and one channel with two landing
slots and one network reset in any state (124 s), and 101,608 states for
the register handshake with both resets (2 s). The reorder-buffer pipeline
covered 100,479 states (15 s). Each of the fourteen injected faults gave a
counterexample. Two findings went into the design: the register side
believes an acknowledge only after seeing it low once since its reset, and
a write whose acknowledge was up when ``rst_n`` asserted is applied again
after the release. Not modelled: four-beat writes (one beat stands in), the
response switches and the ``hbm_`` credit loops, more than one channel in
the default run, the hash masks and the cycle timing of the start.

Requester credits (review S3)
-----------------------------

The interface now requires a requester to accept responses and return its
``l2_rsp`` credits without waiting for any of its requests to be accepted.
The bench states it of its own requesters as the immediate assertion
``requester_credit_while_waiting``: in a cycle in which a requester has a
request flit queued and no ``l2_req`` credit, it returns an ``l2_rsp``
credit if it owes one (a freed entry or an initial credit, from its first
credit cycle). ``+withhold_rsp_credit=P`` makes port ``P`` hold its credits
back while it waits. The tags run's held port used to hold its credits from
before its first read; it now holds them only once all its reads are out,
since a requester may not hold them while a request of its own waits (the
run passed either way at seed 1).

``make bench-faults SIGNOFF_CORES=2`` (at 2458124, 80 s; in ``make ci``)
runs ``signoff run signoff/kenyaite_noc.toml --only design,bench`` first,
whose twelve runs must pass, then the same program with each planted
fault:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 78 s
   rejected +test=workload +seed=1 +withhold_rsp_credit=5 by requester_credit_while_waiting: requester withheld an owed l2_rsp credit while waiting for a request to be accepted, ports 0020
   rejected +test=latency +pulse_scan_en=100 by func_mode: scan_en 1 test_mode 0 in a func run
   rejected +test=latency +pulse_test_mode=100 by func_mode: scan_en 0 test_mode 1 in a func run
   BENCH FAULTS PASS: 3 of 3 planted faults rejected

The assertion fires at 232 ns of the workload run. To see the hang itself,
we ran a copy of the bench with the assertion taken out (not committed):
``+test=tags +withhold_rsp_credit=9`` left port 9 with 68 reads
outstanding, one flit unsent and no ``l2_req`` credit, and the run failed
with "reads of port 9 against slow channels did not drain within 6000
cycles". The assertion judges the bench's requester model only; a
requester outside the bench is bound by the interface text.

Scan enable in func runs
------------------------

The top's func constraints are to take the paths from ``scan_in`` and to
``scan_out`` as false, which holds only while ``scan_en`` is 0. The bench
asserts at every ``clk`` edge, from the ``$asserton`` after 40 ns of reset,
that ``scan_en`` is 0, and that ``test_mode`` is 0 except in the run that
sets ``+test_mode`` (the fairness run). ``+pulse_scan_en=N`` and
``+pulse_test_mode=N`` raise either for one cycle, N cycles after the first
reset; both are rejected by ``func_mode`` in ``make bench-faults`` (above).
On the way, the test_mode case first passed: the bench's
``$test$plusargs("test_mode")`` matches any plusarg that starts with
``test_mode``, so ``+test_mode_pulse`` switched the whole run into test mode.
The plusargs were renamed.

Register access across a network reset (review S4)
--------------------------------------------------

``+test=reset_in_ack`` measures the acknowledge's latency on the idle port
(3 ``reg_clk`` edges from the edge that registers ``reg_req``), then makes
``rst_n`` fall 1 to 7.8 ns after the acknowledge enters the first
synchroniser flop, or 0.5 to 5.8 ns after it enters the second, for a
counter read, a mask write, a CTRL write and a mask read, and holds the
reset 8 to 40 cycles. The sign-off command takes twelve runs at most, so
``+test=`` now takes a list, and the run is
``+test=reset_in_write,reset_in_ack`` at both levels.

On the RTL as it stood (77f22d8), ``signoff run signoff/kenyaite_noc.toml
--only lock,design,bench -j 2``:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 79 s
           fail run/test=reset_in_write,reset_in_ack: BENCH FAIL, after: ERROR at 9653.217 ns: reg_ack for address 106 before cycle 16 after the network reset

The run had 11 errors in its eight rounds: seven acknowledges before cycle
16 after the release (in seven rounds), and four reads that returned their
value from before the reset (two counters, two masks). ``noc_regs`` kept its
acknowledge through the network reset, so it went on through the
synchroniser to the host; the reviewer's zero data did not occur, because
the read data register has no reset. Writes were replayed after the reset,
so the masks ended right, but the host had its ``reg_ack`` before that.

The fix (5120fd5): the network reset clears the acknowledge; ``reg_ack``
rises only while a ``reset_sync`` of the top's network reset on ``reg_clk``
is released; an access that the host still requests is issued again from
the held fields after ``link_ready``; and a raised ``reg_ack`` stays until
the host drops its request. The write replay from the cfg registers went
with it. One outcome changed: in ``reset_in_write``'s late round, where the
host has already taken ``reg_ack`` when ``rst_n`` falls, the run now prints
"mask write acknowledged before the reset is lost to it" instead of
"applied over the defaults"; the bench allows both.

After the fix, ``signoff run signoff/kenyaite_noc.toml --only
lock,design,bench,coverage,mutants -j 2 --out build/signoff/top.function``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 271 s
   PASS  coverage     4 of 4 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 1387 s
   figures: bench_read_beats_per_port_cycle=0.455 bench_cycles=3029 bench_request_latency_cycles=7 bench_response_latency_cycles=11

Lines and branches 100% (1 of 345 points excluded, as before). Mutants 29
of 30 over all modules and 18 of 20 in control logic; the three survivors
are in ``noc_switch``, ``noc_quad`` and ``noc_rob``, none in ``noc_regs``,
whose three drawn mutants (one of them ``network_up`` inverted in the
``reg_ack`` logic) were caught by the latency run. The twelve runs took
27.0 s of simulation.

The partition's run reads the same bench and ``noc_regs``, so it was run
too, ``signoff run signoff/noc_quad.toml --only
lock,design,bench,coverage,mutants -j 2 --out build/signoff/quad.function``
at 5120fd5:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  bench        15 of 15 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 444 s

Lines and branches 100%, mutants 28 of 30 and 19 of 20, as before (the
survivors are in ``noc_rob`` and ``noc_switch``).

Register port across a network reset, and the flit buffer depth
---------------------------------------------------------------

Four faults were found in the RTL of 24c6e30, each a rule of the interface
or the plan that it broke. The partitions took no depth from the top, so a
build at a depth other than 3 wrapped the stage-2 credit counters. A CTRL
write raised just before a short network reset kept its enable, because
``noc_regs`` cleared enable only when the request had reached ``clk`` while
the reset was still low. An acknowledged access was done again after a
network reset, because the request stayed offered to ``clk`` until the host
dropped it, and ``reg_ack`` then rose with no request. And the output of the
network reset's ``reset_sync`` on ``reg_clk`` was data for ``reg_ack`` and
the ``reg_rdata`` load, so the reset's asynchronous edge reached them with no
synchroniser.

The fix (9fff503, 221a83c) takes the depth from ``noc_pkg`` at both levels,
offers the request to ``clk`` only until ``reg_ack`` rises, and replaces the
``reset_sync`` with two registered levels on ``clk`` that cross through
synchronisers: one covers the reset and holds back ``reg_ack``, the other is
a notice with a handshake of its own, on which the ``reg_clk`` side marks
the request that it holds. The acknowledge passes two registers more than
the hold level, so one that the reset caught in its synchroniser still never
reaches the host (case S4). A monitor in the bench now fails any ``reg_ack``
that rises with ``reg_req`` at 0 or twice for one request, and three tests
repeat the sweeps that showed the faults: ``ctrl_short_reset`` (a CTRL write
raised 0.2 to 5.2 ns before resets of 2 to 20 cycles, 54 cases),
``read_then_reset`` (a MASK3_HI read with resets of 2 to 4 cycles falling 4
to 64 ns after the request, 63 cases) and ``ack_then_reset`` (an
acknowledged CTRL write or counter read with ``reg_req`` held through a
reset of 60 to 100 cycles, 32 cases).

The new bench on the RTL of 24c6e30 (``signoff run signoff/kenyaite_noc.toml
--only bench -j 6``, bench and design.json of 9fff503 copied in):

.. code-block:: text

   FAIL  bench        12 of 16 items passed, 61 s
     fail run/test=latency,ctrl_short_reset: ERROR at 2977.558 ns: l2_req_credit[0] is 1 while CTRL.enable is 0
     fail run/test=tags,read_then_reset: ERROR at 18783.217 ns: reg_ack rose while reg_req is 0
     fail run/test=slots,ack_then_reset: ERROR at 4123.217 ns: reg_ack rose while reg_req is 0
     fail run/test=reset_in_write,reset_in_ack: ERROR at 9983.217 ns: reg_ack rose 3 reg_clk edges after
       the request, too soon for the synchroniser and two registers

The last failure is the S4 test's own guard, which now places the reset
against the longer acknowledge path of the repaired port. The same RTL with
the top's depth set to 4 (a scratch copy, bench define FLIT_BUFFER_DEPTH=4)
failed both of its runs on ``credit_overflow`` in
``u_quad0.u_req2.g_output[0].g_credit``. On the repaired RTL (cf6c7f9):

=================================================  ===========================
Run                                                Result
=================================================  ===========================
``--only lock,design,bench,coverage,mutants``,     bench 16 of 16, coverage
``kenyaite_noc``                                   100% lines and branches
                                                   (1 of 357 points
                                                   excluded), mutants 28 of
                                                   30 and 17 of 20
``--only lock,design,bench,coverage,mutants``,     bench 15 of 15, coverage
``noc_quad``                                       100%, mutants 28 of 30
                                                   and 19 of 20 (survivors in
                                                   ``noc_rob`` and
                                                   ``noc_switch``)
``make bench-depths``                              8 of 8 runs pass, 2 and 4
                                                   ``l2_req`` credits per port
``make four-state``                                pass, planted fault
                                                   rejected
``make reset-crossing``                            pass on the top's netlist,
                                                   planted netlist rejected
``make regs-window``                               latest marked CTRL write
                                                   raised 85.8 ns after the
                                                   release (limit 120 ns),
                                                   50 ns rejected
=================================================  ===========================

``read_then_reset`` shows both outcomes of a read that meets the reset: 33
of its 63 reads kept the value from before the reset (the acknowledge had
passed its synchroniser) and 30 were done again and returned the default.

``make reset-crossing`` reads the top's synthesised netlist with the kit's
cells from Liberty. On the netlist of 24c6e30 it reports ``reg_ack_reg`` and
the clock gate of the ``reg_rdata`` load as registers that take the reset
with no synchroniser, and on the repaired one only ``top_rst_stage_n_reg``,
a first stage, whose loads are ``top_rst_n_reg`` and the four partitions'
reset pins. The sign-off command's crossings check was also run on the
netlist of 24c6e30 (its floorplan database, with the ``top_rst_n_reg`` reset
entry narrowed to the ``reset_sync`` flops): it passed, 11 of 11 items,
since it does not judge reset-domain crossings.

One survivor of the top's draw is in the repaired port: the register-port
reset's clear of ``access_done`` stuck off. We found no input that shows it
within the interface's rules, because the same reset withdraws the request
at its first ``reg_clk`` edge, and ``access_done`` then clears within a few
``clk`` cycles, before the acknowledge synchroniser's last value from before
the reset can pass the registers that the reset holds. It stays listed as a
survivor. The others are in ``noc_switch``, ``noc_quad``, ``noc_rob`` and
``noc_channel_adapter``, as in earlier draws.

The bench's twelve runs now take 48 to 57 s together, over the command's
guide of 40 s for gate-level and mutation runs.

Register-port reset and the network-reset notice
-------------------------------------------------

The repaired port of 9fff503 owed a network-reset notice whenever the
register port itself was in reset (``notice_owed`` was set while
``port_ready`` was 0). After every register-port reset the notice exchange
therefore ran, and a CTRL write raised in the first few ``reg_clk`` cycles
after the release was marked and applied with enable cleared. At a start in
which ``rst_n`` rose long before ``reg_rst_n``, the first CTRL write was
marked too. Traffic then stayed stopped until software wrote CTRL again.

Clearing the owed notice while ``port_ready`` is 0 is not enough, because
``port_ready`` follows the port's own ``reset_sync`` and then a synchroniser
on ``clk``, some 20 ns after the pin. A network reset in that window, after
the host has already raised a CTRL write, was then forgotten and the write
applied with enable 1. The fix has the ``clk`` side follow the ``reg_rst_n`` pin itself through a two-flop
synchroniser (``u_port_release_sync``). While the synchronised pin is 0 an
owed notice is dropped once the network reset is over, and a network reset
that is still on, or begins, after the pin reads 1 owes its notice as
before. The ambiguous window shrinks to about two ``clk`` cycles, inside the
12 ``reg_clk`` cycles after ``rst_n`` rises in which the interface lets a
CTRL write end either way.

Three tests were added to the top-level testbench:

==========================  ===============================================  ===================  ===================  ==============
Test (run)                  Case                                             RTL before the fix   Owed notice cleared  Fix
                                                                                                  on ``port_ready``
==========================  ===============================================  ===================  ===================  ==============
``reg_reset_ctrl``          CTRL write of 1 raised as ``reg_rst_n`` rises,   FAIL, CTRL reads 0   pass                 pass
(``reg_reset`` run)         mid-traffic, CTRL at 1 or 0 before, 8 rounds
``reg_release_late``        start with ``reg_rst_n`` released 40 to 200      FAIL, CTRL reads 0,  pass                 pass
(``write_read`` run)        ``reg_clk`` cycles after ``rst_n``, 4 rounds     no credits
``release_then_reset``      CTRL write of 1 raised as ``reg_rst_n`` rises,   pass                 FAIL, credits with   pass
(``reset_masks`` run)       network reset of 2 to 3 cycles 0.5 to 15 ns                           enable at 0
                            later, 12 steps
==========================  ===============================================  ===================  ===================  ==============

Each column was run with the bench's Verilator command on a copy of the
RTL (the middle column changes only the first branch of the ``notice_owed``
register). ``make bench-depths`` now also runs ``reg_reset,reg_reset_ctrl``
at depths 2 and 4.

On the fixed RTL (0ae0eae):

======================================================  ====================================
Run                                                     Result
======================================================  ====================================
``--only lock,design,bench,coverage,mutants -j 4``,     bench 16 of 16 (56 s of simulation
``kenyaite_noc``                                        in all), lines 558 of 558 and
                                                        branches 249 of 249, mutants 28 of
                                                        30 and 17 of 20 (survivors as
                                                        before)
the same, ``noc_quad`` (``-j 3``)                       bench 15 of 15, lines 280 of 280 and
                                                        branches 129 of 129, mutants 28 of
                                                        30 and 19 of 20
``make bench-depths``                                   5 runs at each of the depths 2 and
                                                        4 pass (2 and 4 credits per port)
``make bench-faults``                                   3 of 3 planted faults rejected
``make four-state``                                     pass (3,039 clk and 251 reg_clk
                                                        samples), planted fault rejected
``make reset-crossing``                                 pass on the top's synthesised
                                                        netlist, planted netlist rejected
``make regs-window``                                    latest marked CTRL write raised
                                                        85.8 ns after the release, 50 ns
                                                        rejected
``--early`` on the top's synthesised netlist            sdc 23 of 23, constrained 19 of 19,
                                                        exceptions 3 of 3
``--only crossings`` on the top's floorplan database    13 of 13; without the new entry for
(a copy of the configuration pointing at it)            ``reg_rst_n`` 12 of 12, since the
                                                        reset entry then takes the new
                                                        synchroniser as a reset chain
======================================================  ====================================
