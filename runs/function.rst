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

===========  ==========================  ===============================
Level        All modules (bar 26 of 30)  Control logic (bar 14 of 20)
===========  ==========================  ===============================
kenyaite_noc 29 of 30 (623 s)            17 of 20
noc_quad     28 of 30 (267 s)            19 of 20
===========  ==========================  ===============================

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
