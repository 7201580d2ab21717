==========================
kenyaite-noc design review
==========================

The plan was reviewed before any design work by reviewers who had no part
in writing it and who worked only from the specification and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
fixed for every finding, and no requirement was eased. Later changes to the
architecture get the same review. Findings R1 to R9 come from the review of
the first plan, and S1 to S4 from the review of the revised plan (S3 and S4
were answered later than the others). P1 to P5 came from the physical runs.
T1 to T7 come from a review of the revised top floorplan and clock plan
(outline 564.192 x 233.28 um, via stacks every 12 um, the top's own clock
trunk), made in the same way from the specification, the plan and the
interface alone. T1 to T7 are answered in the plan, the floorplan and
grid scripts, the late change's pin script, the partition's drop sources
and the top's link stages. The last column names the run that shows each
answer, marked planned where it has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The cross-link credit loop was six cycles long (output register, link
       register, buffer, credit register, link register, counter). With three
       entries and first-in, first-out response inputs, a cycle model of the
       response network gave 0.34 beats per port per cycle, and 0.38 with a
       five-cycle loop, below the required 0.4.
     - serious
     - The loop is four cycles. The receiver drives its credit from the
       dequeue with no register, and the sender's grant uses it in the cycle
       it leaves the link register. Response inputs offer their oldest entry
       whose output has a credit, and the link registers sit midway along
       each link.
     - Reference model figure at three entries before the switch RTL is
       fixed. Bench run ``+test=workload``, with
       ``read_beats_per_port_cycle`` at least 0.4.
   * - R2
     - A port has 63 reads outstanding and keeps streaming. The ingress pin
       register must pass the next read on at the following edge even
       though no tag is free, so the read is dropped or takes a live tag and
       overwrites its sector.
     - serious
     - A read takes its tag as it leaves the stage-1 buffer. A read that
       finds no free tag waits at the head and holds back the port's credits.
     - ``+test=tags``, with all 64 tags of one port in use against a slow
       channel, and ``+test=slots`` for the landing slots.
   * - R3
     - The top and the partitions left reset a few cycles apart. A credit
       returned by a unit that left reset first reached a counter still in
       reset and was lost, and L2 or HBM credits could arrive during the
       reset synchroniser's delay. A link then ran short of credits or hung.
     - serious
     - Equal-depth reset pipelines to the top logic and to every partition
       give one release edge. Every receiver, requester and channel returns
       its first credit in cycle 16 after ``rst_n`` rises at the pin.
     - ``+test=net_reset``, whose link monitors check that outstanding flits
       never exceed the buffer depth and that every link gets all its
       credits back.
   * - R4
     - The late change's 864 ``l2_`` wires did not fit on M6 over
       ``u_quad2`` and ``u_quad3``. The band reserved for them had 625
       tracks, and M6 above the pins of port 11 was 98% used once the cross
       links were counted.
     - serious
     - The north margin is 40.176 um, so that the bundle takes about half
       of the tracks that the router can use there, and the east end margin
       19.872 um (plan, North margin). The bundle and its repeaters run
       there, and the cross links use the full partition height.
     - Trial global route of the top with ports 8 to 11 on the east edge, on
       a copy of the first routed top (``make late-pins`` at ae3da4c): 139
       gcells over capacity in the north margin and 96 in the east end
       margin, 1,154 in all against the base's 402, so the check fails and
       the margins must widen before the outline closes (runs/congestion.rst).
       On the revised outline, the same trial on the clock tree database of
       d4346d0 (the recipe's commands, clock nets on the default rule at
       2b13401) left no gcell over capacity in either margin, and 196 at
       the middle channel's edges (runs/top_closure.rst). The margins pass
       on a placed top with the placed partition's views; the late-change
       run itself follows.
   * - R5
     - A hash-mask write held through ``rst_n`` landed in the partitions that
       left reset first and was cleared in the others. Two ports then hashed
       one address to different channels, and one of them read stale memory.
     - serious
     - Equal-depth reset as for R3, and the register port accepts no access
       until cycle 16 after the release.
     - ``+test=net_reset``, with a mask write in the first cycle after the
       reset ends and then traffic from all 16 ports checking the channel of
       each address.
   * - R6
     - Counters and credit counters behind a clock gate whose enable was 0
       during reset never loaded their synchronous reset, and read power-up
       values.
     - moderate
     - The domain's reset is ORed into every ``clock_gate`` enable.
     - The four-state simulation, in which no control output is unknown
       after reset, and ``+test=net_reset``, which reads every counter right
       after the reset.
   * - R7
     - After a network reset in mid-traffic, a channel answered a read that
       it had accepted before the reset. The landing slot now belonged to a
       new read, which got the stale data.
     - moderate
     - A channel drops every request accepted before the reset, as the
       interface requires. The bench's channel model does so and checks it.
     - ``+test=net_reset``, checking that no data from before the reset
       reaches a port.
   * - R8
     - A 6 um channel between the macros of a reorder pair must carry about
       274 nets on M3 and M5 only, because the macros block M1 to M4. That is
       over 90% of its tracks.
     - moderate
     - The channel is at least 10 um wide, which brings the use to 56%.
     - Placement and global-route congestion maps around the macros
       (runs/congestion.rst): the pair channels average 78 to 87% of their
       routing capacity, and no gcell in them overflows.
   * - R9
     - A register write was in flight when ``rst_n`` asserted, and
       ``reg_req`` was still 1 after the release. The plan did not say
       whether the write is applied again over the defaults or dropped, and
       dropping it would hang the port.
     - moderate
     - The access completes after the release, applied over the defaults,
       and is then acknowledged.
     - ``+test=reset_in_write``, with ``rst_n`` asserted during a register
       write and a read back afterwards.
   * - S1
     - Software programs non-default masks and writes data. A network reset
       returns the masks to their defaults while the HBM keeps its contents,
       and traffic restarts at once under the default masks, so reads go to
       the wrong channels.
     - serious
     - CTRL.enable, cleared by ``rst_n``, holds back the ``l2_req`` credits
       until software has reprogrammed the masks and set it. Mask writes are
       accepted only while enable is 0, so a write left pending by the reset
       lands before any traffic, and a CTRL write left pending by the reset
       is applied with enable cleared.
     - ``+test=reset_masks``, ``+test=reset_in_write`` and the last step of
       ``+test=net_reset``.
   * - S2
     - The split of the IR-drop limit left two drops out. The top's analysis
       carried no partition current, and the partition's analysis fed its M5
       pins along their whole length, which hid the drop along M5 between
       the top's via stacks.
     - moderate
     - The top's analysis loads each partition's pins with the partition's
       signed-off current, and the partition's analysis places its supply
       sources only at the via-stack positions on its M5 straps. Those are
       now eleven points on every strap (6 to 114 um every 12 um, and
       123 um), and the top's stacks land 1 um either side of each.
     - Static IR-drop runs of both levels (planned). The top's floorplan
       at cc7df5e has 253 stacks a net on each partition in 11 rows
       (``scripts/count_stacks.tcl``, runs/top_closure.rst).
   * - S3
     - An L2 slice with 64 reads outstanding sends a 65th read and then the
       write-back of a dirty victim. The read waits at the head of the
       stage-1 buffer for a tag, with the write-back behind it, and the
       slice, whose response buffer holds fills that need the victim's
       place, returns no ``l2_rsp`` credit until the write-back has gone. No
       response drains, no tag is freed, and the port hangs. The plan set no
       condition on when a requester returns credits, and a bench whose
       requesters return them regardless never shows it.
     - serious
     - The interface requires a requester to accept responses and return
       their ``l2_rsp`` credits without waiting for any of its requests to
       be accepted (doc/interface.rst, Requesters and channels). The design
       is unchanged.
     - Bench assertion ``requester_credit_while_waiting``: a requester that
       has a request flit queued and no ``l2_req`` credit returns an
       ``l2_rsp`` credit in every cycle in which it owes one. ``make
       bench-faults`` makes port 5 hold them back while it waits
       (``+withhold_rsp_credit=5`` in the workload run), and the assertion
       fires at 232 ns. With the assertion taken out, the same fault on the
       tags run's port left it with 68 reads outstanding and no credit, and
       the run failed its drain check after 6,000 cycles.
   * - S4
     - At 0 ns the clk side finishes a counter read and raises its
       acknowledge, at 1 ns the first ``reg_clk`` synchroniser flop takes
       it, and at 3 ns ``rst_n`` falls. The reviewer expected the reset to
       clear the acknowledge and the read data, and the second flop to pass
       the captured 1 anyway, so that ``reg_ack`` rises in the reset with
       zero data, or a mask write is acknowledged over the defaults. In the
       RTL ``noc_regs`` kept both through the reset: ``reg_ack`` rose during
       the reset or before cycle 16, a read returned its value from before
       the reset, and a write was acknowledged before its replay landed.
     - moderate
     - The network reset clears the acknowledge on ``clk``. ``reg_ack`` is
       held back by a registered level that covers the reset and crosses to
       ``reg_clk`` through a two-flop synchroniser, and the acknowledge
       passes two registers more than that level, so one that the reset
       caught in its synchroniser never reaches the host. The request is
       offered to ``clk`` until ``reg_ack`` rises and no longer. A caught
       access is therefore done again from the held fields after
       ``link_ready`` and the reset notice, and acknowledged when it
       finishes, while an acknowledged one is never done again. The notice
       marks a pending CTRL write, which then leaves enable at 0. A raised
       ``reg_ack`` stays up until the host drops its request. A write whose
       ``reg_ack`` the host had already taken may be lost to the reset,
       which software repairs anyway by reprogramming after every reset.
     - ``+test=reset_in_ack``, run after ``reset_in_write``: a counter read,
       a mask write, a CTRL write and a mask read, with ``rst_n`` falling
       while the acknowledge is in the first flop and, in a second round, in
       the second, and no ``reg_ack`` allowed before cycle 16 after the
       release. It failed on the first port (77f22d8) and passed on the
       second (5120fd5). The present port (9fff503) takes the flops from the
       longer path, and ``ctrl_short_reset``, ``read_then_reset`` and
       ``ack_then_reset`` cover the rest (runs/function.rst, 'Register port
       across a network reset').
   * - M1
     - Found with the reference model. Channels that answer after 120 cycles
       hold all 32 landing slots of a channel, and the workload falls to
       0.387 read beats per port per cycle at three entries (0.407 after 100
       cycles).
     - moderate
     - None yet. The specification states the channel latency that the 0.4
       goal assumes (up to about 90 cycles). With 64 slots the model gives
       0.442 after 120 cycles, which is a change of the architecture and
       needs its own review.
     - ``model/noc_model.py --table --channel-latency 120``.
   * - M2
     - Found with the message model. The register port's reset leaves an
       acknowledge in its synchroniser, and a new request from the host
       would be acknowledged by it without being applied.
     - moderate
     - The register side believes an acknowledge only after it has seen the
       synchronised acknowledge low once since its reset.
     - Murphi fault 3 of the register run, and ``+test=reg_reset``.
   * - P1
     - Found in the top's placement. The placer left the registers of the
       long cross links near one end, so the wrapping link from
       ``u_quad0`` to ``u_quad3`` crossed three partitions in one cycle and
       missed by 110 ps.
     - serious
     - Each link register is held during global placement to the channel
       nearest its own balance point, which splits its pins' distance in
       proportion to the time of each leg after clock to output and setup:
       flits 0.48 of the way from the sender, credits 0.25. A credit's
       register, reset gate and output inverter go together. (The first
       rule, one channel a stage at 250/550 of the way, left the wrapping
       link's credit 94.6 ps short.) The plan describes it under the
       floorplan of the top.
     - ``make THREADS=6 build/kenyaite_noc/3_place.odb`` at 915268a:
       -14.2 ps, runs/placement.rst.
   * - P2
     - Found in the partition's clock tree. The tree builder gave the
       register files a macro tree of their own, and hung on a flop's leaf
       they were clocked 235 ps after the flops that write them, which
       missed hold at their inputs by 190 ps.
     - serious
     - Each register file has its own clock buffer two levels above its
       nearest flop's leaf, so it is clocked a little early.
     - ``make build/noc_quad/4_cts.odb``, runs/clock_tree.rst.
   * - P3
     - Found in the partition's clock tree. Flops behind clock gates and
       free-running flops arrive between 306 and 377 ps at the slow corner.
       Hold repair put 5,239 delay cells in the tree's database, 4,049 of
       the global route's drove scan inputs, and 296 hold paths from
       ``l2_req`` inputs into the ingress buffers stay up to 44.5 ps short.
     - serious
     - In part. Scan chains are now ordered by clock arrival after the
       tree, which cut the delay cells to 2,814. The partition's clock
       script now builds a trunk with separate branches to the gates and
       the free flops and balances them by delay buffers, which put the
       flops between 280 and 333 ps with the placement's parasitics
       (75c7166). The delay cells did not fall (3,422 after global route),
       because most of them fix hold at the input ports, which the derates
       on the insertion cost about 30 ps; BUFx2 chains behind the ``l2_req``
       inputs left 17.3 ps at the fast corner after global route (7922ddc).
       Sign-off has not yet read the new tree.
     - runs/clock_tree.rst, runs/partition_closure.rst and signoff/pending.
   * - P4
     - Found in the top's clock tree. The tree builder put the four
       partitions on a macro tree and delayed the whole register tree to
       their internal insertion: the top's flops came out 0.8 to 1.3 ns
       after the clock port, and hold began at -542 ps.
     - serious
     - The partitions come off the clock before the tree; each partition's
       pin then gets a chain from the port whose delay buffers bring pin
       arrival plus the view's insertion to the mean arrival of the top's
       flops (within 14 ps at 3ab7220 and 915268a).
     - ``make build/kenyaite_noc/4_cts.odb``, runs/clock_tree.rst.
   * - P5
     - Found in the top's clock tree. The tree builder clocks the
       adapters' 611 clock gates on a tree of their own and the register
       tree about 250 ps later through delay buffers, so the top's flops
       spread from 700 to 1,050 ps, insertion is far over the 595 ps
       limit, the gates' enables miss setup by up to 250 ps, and 6,287 hold
       buffers leave scan inputs 140 ps short.
     - serious
     - The top builds its own trunk from the clock port to taps by
       adapter, channel and gate width, the tree builder builds only the
       trees under the taps and the gates, each gated tree is rooted in a
       buffer at its gate, and delay buffers bring each tap and each
       partition pin to one target (plan, Clock). Open until the partitions'
       latest flops are within 595 ps on a routed top.
     - runs/clock_tree.rst and signoff/pending. Through the hierarchy on
       the first routed top (``make flat-top`` at 7d2a34e): clk sinks from
       824.4 to 1,533.2 ps at SS, skew 708.9 ps (runs/flat_timing.rst).
       With the own trunk, on the placed partition's views (clock tree
       stage of 1ea9489, ``make clock-report``): the top's flops at 480.6
       to 567.5 ps at SS and 315.4 to 376.9 ps at FF, partition pins at
       182.9 to 197.4 ps at SS, gate outputs within 53.8 ps of slew
       (runs/top_closure.rst). Not yet through the hierarchy.
   * - T1
     - The link register rule gives a credit's first leg the receiver's
       inside share of the cycle (833 - 300 - 45 = 488 ps) where the port
       budget table gives it the outside share (300 - 45 = 255 ps), so
       the credit path adds up to 533 + 488 + 45 = 1,066 ps in an 833 ps
       cycle. For ``u_link_3_1`` the credit runs 534 um from ``u_quad0``'s
       west pins to ``u_quad3``'s east pins and has 255 + 160 = 415 ps of
       outside share, where the wire needs about 509 ps at the 0.95 ps/um
       of the placement in P1, so no channel closes it. The flit legs move
       too (balance point 0.59 from the sender).
     - serious
     - Holds. The legs are derived again from the outside shares: 455 ps in and
       310 ps out for flits, whose balance point lies 0.595 of the way from the
       sender, and 255 ps and 160 ps for credits, 0.614 of the way from the
       receiver, which allows 437 um of credit wire. The wrapping links'
       credits need about 507 ps of 415 ps wherever their register stands, and
       the partition has nothing to lend: its credit paths are within about 10
       ps of their budgets at its global route (7922ddc), and a reading of that
       database with placement parasitics gives 15.5 ps on the inputs and 20.1
       ps on the outputs. ``u_link_0_3`` and ``u_link_3_1`` therefore carry
       their credits through a second register (``CREDIT_STAGES`` of
       ``noc_link_stage``), a five-cycle loop, with legs of 131, 272 and 131
       um. The floorplan script and the channel table follow the new legs.
       ``u_link_2_2`` and ``u_link_3_2`` keep one credit register, with 250 to
       257 ps against 255 ps on the leg into it at 0.95 ps/um. A second
       register there would take the workload under 0.4 with channels that
       answer after 100 cycles (model: 0.392 to 0.396). No partition budget
       changes. The interface names no internal credit loop, and its latencies
       and start-up do not change.
     - ``signoff run signoff/kenyaite_noc.toml --only
       lock,design,bench,coverage,mutants -j 2`` at a53012f: bench 16 of 16
       runs, ``read_beats_per_port_cycle`` 0.421 (0.455 at 5120fd5 with
       four-cycle loops), request and response latencies 7 and 11 cycles as
       before, lines and branches 100%, mutants 29 of 30 and 18 of 20. The
       partition's run of the same checks at 7ff8f2c passes with its scores of
       5120fd5. Reference model, ``model/noc_model.py --long-links`` at seeds 1
       to 3: 0.427 to 0.430 against 0.436 to 0.439 without the second register.
       On the second tree's clock tree database (1ea9489) with placement
       parasitics, ``u_link_3_1``'s credit from ``u_quad0`` to its register in
       channel 2-3 took 323 ps over 401 um against its 255 ps leg, and
       ``u_link_0_3``'s 292 ps (top review record). Planned: top placement and
       timing at SS on the new floorplan, on the credit legs of the four long
       links.
   * - T2
     - The partition's tree reaches its flops 306 to 377 ps after its pin
       at SS (P3), over its 300 ps share, and the chains align on a mean of
       275.6 ps that lies below the earliest flop. With a perfect top trunk
       at 250 ps the partition's flops arrive at 556 to 627 ps, 32 ps over
       the 595 ps limit, and up to 113 ps after the top's flops, over the
       100 ps skew limit. The short links (``u_link_0_1`` into
       ``u_quad1``'s stage-2 buffer) lose that much hold margin.
     - serious
     - Holds for the tree of P3, and in part for the scripted tree. With the
       scripted tree (flops 280.4 to 333.4 ps after the pin, mean 299.6 ps,
       75c7166) aligned on the mean of all the top's flops (535.7 ps in the
       second tree), every sink stays within 595 ps, but a pin 15 ps late takes
       the skew to 103.9 ps. The plan now shares both limits around T, the mean
       arrival of the top's registers on partition paths (link stages and the
       adapters' registers on ``ch_`` paths): the top's flops from T - 50 to T
       + 45 ps, the partition's flops from -20 to +35 ps about their mean, that
       mean within 15 ps of T, and T no later than 545 ps. The partition's pin
       then arrives at about T - 300 = 227 ps. The clock script now aligns each
       partition's pin on T, taken over the flops behind the partitions'
       ``ch_`` and ``peer`` pins, with the scripted tree's mean of 299.6 ps,
       which the placed partition's slow view carries. It also measures every
       tap again after repair and legalisation, since the landing macros'
       clock buffers had made the adapters' free flops 25 to 50 ps late, and
       sizes up gates whose flops come late.
     - Measured on the second tree's database with placement parasitics: T =
       527.0 ps (link stages 518.5 ps, adapters' registers 530.9 and 539.2 ps),
       all sinks from T - 46.4 to T + 48.8 ps with a pin 15 ps late, 95.2 ps
       (top review record). The top run of 9a00a24 to global route (``make
       THREADS=4 QUAD_VIEWS=place build/kenyaite_noc/5_grt.odb``, ``make
       clock-report`` with the route's parasitics): T 489.7 ps, top flops 462.9
       to 517.1 ps (T - 26.8 to T + 27.4 ps), partitions' means T - 14.8 to T +
       5.0 ps, every sink from 455.7 to 528.5 ps with the scripted tree's range,
       at SS (top closure record; 478.0 to 600.6 ps at ef0c5ea). At FF the
       outer partitions come 23.5 ps after T on the earlier tree's fast range,
       since the scripted tree has no fast figure. Planned: ``make flat-top``
       at SS and FF on routed databases, and hold at FF from the
       ``u_link_0_1`` registers into ``u_quad1``.
   * - T3
     - After the late change ports 8 to 11 enter on the east edge, and the
       route to ``u_quad2``'s ``l2_`` pins (x = 282.1 to 313.6 um) is 290 um
       with port 8 nearest the corner and 367 um in the reverse order.
       That needs about 277 or 350 ps against the 250 ps of top route that
       the partition's 0.65 ns budget leaves, before any repeater, and the
       reused port buffers stand 250 to 280 um from the new pins.
     - moderate
     - Holds, with other lengths. With the order turned through the corner, as
       ``eco/east_pins.tcl`` had it, port 8's longest wire is 320 um, and with
       port 8 nearest the partitions 281 um (the review's 367 and 290 um). The
       plan now states the order from south to north, port 8 lowest, and the
       script and the integration notes follow it. The 281 um take about 267 ps
       at 0.95 ps/um and 225 to 245 ps at the 0.80 to 0.87 ps/um of the placed
       top's repaired long links, against the 250 ps that the partition's
       budget leaves; its ``l2_req`` inputs keep about 10 ps, so it cannot lend
       any. The repeaters near the east pins were already in the script (one
       within 3 um of each pin, then every 70 um, no stretch over 90 um). The
       plan lists what the change may add within its 15%: about 2,900
       repeaters, up to 3,800 resized cells and at most 7,900 filler cells.
     - The pin step of dc11460 on the top's floorplan of d4346d0, in memory:
       ``l2_req_valid[8]`` at y = 193.552 um, ``l2_rsp_credit[11]`` at 232.764
       um, longest wire 280.9 um against 320.2 um with the step of 9aff282 (top
       review record). The late change's trial with repair limited to the
       links (6e30a97, on the earlier placed top with its tree, global-route
       parasitics): inputs met at 400 ps (+6.0 ps at SS), the moved outputs
       short by 74.1 ps at SS after resizing, so the finding stands for the
       outputs (late change record). Planned: the late change on a routed
       top, and top timing at SS with ``u_quad2``'s ``l2_`` pins held to
       0.65 ns.
   * - T4
     - ``noc_regs`` sits at the west end of the strip, at least 398 um from
       the ``cfg_`` pins of ``u_quad3``. At 0.95 ps/um the path into
       ``u_quad3`` needs 469 ps against its 400 ps budget (-69 ps) and the
       path out needs 379 ps against 355 ps (-24 ps). One netlist serves
       all four places, so its budget must hold at ``u_quad3``.
     - moderate
     - Holds, and worse than estimated. The placer put ``noc_regs``' ``cfg_``
       registers at x = 50 to 74 um, and in the placed top of the second tree
       the path from ``cfg_wdata[9]_reg`` to ``u_quad3`` runs 458 um and takes
       572 ps from the register's clock against the 400 ps budget (the review's
       -69 ps assumed 398 um at 0.95 ps/um). It passes only on the partition's
       113 ps of inside slack. ``noc_regs`` is now held to the strip under the
       middle channel by a placement region, about 215 um from the farthest
       ``cfg_`` pins (about 295 ps in against 400 ps, 205 ps back against 355
       ps). The ``cfg_`` pins stay as the partition's build has them, and a
       register access keeps its latency, so the interface and the bench do not
       change. The pipeline stage was not taken: about 300 flops and two more
       cycles for every access, for paths that the floorplan closes.
     - ``scripts/boundary_paths.tcl`` on the second tree's database with
       placement parasitics: 186, 389, 516 and 572 ps from the register's clock
       to the latest ``cfg_`` pin of ``u_quad0`` to ``u_quad3`` (top review
       record). Planned: top placement with the region, and timing at SS with
       the partitions held to their ``cfg_`` budgets, ``noc_regs`` to
       ``u_quad3/cfg_*`` and back.
   * - T5
     - The plan feeds the partition's analysis at the planned points while
       the stacks stand 1 um away (VDD below, VSS above), and that 1 um of
       M5 is left out at both levels: 0.668 mA x 3.9 ohm = 2.6 mV, 0.41%
       of 0.63 V. Two levels that each pass at their share can then reach
       3.41% against 3%. It also contradicts the fix recorded for S2.
     - moderate
     - Holds for VSS, though not as a series drop. A stack's current leaves it
       both ways along the strap, so feeding the points instead of the stacks
       shifts the pattern of drops rather than leaving 2.6 mV out, and what
       changes is where the rows fall against the reorder macros. The
       partition's sources now sit on the stacks in its sign-off configuration,
       so the M5 below each stack counts in the partition's share, which agrees
       with S2. Its own analysis then reads VDD 1.72% and VSS 2.04%, over the
       2.0% share: the VSS stacks at 91, 103 and 115 um sit high on the macro
       row. The top's points now stand 2 um lower (4 to 112 um every 12 um, and
       123 um), the strip's pairs with them, and the partition's sources sit on
       the new stacks. Each end of the macro row is then within 5.8 um of a
       stack of each net, and both nets read 1.74%. The strip's extra pair at
       2.96 um (T6) stays where it was.
     - ``flow/common/ir.tcl`` on the partition's global route of 7922ddc, one
       thread, with three source lists: at the points 1.83% and 1.83% (as
       recorded), at the stacks 1.72% and 2.04%, at stacks 2 um lower 1.74% and
       1.74% (top review record). At 375812d, ``make -o
       build/noc_quad/5_grt.odb THREADS=1 quad-ir`` on a copy of that global
       route with the new sources: VDD 1.74% and VSS 1.74%
       at the same register file; the top's floorplan of 9727efc lands 253
       stacks a net on each partition at those heights
       (``scripts/count_stacks.tcl``), and ``make grid-pairs`` lists 18 M8
       straps of each net inside the core, the lowest VDD strap at 1.16 to
       2.76 um (top closure record). Open: the sign-off command's own drop
       check of the partition.
   * - T6
     - The M8 pairs every 12 um continued down through the strip put one at
       y = 0.96 um, whose VDD strap (1 um below, 1.6 um wide) spans
       -0.84 to 0.76 um, partly outside the die. Stopping at 12.96 um
       leaves the ``hbm_`` registers along the south edge with no pair
       below 11.96 um.
     - minor
     - The strip's pairs stop at the point 12.96 um, the lowest on their
       pitch inside the core, and one more pair stands at 2.96 um (VDD
       strap 1.16 to 2.76 um) for the ``hbm_`` registers below (plan,
       Power grid). The grid script had already stopped at 12.96 um, so no
       strap left the die, but the rows below had no pair.
     - ``make grid-pairs`` on the floorplan of ef0c5ea: 18 VDD straps from
       1.16 to 2.76 um up to 210.852 to 212.452 um and 18 VSS straps, all
       inside the core (PASS; the floorplan of d4346d0 had 17 of each, the
       lowest at 11.16 um). ``make grid-pairs-faults`` rejects the pair at
       0.96 um. DRC of the top grid was not run.
   * - T7
     - Statements disagree between sections: an 80 um side-pin band against
       84 um; "four links, 864 flops" a channel against 1,292 flops in
       channel 1-2 and 650 in the others; a middle channel region of
       1,076 um2 that fits no stated extent; a worst link half of 255 um
       against legs of 267 and 403 um; a 12 ps alignment target against the
       14 ps recorded in P4; "five M6 tracks" in 2.16 um (33.75 tracks); and
       1.44% called over a 1.5% share.
     - minor
     - Fixed in the plan: the side pin band is 2 to 81 um (1,648 M4 tracks,
       39%); the channels hold 652, 1,292 and 652 flops; the middle channel's
       region is 1,146 um2 (6.9 um between the taps' halos, 165 um tall); the
       longest link leg is 267 um; the strip grows in steps of 2.16 um, eight
       rows or five steps of 0.432 um; a row of stacks closes 11 M6 tracks, and
       the line that gave five is gone. Two items do not hold in the current
       text: the plan's pin tolerance is 15 ps (12 ps is in the clock tree
       record, and P4's 14 ps is a measured figure), and 1.44% was called over
       the top's share of 1.0%, which the sentence now names.
     - The plan's text, which docutils reads without a warning.

The reviewers also recomputed, and found sound, the flit and bus widths, the
pin counts per edge, the macro organisation and capacity, the latencies of 7
and 11 cycles, the 21 scan chains, the partition area at 56%, the link
registers' share of a channel, the clock budget, the split of the IR-drop
limit, the absence of deadlock with reserved tags and landing slots, and the
late change's instance counts. The review of the revised top found sound
the outline's sums and its 0.432 um steps, the strip height of 66.96 um at
48% use of its free rows, the M6 count over the partitions (648 and 1,080
wires against 1,630 tracks), the north margin of 40.176 um and the east
margin at 57% use, the via stacks at 3.53 ohm and 2.35 mV, and the top's
cell count. It also listed what the plan leaves undecided: the clock that
the port budgets refer to, the split of skew between the levels, how the
landing macros are clocked, the order of the moved pins, the ``cfg_`` pin
positions, the bounds of the link register regions, the M9 straps and the
top's supply sources, and whether a 0.6 um M6 pad meets M6.W.3. The answers
to T1 to T4 settle five of them. The port budgets count from the mean
arrival of each level's flops, and each partition's pin puts its mean on
the mean of the top's registers on partition paths, around which the skew
is split. The moved pins run from port 8 in the south to port 11. The
``cfg_`` pins stay where the partition has them, and ``noc_regs`` moves to
the middle. Each link register region spans its channel between the taps'
halos, from the strip to the top of the north margin.
