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

![routed top: four partitions above the adapter strip](runs/kenyaite_noc_route.png)

The specification is in [doc/plan.rst](doc/plan.rst) (function, pipeline,
memories, clocks and resets, floorplans and the derivation of the main sizes) and
[doc/interface.rst](doc/interface.rst) (ports, link protocol, registers,
reset rules and the outcome wherever requests meet). What chip integration needs to place and connect the block, for the base and the late change, is in [doc/integration.rst](doc/integration.rst). The review of the plan
is in [doc/design_review.rst](doc/design_review.rst), and the runs that
decided something are in [runs/](runs/README.rst).

## Targets and measured results

Figures are at the slow corner with 5% OCV and 25 ps setup uncertainty.
Each names the run and the commit that gave it; the records in runs/ hold
the details. "Ahead of" a commit means the flow files of the working tree
just before that commit took them in.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Workload, uniform random 32-byte reads | >= 0.4 beats/port/cycle | 0.421 with the second credit register on the two wrapping links (review T1; 0.455 before, at 5120fd5); mutants 29 of 30 and 18 of 20, coverage 100% | `signoff run signoff/kenyaite_noc.toml --only lock,design,bench,coverage,mutants -j 2`, runs/top_review.rst, runs/function.rst | a53012f |
| Request latency without contention | <= 8 cycles | 7 | same run | 5120fd5 |
| Response latency without contention | <= 13 cycles | 11 | same run | 5120fd5 |
| Line and branch coverage, top | >= 90% | 100% and 100% (one unreachable branch excluded, with its reason) | same run | 5120fd5 |
| Mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 29 / 18 | same run | 5120fd5 |
| Requester credit obligation (review S3) and scan enable held in func | asserted in every run | bench assertions `requester_credit_while_waiting` and `func_mode` pass in the twelve runs; `make bench-faults` rejects 3 of 3 planted faults | same run; `make bench-faults` | 2458124 |
| Register access across a network reset (review S4) | no `reg_ack` in or just after the reset | `+test=reset_in_ack` failed with 11 errors on the earlier `noc_regs` (77f22d8) and passes after its fix | same run | 5120fd5 |
| CTRL write after a register-port reset | applied as written, and left at enable 0 when a network reset follows it | `reg_reset_ctrl` and `reg_release_late` fail on the RTL of 9fff503 (CTRL reads 0) and pass; `release_then_reset` passes, and fails with the owed notice cleared on `port_ready` instead; bench 16 of 16, coverage 100% (558 lines, 249 branches), mutants 28 of 30 / 17 of 20 | `signoff run signoff/kenyaite_noc.toml --only lock,design,bench,coverage,mutants -j 4`, runs/function.rst ('Register-port reset and the network-reset notice') | 0ae0eae |
| Line and branch coverage, partition | >= 90% | 100% and 100% | `signoff run signoff/noc_quad.toml --only lock,design,bench,coverage,mutants`, runs/function.rst | 5120fd5 |
| Mutants caught, partition | 26 of 30 / 14 of 20 | 28 / 19 | same run | 5120fd5 |
| Workload in the reference model, 3 entries | >= 0.4 | 0.438 | `model/noc_model.py --table` | f377277 |
| No control output unknown after reset (R6) | none | none in 2,558 clk and 211 reg_clk samples | `make four-state` | 76d7447 |
| Partition cells | about 30,000 | 36,751 placed, 42,077 with the clock tree, 42,642 routed (34,009 synthesised at FLIT_BUFFER_DEPTH 3, runs/sizing.rst) | `make build/noc_quad/4_cts.odb`, `make quad-final` | cf9e54c, 0f15114 |
| Partition placed slack | >= -42 ps | -4.0 ps (TNS -7.8 ps), 36,724 cells, in the rebuild with the new grid and cell padding (-3.8 ps at e84a060 before) | `make THREADS=8 build/noc_quad/3_place.odb`, runs/partition_closure.rst | b89171a |
| Partition utilisation | 56% (check range 54 to 60%) | 59.5% on the routed partition with its ECO stage (FLOORPLAN PASS, 40,198 cells, 23.0% SLVT) | `scripts/check_floorplan.tcl` on `build/noc_quad/6_final.odb`, runs/partition_closure.rst ('Rebuild for the repaired RTL, with on-grid stacks') | 44f4dad |
| SLVT share, partition | <= 28% of cells | 20.9% placed, 19.3% after global route and routed (42,634 cells) | same runs | cf9e54c, 0f15114 |
| Partition global route | no overflow | 0 gcells over capacity; the stage's reading setup +0.02 ps, hold -16.0 ps (both corners loaded), with the stacks drawn with -ongrid {M3 M4}; the flow's own drop 1.74% / 1.78% (VDD / VSS) | `make THREADS=8 ROUTE_THREADS=12 build/noc_quad/6_final.gds`, `make THREADS=3 quad-ir`, same record | 51ed7a5 |
| Partition detailed route | no violation | 1 violation left after 57 passes (an M4 short of `l2_req_flit[181]` into a register file's obstruction), 468,392 um of wire, no antenna violation, 2 h 52 min at twelve threads, 20.0 GB at peak; the ECO route lays that net again and clears it, but ends with one short of the same kind (`net686`, same macro edge); open (the route of 7e7b6d7 on the old grid was clean after 49 passes) | `make THREADS=8 ROUTE_THREADS=12 build/noc_quad/6_final.gds`, same record | 51ed7a5, 44f4dad |
| Partition timing after routing, flow's repair and ECO | no negative slack | repair after routing: 86 threshold-voltage swaps, every wire kept; ECO stage: 184 delay cells for hold, 209 endpoints near hold without setup room for one; final stage setup -28.6 ps, hold -19.7 ps (both corners loaded); open | same run | 44f4dad |
| Partition sign-off, setup and hold | no negative slack | setup -27.1 ps (267 endpoints, `peer2_rsp_out_credit` into `u_rsp1` output registers, func, SS); hold -18.3 ps at SS (9), -15.9 ps at TT (15) and -17.0 ps at FF (81, `l2_req_flit[14]` into an ingress register without setup room for a delay cell); func and shift alike; open | `signoff run signoff/noc_quad.toml -j 6 --record`, same record | 44f4dad |
| Partition sign-off, slew | within the library limit | 29 pins over 0.32 ns at SS (worst 0.367 ns), 17 at TT, 24 at FF; open | same run | 44f4dad |
| Partition sign-off, LVS and routing | no short or open | LVS PASS; routing FAIL on one M4 short of `net686` into the obstruction of `g_port[2].u_rob/u_ram_lo` (LVS takes the register file as its LEF pins and does not see it); open | same run | 44f4dad |
| Top cells (own logic) | about 63,000 estimated (corrected from 19,000, doc/plan.rst, Top cell count), 126,000 allowed | 62,736 synthesised (buffers and ties aside), 78,457 placed; size PASS | `signoff run signoff/kenyaite_noc.toml --only lock,size` at fc313a2, `make THREADS=6 build/kenyaite_noc/3_place.odb` | 76d7447, 915268a |
| Top placed slack | >= -42 ps | -14.2 ps (TNS -14.2 ps, one endpoint) with the routed partition's views | same run, runs/placement.rst | 915268a |
| Top placed slack, revised outline | >= -42 ps | -22.3 ps on 74,253 cells with the placed partition's views carrying the routed partition's insertion; FLOORPLAN PASS with clock_pin measured from the middle of the row of partitions (-0.49 um; it failed at 5.46 um from the die centre at d4346d0) | `make THREADS=4 QUAD_VIEWS=place build/kenyaite_noc/3_place.odb`, `make check-floorplan-top`, runs/top_closure.rst | ef0c5ea |
| SLVT share, top | <= 28% of cells | 12.7% placed, 11.2% routed (97,061 cells; FLOORPLAN PASS on the routed top, utilisation 74.9%) | same run; `scripts/check_floorplan.tcl` on `build/kenyaite_noc/6_final.odb` | 915268a, 7d2a34e |
| Top trial global route | no overflow | 1,216 gcells over capacity at a flat 0.25 adjustment (719 horizontal over the partitions) | same run | adddedf |
| Top clock tree | insertion <= 595 ps, skew <= 100 ps | top flops' mean arrival 829.6 ps (700 to 1,050 ps at 3ab7220), partition pins 549.0 to 568.0 ps; setup -162.1 ps, hold -217.2 ps after repair, open | `make build/kenyaite_noc/4_cts.odb`, runs/clock_tree.rst | 915268a |
| Top clock tree, own trunk (revised outline) | insertion <= 595 ps, skew <= 100 ps | top flops 480.6 to 567.5 ps at SS and 315.4 to 376.9 ps at FF; partition pins 182.9 to 197.4 ps at SS, so up to 595.9 ps with the partition's latest flop of 0f15114 (0.9 ps over); gate outputs within 53.8 ps of slew; 5,691 hold buffers, setup -95.5 ps, hold -4.0 ps after repair (1ea9489); on the floorplan of ef0c5ea with global-route parasitics the top flops come at 478.0 to 600.6 ps (spread 122.6 ps, over both limits, tree not rebalanced) and the partition pins at 192.4 to 201.5 ps; aligned on T (the mean of the flops behind the partitions' `ch_` and `peer` pins) at 9a00a24 the top flops come at 462.9 to 517.1 ps with global-route parasitics, T at 489.7 ps, partition means within -14.8 to +5.0 ps of T and every clk sink within 455.7 to 528.5 ps (skew 72.8 ps, the partitions' flops from the placed view's scripted tree); not yet measured routed or flat, open | clock tree stage with placement parasitics, `make clock-report`, runs/top_closure.rst | 1ea9489; ef0c5ea; 9a00a24 |
| Top global route | no overflow | 402 gcells over capacity (514 in all, 313 on M6) | `make build/kenyaite_noc/5_grt.odb`, runs/routing.rst | 0a6ce04 |
| Top global route, revised outline | no overflow | 0 gcells over capacity once the global router sees M6 over the partitions at its real track count (it kept 3 of 9 tracks a gcell there, since the partitions block M1 to M5; 192 gcells at ee20d27 before); after repair setup -101.2 ps on one endpoint (the wrapping credit of `u_link_3_1`, before its second register), hold +5.2 ps at SS and +5.0 ps at FF, 202 slew misses at SS and none on capacitance, 87,333 cells at 66.0%; placed partition views, open until routed | `make THREADS=4 QUAD_VIEWS=place build/kenyaite_noc/5_grt.odb`, runs/top_closure.rst | ef0c5ea |
| Top global route, merged design | no overflow, no negative slack | 0 gcells over capacity with the second credit register on the wrapping links, the `noc_regs` region, stacks 2 um lower and the trunk aligned on T; after repair setup +1.5 ps and hold +17.3 ps at SS, hold -10.2 ps at FF alone (352 endpoints, 345 of them `hbm_rsp_flit` into the landing registers), 78 slew misses at SS and 7 at FF, none on capacitance; wrapping credit legs into their first register 51 to 107 ps of 255 ps, `cfg_` to `u_quad3` 409.7 ps of 400 ps; placed partition views, open until routed | `make THREADS=4 QUAD_VIEWS=place build/kenyaite_noc/5_grt.odb`, `scripts/boundary_paths.tcl`, runs/top_closure.rst | 9a00a24 |
| Top global route on the routed partition's views | no overflow, no negative slack | 0 gcells over capacity on the views of the clean partition route, 66.0% after the tree, hold at FF alone repaired from -17.8 to +6.0 ps after the tree; the stage's reading setup +25.7 ps and hold +5.0 ps (each corner alone: SS +25.7 / +18.0 ps, FF +244.8 / +5.0 ps), but a session that routes again reads setup -21.8 ps at SS and hold -0.06 ps at FF on 1 endpoint; 182 slew misses at SS; not routed, open | `make THREADS=6 ROUTE_THREADS=10 build/kenyaite_noc/5_grt.odb`, `make stage-corners`, runs/top_closure.rst | daee59f |
| Top detailed route | no violation | 0 violations after 7 passes on the global route of the partition's final views (33,912 after the first), no antenna violation, 1,475,023 um of wire, 66.6 min at ten threads, 29.3 GB at peak (41,661 after one pass on the first floorplan at 7d2a34e) | `make THREADS=6 ROUTE_THREADS=10 build/kenyaite_noc/5_route.odb`, runs/top_closure.rst ('Detailed route on the routed partition's final views') | 2c2ec20 |
| Top rebuilt on the partition's ECO views | no overflow, no violation | held `test_mode` buffered in a chain and repair at global route with 30% margins: 0 gcells over capacity, 2 slew pins after the stage (175 at 2c2ec20), setup +6.1 ps, hold +4.7 ps; detailed route clean after 6 passes (62.8 min, 29.7 GB, 1,482,828 um, no antenna violation); the ECO stage (32 clock and 67 slew drivers upsized, 20 hold cells) rerouted 222 nets clean in 37 min | `make -o build/noc_quad/5_eco_edit.key THREADS=8 ROUTE_THREADS=10 build/kenyaite_noc/6_final.gds`, runs/top_closure.rst ('The top on the partition's ECO views, with slew repaired at its cause') | 3669b40, 11fec19 |
| Top timing after routing | no negative slack | top rebuilt on the partition's ECO views with its own ECO stage: sign-off slack PASS, setup +5.6 ps (func, SS, `u_quad1/peer2_req_in_credit` into `u_link_3_2/req_credit_out_reg`), hold +1.9 ps at FF, func and shift; 15 pins over the 0.32 ns slew limit at SS (worst 0.558 ns), 7 at TT, 4 at FF, none over capacitance; open on slew (at 2c2ec20: setup -13.6 ps, hold -8.4 ps, 404 slew pins) | `signoff run signoff/kenyaite_noc.toml --only` with group 1 of `make signoff-top-groups`, `-j 4 --record`, runs/top_closure.rst ('Sign-off and own checks on the rebuilt top') | 11fec19 |
| Top on the rebuilt partition's final views (repaired RTL) | no overflow, no violation, no negative slack | 0 gcells over capacity, setup +17.0 ps and hold +0.7 ps at global route; detailed route clean after 9 passes (6,983 s at ten threads, 29.8 GB, 1,484,809 um, no antenna violation); ECO stage route clean after 4 passes; final stage setup -129.1 ps on 34 endpoints (the ECO's hold cells for partition inputs legalised 100 to 253 um from their pins; the flow fixed at 303d35a, whose ECO stage rerun did not finish), hold +2.4 ps; wrapping credit into `u_link_2_2` -18.0 ps at SS alone; not signed off, open | `make -o build/noc_quad/5_eco.odb THREADS=8 ROUTE_THREADS=10 top-final`, runs/top_closure.rst ('Route and ECO stage on the rebuilt partition's final views') | 44f4dad, 0125e59 |
| Top from synthesis with the register-port fix, both levels rebuilt on a new machine | no overflow, no violation, no negative slack | 0 gcells over capacity, setup +8.61 ps and hold +4.70 ps at global route; detailed route clean after 6 passes (3,474 s at ten threads, 29.3 GB, 1,483,700 um); after repair setup -2.5 ps, hold -8.4 ps; ECO stage without its setup step (whose upsizes had rerouted a link credit to -80.5 ps) routed clean after 4 passes; final stage setup -2.4 ps on 1 endpoint (`u_quad1/peer2_req_in_credit` into `u_link_3_2/req_credit_out_reg`), hold +3.1 ps; open | `make -o build/noc_quad/5_eco.odb THREADS=8 ROUTE_THREADS=10 top-final`, runs/top_closure.rst ('Both levels rebuilt on a new machine') | d508c1f, aa4a771 |
| Scan chains shift a flush and a random stream | every chain | 4 of 4 in the partition (with its ECO stage, 23abad2) and 21 of 21 at the top (rebuilt top of 11fec19, 58,482 flops) | `scripts/scan_shift.sh` (the `make scan-final` commands), runs/scan.rst, runs/partition_closure.rst, runs/top_closure.rst | 23abad2, 11fec19 |
| Flop arrival spread in the partition tree | within the 100 ps skew limit | every clk sink, register files' write clocks included: 180.4 to 351.8 ps at SS (skew 171.4 ps) and 125.9 to 233.8 ps at FF (107.9 ps), CLOCK FAIL, from a register file's early write clock to the latest leaf in `u_req2` (SS) or `u_rsp2` (FF); open | `scripts/clock_insertion.tcl` (the `make flat-quad` command, by hand), same record | 44f4dad |
| Partition clock tree, scripted (P3) | every sink within about 300 ps, spread within about 60 ps | flops 280.4 to 333.4 ps at SS (53 ps spread, mean 299.6 ps) and flop clock slew 47.7 ps at TT, with placement parasitics; 2,769 hold cells (2,814 before), 1,653 of them ahead of input ports; not yet measured routed and extracted, open | `make THREADS=8 build/noc_quad/4_cts.odb`, runs/partition_closure.rst | 75c7166 |
| Late change, north margin (R4) | no overflow | 139 gcells over capacity in the north margin and 96 in the east end margin (1,154 in all, base 402), open: the margins must widen | `make late-pins` on the routed top, runs/congestion.rst | ae3da4c on 7d2a34e |
| Late change margins on the revised outline (R4) | no overflow | 0 gcells over capacity in the north and east end margins (196 in all, at the middle channel's edges) | `make late-pins` commands on the first tree's database, runs/top_closure.rst | 2b13401 |
| Late change, own checks | changed instances <= 4% (partition) and <= 15% (top); clock arrival at every sink within 5 ps of the base at SS and FF | on the routed change of the rebuilt top: ECO PASS, 3.91% of the top's 88,038 logic cells (2,872 added, 460 resized, 108 moved), 0% of the partition; INSERTION PASS, 19,118 sinks, largest change 0.01 ps at SS and FF; the checks reject 9 of 9 planted bad inputs | `make eco-checks`, `make eco-faults`, runs/late_change.rst ('On the rebuilt top') | a731956 on 11fec19 |
| Late change trial on the placed top with its tree | l2_ at 400 ps, met | 864 pins moved (432 on M4, 432 on M6), 2,872 repeaters; before repair at SS setup -106.6 ps, hold -43.4 ps; repair did not converge and was stopped (dd5ac2b); with repair limited to the links (6e30a97) the inputs meet 400 ps at SS and FF (setup +6.0 ps, hold +6.9 ps) and the moved outputs miss by 74.1 ps at SS (review T3), 3.82% of the top's logic cells changed, clock arrivals unchanged with placement estimates; open until a routed base exists | `eco/kenyaite_noc.tcl` on a copy of the trial's clock tree database, runs/late_change.rst | dd5ac2b; 6e30a97 |
| Late change on the routed base | l2_ at 400 ps at SS and FF, both modes | routed clean after 4 passes (37.6 min), final and GDS by make; func at SS: moved inputs -85.6 ps, moved outputs -40.2 ps, kept inputs +30.1 ps, kept outputs +121.8 ps; FF setup and hold met, shift met; open (moved outputs: the partition's `l2_rsp` pins switch too late for the top's 155 ps, review T3; moved inputs: the base's hold cells at `u_quad2` stay in the chain); its own sign-off configuration has not run | `make -o ... eco`, `make eco-timing`, runs/late_change.rst ('On the rebuilt top') | a731956 on 11fec19 |
| Late change on the base of aa4a771 | l2_ at 400 ps at SS and FF, both modes; changed instances <= 4% / 15%; every sink within 5 ps | routed clean after 5 passes; func at SS: moved inputs -122.5 ps, moved outputs -68.2 ps, kept inputs -4.7 ps, kept outputs +145.6 ps; FF and shift met; ECO PASS (3.91% of the top's logic cells, 0% of the partition's), INSERTION PASS (19,131 sinks, 0.01 ps); open; its own sign-off configuration has not run | `make -o build/noc_quad/5_eco.odb THREADS=8 ROUTE_THREADS=10 eco`, `make eco-timing`, `make eco-checks`, runs/late_change.rst ('On the top rebuilt on a new machine') | aa4a771 |
| RTL freeze | declared | frozen at 76d7447 with the top's size open (runs/freeze.rst) | | 76d7447 |
| Reorder pair channels (R8) | no overflow | 78 to 87% mean use, 0 gcells over capacity | `make maps` on the placed partition, runs/congestion.rst | 2634b94 |
| Insertion delay and skew through the hierarchy | <= 595 ps, <= 100 ps | rebuilt top on the partition of 23abad2: clk sinks 371.5 to 563.1 ps at SS (every one within 595 ps) and 237.4 to 391.6 ps at FF; skew 191.6 / 154.2 ps, from a register file's early write clock to the partition's latest leaf; reg_clk 277.1 to 320.3 ps (43.2 ps); skew open (2c2ec20: 370.4 to 558.0 ps, skew 187.6 ps) | `scripts/clock_insertion.tcl` (the `make flat-top` command), runs/top_closure.rst ('Sign-off and own checks on the rebuilt top') | 11fec19 |
| Flat timing, partition | no negative slack | func: setup -26.1 ps (SS, 247 endpoints), hold -17.6 ps (SS, 8) and -16.8 ps (FF, 85); shift: setup met, hold -24.8 ps (SS, 33) and -22.3 ps (FF, 193); open | `make flat-quad`'s commands, the last two by hand, runs/partition_closure.rst ('Rebuild for the repaired RTL, with on-grid stacks') | 44f4dad |
| Flat timing across the hierarchy | no negative slack | rebuilt top: func setup -225.6 ps (SS, 162 endpoints: the wrapping link `place18647` into `u_quad3`, 918.7 ps of slew at the partition's first hold cell), hold -9.5 ps at FF (284); open (2c2ec20: -392.2 ps, 347 endpoints) | `scripts/flat_timing.tcl` (`make flat-top`), runs/top_closure.rst ('Sign-off and own checks on the rebuilt top') | 11fec19 |
| Static IR drop, partition | <= 2.0% (from the top's via stacks down) | 1.98% in sign-off, passes (2.042% on VSS on the old grid at 23abad2) | `signoff run signoff/noc_quad.toml -j 6 --record`, same record | 44f4dad |
| Static IR drop, top | <= 1.0% (M9 pins to the via stacks) | 28.2% on VDD and 26.8% on VSS as the sign-off command reads it, its solver joining each partition's supply pin at the middle of each M5 strap (a row with reason 'tool:' in signoff/pending); own estimate (`make top-ir`, standing in): 1.44% / 1.42% at the via stacks over the partitions and 11.19% / 10.67% at the landing macros, open | `signoff run signoff/kenyaite_noc.toml`; `make top-ir`, runs/top_ir.rst | 7d2a34e; 39a329a on 7d2a34e |
| DRC, partition | no class beyond a stock block's | PASS on 36 of 169 windows (14,497 markers in 10 rules that stock blocks break too, not judged), signoff 1.6d, on the stream with the level's own via names | `signoff run signoff/noc_quad.toml -j 6 --record`, runs/top_closure.rst ('Generated via names in the stream') | d508c1f layout, bd3d030 stream |
| DRC and LVS, top | clean | top rebuilt at 790f1c7 on the partition built again this way and streamed with each level's own via names: LVS PASS 7 of 7 (the short at (2.580, 116.610) um is gone); DRC FAIL on M4.W.3 alone, 480 markers on 274 of 1,368 windows, no M4.S.1 or M4.AUX.3: every marker is an edge of the partition's 120 x 96 nm grid-via pad on a register file's M4 supply bar, which the top's check does not draw for the register files inside the partition ('tool:' row `kenyaite_noc:drc`); `make macro-pads` stands in: 1,056 of 1,056 such pads lie inside a supply bar of their net. On the top of aa4a771 the stream drew the partition's pad of `VIA45_1_2_58_58` at each of the top's rail stacks (M4.W.3, M4.S.1, M4.AUX.3 and the LVS short) | `signoff run signoff/kenyaite_noc.toml --only drc -j 8` and `--only lvs -j 2`, `make macro-pads`, runs/top_closure.rst ('Generated via names in the stream') | 790f1c7 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN (signoff 1.6d), on the partition built again from synthesis with equal figures and streamed with its own via names: 24 checks passed (LVS, DRC, IR, equivalence, bench, coverage, mutants, gatesim among them); open: routing (one short), slack, clocks (clock slew 93.4 ps at TT on 36 pins, port register skew 45.5 ps at SS), electrical (29 slew pins at SS) | `signoff run signoff/noc_quad.toml -j 6 --record`, runs/partition_closure.rst ('Rebuild on a new machine'), runs/top_closure.rst ('Generated via names in the stream') | 44f4dad, d508c1f; bd3d030 stream |
| Top sign-off | SIGNOFF PASS | top of aa4a771, run in groups: slack FAIL (setup -2.4 ps at SS on the one credit endpoint, hold +3.1 ps), LVS FAIL (one short at the west edge) and DRC FAIL on three M4 rules, both from the stream's merged via cell, fixed in the stream at bd3d030; on the top rebuilt at 790f1c7 LVS passes and DRC fails M4.W.3 alone at the partition's register-file pads (open, 'tool:' row; no other group run there), clocks FAIL (port register skew 57.6 ps at SS on 72 `hbm_` registers), electrical open (7 slew pins at SS), ir open ('tool:' row, tried again: 7.98% / 9.04%); placement (taps), crossings (13 of 13), sdc, constrained, exceptions, routing, equivalence, bench, coverage, mutants, gatesim and 13 more pass | `signoff run --only` groups, runs/top_closure.rst ('Both levels rebuilt on a new machine', 'Generated via names in the stream') | aa4a771; 790f1c7 |

## Status

Nothing is signed off, and this is not a release. Each known miss of a
sign-off check stands in [signoff/pending](signoff/pending) with its figure
and cause.

Closed: the specification and review table, the protocol models and the
reference model, the full RTL of both levels, the self-checking bench
(twelve runs, with the requester credit obligation and scan enable asserted
in every func run) with its coverage and mutation scores, the four-state
reset simulation, the scan shift simulation of every chain at both levels,
constraints of both levels in both modes, and both levels placed within
the -42 ps placed-slack goal. The RTL is frozen at 76d7447
(runs/freeze.rst). Two changes followed, each with a review finding as its
reason: `noc_regs` at 5120fd5 (case S4) and the second credit register on
the wrapping links at a53012f (finding T1). Equivalence (the sign-off
command's equiv and rtl checks) passes on both levels' final netlists
after them (runs/partition_closure.rst, runs/top_closure.rst). The first full pass took both levels to a routed database
and GDS with the sign-off command run on each (runs/signoff.rst).

RTL changes after the top's layout below: the register port (`noc_regs`)
was repaired at 9fff503 (each access is done once, a CTRL write raised
before a network reset of any length leaves enable at 0, and the network
reset reaches `reg_clk` only through synchronisers), and the flit buffer
depth became a build setting of both levels at 221a83c. The partition's
netlist at depth 3 is unchanged, and the top's changes are in `noc_regs`
alone. The function checks of both levels, the four-state simulation and
the own checks above pass on them (runs/function.rst, 'Register port
across a network reset, and the flit buffer depth'). At 0ae0eae the port
stopped counting its own reset as a network reset, which had left the
first CTRL write after every register-port reset at enable 0; the `clk`
side now follows the `reg_rst_n` pin through a synchroniser
(runs/function.rst, 'Register-port reset and the network-reset notice').
The top's changes are again in `noc_regs` alone.

The partition is laid out again (runs/partition_closure.rst, 'Rebuild for
the repaired RTL, with on-grid stacks'): from synthesis, with
the stacks drawn with `-ongrid {M3 M4}` (51ed7a5), where the old grid's
route had spent twenty passes on markers beside the pads (in this route
markers stood at the same pads until after pass 36, and were gone by pass
44), and
an ECO route that lays again the nets named by the full route's markers
(44f4dad). The route gave up after 57 passes with one short into a
register file's obstruction; the ECO route cleared it and ended with one
of the same kind on another net at the same macro edge, so sign-off FAILS
on routing (a pending row now). Its other figures: setup -27.1 ps at SS,
hold -18.3 / -15.9 / -17.0 ps at SS / TT / FF on `l2_req` ingress
registers without setup room for a delay cell, 29 slew pins at SS, clock
slew 93.4 ps at TT, port register skew 45.5 ps; IR drop (1.98%), LVS, DRC
and 20 more checks pass. The old grid's partition, under the top below,
left setup -28.6 ps and hold -9.1 ps at FF, and IR 2.042% on VSS.

The top is laid out again on the rebuilt partition's final views
(runs/top_closure.rst, 'On the rebuilt partition's final views' and 'Route
and ECO stage on the rebuilt partition's final views'). At global route it
had no overflow and the stage read setup +17.0 ps and hold +0.7 ps; the
detailed route was clean after nine passes (6,983 s), and the ECO stage's
route after four. Its final stage read setup -129.1 ps, because the ECO
stage had started 97 delay cells for partition inputs at the partition's
origin and the legaliser left them 100 to 253 um from their pins. From
303d35a such a cell starts at its pin. The top's ECO stage was started
again on that fix, and was stopped in its route when the register-port
fix of 0ae0eae changed the top's RTL, so that the top is laid out once
with both. That layout ran from synthesis at 0ae0eae and did not reach its
final stage before its build folder was lost with a change of machine.
Both levels were then built again from synthesis at d508c1f: the
partition repeated 44f4dad exactly, and the top routed clean after six
passes. Its ECO stage's setup step upsized the two buffers of a link
credit and the reroute took that path from -2.5 ps to -80.5 ps, so the
step was taken out of the top's ECO settings (aa4a771); the stage run
again left setup -2.4 ps on that one endpoint and hold +3.1 ps. Its
sign-off groups and own checks are in the table (runs/top_closure.rst,
'Both levels rebuilt on a new machine'). Its LVS short and the DRC
markers on three M4 rules came from the stream, which merged a via cell of
the partition's GDS into the top's vias of the same name; the stream now
gives each level's generated vias the level's name (runs/top_closure.rst,
'Generated via names in the stream'). The top rebuilt with that fix at
790f1c7 passes LVS, and its DRC finds 480 M4.W.3 markers and none of the
other two rules: the edges of the partition's grid-via pads on its register
files' supply bars, which the top's check does not draw (a 'tool:' row;
`make macro-pads` stands in). Its final stage reads setup -5.1 ps on the
same credit endpoint and hold +2.6 ps; its other sign-off groups have not
run. On the earlier top a credit
(`u_quad0/peer2_req_in_credit` into `u_link_2_2`) missed setup by 18.0 ps
at SS alone; on this one sign-off finds a single setup miss, the credit
into `u_link_3_2` above. Top figures in the table and below that name no later commit are of the
top of 11fec19, with the RTL of 24c6e30 and the old grid's partition. The ECO scripts that the
new layouts use are the flow's own ECO stage (`flow/common/route_eco.tcl`,
`flow/common/eco_route.tcl`) and the late change (`eco/`); no earlier ECO
or metal change was applied outside the flow's stages, so none is
retired.

The top, rebuilt at 3669b40 and 11fec19 on the partition's views from its
ECO stage, with the held `test_mode` input buffered and repair at global
route run with 30% margins, routed clean in 62.8 minutes and went through
its own ECO stage (runs/top_closure.rst). Its sign-off groups pass slack
(setup +5.6 ps, hold +1.9 ps), clocks, sdc, constrained, exceptions, LVS,
routing, equivalence, the bench and 14 other checks; 15 slew pins at SS,
17 cells without a tap and IR (the 'tool:' row) stay open. Flat timing still misses setup by 225.6 ps
on the wrapping links, whose slew inside the partition the partition's view
hides.

The late change ran again on the top of aa4a771: routed clean, ECO and
INSERTION PASS, but at SS the moved inputs miss by 122.5 ps, the moved
outputs by 68.2 ps and the kept inputs by 4.7 ps (runs/late_change.rst,
'On the top rebuilt on a new machine'); its own sign-off configuration
has not run. On the top of 11fec19 it had routed clean, 3.91% of the top's
logic cells changed, none of the partition's, every clock sink within
0.01 ps of the base, but the moved ports miss the 400 ps budgets at SS
(inputs -85.6 ps, outputs -40.2 ps), so it is delivered open
(runs/late_change.rst). `make handoff` built every view of both revisions
and both levels.

Open: the partition's router short at a register file's edge (both of
this rebuild's shorts lie at the one pin edge with an M5 strap pair
0.16 um outside it, runs/partition_closure.rst, 'The short's geometry'),
its setup, its `l2_req` hold, clock slew and port register skew and slew
pins; the top's 2.4 ps setup miss on one link credit, its port register
skew (57.6 ps), its slew pins, its DRC at the partition's register-file
pads ('tool:' row), its floorplan check, flat timing, clock report and own IR
estimate, which have not run on the top of aa4a771; the late change's
budgets and its own sign-off configuration, which has not run; and the
release run (`make signoff` from a clean checkout). On the machine of
the d508c1f rebuild the partition took about 1 h 50 min from synthesis to
its views (its route 68 min) and the top about 2 h 30 min to its first
final stage; on the machine of the last partition build its detailed
route took 8,763 s and its ECO route 2,188 s.

### Where the sign-off command cannot serve the top

Two of the command's checks give no usable verdict on the top, and they
stand in signoff/pending with reasons that start with 'tool:'. Its IR
check joins each partition's supply pin to one node at the partition's
middle, so a partition's current runs along its own straps, and `make
top-ir` stands in with each partition's current drawn at its via stacks.
Its DRC takes the top's own register files as their LEF pins but not the
register files inside the partition's GDS, so the partition's grid-via
pads on their M4 supply bars stand alone and break M4.W.3 (480 markers on
the top of 790f1c7), where the partition's own DRC, which draws the bars,
finds none; `make macro-pads` stands in: every such pad lies inside a
supply bar of its net (1,056 of 1,056), and `make macro-pads-faults` (in
`make ci`) sees it fail on a pad off its bar, a pad on the other net's bar
and a layout with no pad.
Its routing and LVS checks, killed out of memory on the first floorplan's
route, both pass on the clean route of the revised top (about 5 GB for
LVS), and their 'tool:' rows are removed (runs/top_closure.rst).

Two more items are covered by the project's own scripts, since the command
leaves them out. Its crossings check does not judge reset-domain
crossings, and it passed the top's netlist of 24c6e30, where the
asynchronous assertion of the network reset reached `reg_ack` and the
`reg_rdata` load with no synchroniser, even with the reset entry narrowed to
the reset synchroniser's flops. `make reset-crossing` stands in for that
case. Its mutation run reads the design without the defines of an extra
bench, so the bench at the other flit buffer depths runs from `make
bench-depths` instead (runs/function.rst, 'Register port across a network
reset, and the flit buffer depth').

## Tools

Required on the machine: the project's sign-off command `signoff`, OpenROAD
and OpenSTA, Yosys with `read_slang`, Verilator, KLayout with its Python
module (`$PYTHON_EXE`), GNU make and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs `rumur`
(Debian package) and a C compiler, the four-state simulation Icarus Verilog,
and `make maps` `xvfb-run` (Debian package xvfb).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation
checks on both levels, the bench with three planted faults that its
assertions must reject (`make bench-faults`), the bench at flit buffer
depths 2 and 4 (`make bench-depths`), the four-state reset simulation with its planted
fault, the check that the network reset reaches no register as data except a
synchroniser's first stage, on the top's synthesised netlist and on a planted
netlist (`make reset-crossing`), the stream's check that no GDS it reads holds a cell named as one of the level's own generated vias, against a planted clash and a DEF without vias (`make gds-vias-faults`), the check that every supply via pad over a register file lies inside the register file's supply bar of its net, against a pad off its bar, a pad on the other net's bar and a layout with no pad (`make macro-pads-faults`), takes the partition through synthesis, floorplan and placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), holds the placed partition to its
floorplan and scan targets, shows that this check rejects four broken inputs
from tests/cases/, and runs `signoff run --early` on the placed partition and
on the top's synthesised netlist.

Other targets, outside CI: `make quad` and `make top` (placed databases and
pictures; `QUAD_VIEWS=place` gives the top the placed partition's views for
trials), `make quad-final` and `make top-final` (clock tree, routing, final
database and GDS; the detailed router runs on `ROUTE_THREADS`, 12, and the
other stages on `THREADS`, 8), `make handoff` (for the base and the late change: GDS, LEF, Liberty for each corner,
netlist, SPEF and SDC of each level), `make -k signoff` (every level to GDS,
the sign-off command on each, and the project's own checks on the final
databases), `make signoff-top-groups` (the sign-off command on the top in
six groups of checks, each in its own folder: whole runs on the top were
killed out of memory at 35 to 40 GB on a 47 GB machine, runs/signoff.rst),
`make late-pins` (the late change's trial route on the routed top, R4), `make eco` (the late change on the routed base top: ports 8 to 11 on the east edge, `l2_` budgets at 400 ps, written under build/kenyaite_noc/eco without touching the base), `make eco-checks` and `make eco-faults` (the late change's instance counts and clock arrivals against the base, and their planted bad inputs), `make signoff-eco` (the late change's own sign-off configuration), `make clock-report` (the top's clock arrivals at each corner), `make macro-pads` (the partition's supply via pads over its register files, inside their supply bars), `make flat-quad`, `make flat-top` and `make flat-faults`
(flat timing and clock insertion in sta), `make scan-shift`, `make
scan-shift-top` and their `-faults` targets, `make maps` (congestion maps, which need `xvfb-run`), and `make
model` (protocol models and the reference model, about seven minutes).
Stages rerun when the content of their inputs changes, and write their
results under build/, which should be a link to a folder outside the
checkout.
