# duchesne-jd

duchesne-jd is the iterative multi-user joint detector of a TD-SCDMA
base-station baseband chip. It detects QPSK users at spreading factors 4, 8
and 16 from eight antennas, exchanges LLRs with the turbo decoder between
iterations, and is sized for 36 carrier-sectors at three iterations. Four
detector lanes (`jd_lane`, each with a chip engine, a branch-metric unit, a
16-state radix-4 add-compare-select array, a soft-output traceback and a
mapper) sit under a top (`jd_top`) that holds the eight residual SRAMs, the
stream interfaces and the scheduler. The target is ASAP7 at 900 MHz at the
SS corner, with 24 SRAMs in all.

![Routed top with its four lanes, run r31 (SIGNOFF OPEN on slew)](runs/pictures/jd_top_routed_r31.png)

![Routed lane, base revision of run r29 (signed off)](runs/pictures/jd_lane_routed_r29.png)

![Routed lane, ECO revision of run r30 (signed off)](runs/pictures/jd_lane_eco_routed_r30.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
coverage are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off** as a whole. The lane's base revision and
its ECO revision are signed off; the top is not. The RTL, the reference
model, both testbenches, the constraints of both revisions, an own flow from
synthesis through clock tree, repair on global-route parasitics, routing, a
repair on the routed and extracted database and fill to GDS, the ECO script
that makes the ECO revision from each routed base revision, and the
project's own checks are in place.

Run r31 laid the top out again from its floorplan on the lane of r29, with
the signature input's capture registers half way along the middle channel
and the tree stage aiming their clock gate's branch 100 ps early (commit
2c5f672; at sign-off they arrive 5.1 ps ahead of the mean of the core_clk registers). The detailed route ended
clean after 52 rounds, and the routed repair met setup by sizing. Its whole
run reads SIGNOFF OPEN, not signed off: 28 checks pass, setup +12.1 ps
and hold +5.1 ps among them, and five loads stay over the 120 ps slew limit (listed in
`signoff/pending`). Those loads end repair wires of nets that cross a lane
between two channels: global route gives no net an M7 guide over a lane and
sends them round it. The layout's own checks fail the lane boundary pairs
(108.0 ps against 20 ps), the SRAM clock lead and flat-timing hold (-4.5 ps
at FF across the lane boundary). The top's ECO revision is not built. Commit
0486884, after the run, gives such nets a repeater beside the lane in the
last hold stage; it has not been run through its route. Details
are in [runs/r31](runs/r31_signature_skew_top_route.rst), open items in
`signoff/pending`.

The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)). Figures from runs with 2, 3, 4, 5, 6, 7, 8, 10 or 12 threads
repeat exactly only at that thread count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placement at SS, ideal clocks | 900 MHz, WNS >= 0 | lane +6.8 ps; top -6.3 ps on the spread placement (+32.1 ps on the packed one of r08) | r06, r13 |
| Core clock at SS, lane | 900 MHz, WNS >= 0 | base revision, sign-off: +1.7 ps (passes); -10.7 ps on global-route parasitics, +1.6 ps extracted after routing | r29 |
| Hold, lane | >= 0 | base revision, sign-off: +5.1 ps at FF (passes at every corner); -20.3 ps extracted after routing, before the routed repair's 72 cells and the last hold stage's 10 | r29 |
| Top clock tree | balanced to the routed lanes, boundary pairs within 20 ps | boundary pairs 108.0 ps (SS) and 69.4 ps (FF) apart (fails, own check), worst at u_chip_slice.in_ready and u_lane0/res_ready; core_clk registers 188.0 to 637.3 ps at SS | own check r31 |
| Hold buffers | under 10% of cell area | lane 4.2% (3,572 cells, r29), top 7.5% (5,348 cells, r31), both pass | own check r29, r31 |
| SRAM clock pins | 15 to 45 ps ahead of the registers | lane base revision 32.9 to 44.1 ps at SS (passes, r29), lane ECO revision 33.2 to 45.1 ps (fails by 0.1 ps, r30), top -8.9 to 67.1 ps at SS (fails, r31) | own check r29, r30, r31 |
| ECO revision (10 ps hold uncertainty, 90 ps signal slew) | at most 3% of instances changed, no miss of the revision's limits left | lane: 1.08% of the cells changed (sign-off goal; own check 552 of 1,854 allowed), no slew, hold or setup miss of the revision's limits (own check, all four sessions), setup +1.8 ps and hold +5.0 ps at sign-off (pass); top: not built | r30 |
| Routing | lane M1 to M6, top to M7 | lane base routed clean in 7 rounds, its routed repair and last hold routes and its ECO routes clean (r29, r30); top routed clean in 52 rounds (1,140 overflow at global route; 20 to 34 violations on three nets over u_lane2 from round 5 to 44), routed repair clean in 4, last hold route clean in 49; sign-off routing passes at both levels | r29, r30, r31 |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,591 | bench of ab45988 |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 50,725 (two such slots back to back, from the first packet of one to that of the next), so 4,500,000 / (3 x 50,725) = 29.6 carrier-sectors | bench of 26335e8 |
| Lane cells | about 26,000 | 51,127 synthesized at `MULTIPLIERS` = 8 | r27 |
| Top's own cells | about 16,000 | 28,202 synthesized with the four lanes as blocks | r27 |
| SLVT share | at most 32% of cells | lane 9.4% (r29), top 5.8% (r31) | own check r29, r31 |
| Lane utilization | 53% | 53.0% at the floorplan, 61.6% of the core with cells when routed | own check r29 |
| Top outline, channels, keep-out | roughly 3:2, at most 12 um, empty | 480 x 320 um (1.500), widest channel 10.78 um, keep-out with no cell, net, supply net or pin (pass) | own check r31 |
| Scan | full scan, chains stitched | shift simulation passes through the lane's 2 chains (r29) and the top's 12 chains (8 through the lanes, r31) on the final netlists | own check r29, r31 |
| Reset | no control output unknown after reset | four-state simulation passes on the r29 lane's and the r31 top's final netlists | own check r29, r31 |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | CI run of 1950cbd |
| Bench, coverage, mutants | pass | pass at both levels; top mutants 28 of 30 and 19 of 20 caught (survivors 14, 16, 95), lane 29 of 30 and 20 of 20 | r29, top r31 |
| Lane sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 27 passed | r29 |
| Sign-off of the ECO revision, both levels | SIGNOFF PASS | lane: SIGNOFF PASS, 29 passed (r30); top: not run, its ECO revision is not built | r30 |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 28 passed (setup +12.1 ps, hold +5.1 ps; clocks; ir 1.60% against 2.5%; drc, lvs, routing, rtl, gatesim, mutants, levels); open: electrical (five loads over 120 ps, worst wire38496/A 257.7 ps at SS, on repair wires that global route took round the lanes) | r31 |
| Flat timing | both levels' netlists and parasitics, both modes, SS and FF | func setup +1.7 ps at SS (pass); func hold -4.5 ps at FF on 11 endpoints across the lane boundary (fail); shift passes; lane boundary pairs 106.6 ps (SS) and 69.3 ps (FF) apart, worst at u_lane0/res_ready | own check r31 |

The lane is about twice and the top about 1.7 times its planned cell count.
The plan's figures were estimates, and the RTL implements the specified
function without padding. Six multipliers would save about 3,700 cells a
lane but double the correlation time, so eight are kept. Open items are
listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4aa1b24, after the four-state reset check found
`ext_last` and `llr_out_last` unknown after reset. Later RTL changes need a
reason from a report, a review or a failing test. Three such changes have been
made since. Commit 1a824c5 puts two-entry register slices with a registered
`ready` between the residual controller and the fork, and between the LLR
interface and the `llr_out_` ports, since the lanes' `res_ready` (-68.3 ps)
and `llr_out_ready` (-62.3 ps) missed setup in the routed top of run r23.
Commit f212cd8 mends two defects of the top that the bench runs
`early_apriori` and `pairing` show: an a priori packet for iteration 2 that
came before the iteration-1 pass of its user and field was taken word by
word and lost, and a slot was discarded when the oldest stored
configuration was newer even with its own configuration in the other
buffer (interface, section 3.2, and plan, section 6.4, state the rules).
Commit 14e4af1 takes such an iteration-2 packet at once rather than holding
it until the iteration-1 pass has finished, since the hold made
`llr_in_ready` wait for `llr_out_`, and a decoder that holds
`llr_out_ready` low while its own a priori word waits stopped both streams
(slot 32 of bench run `early_apriori`). The
lane's utilization of 53% gives a lane of 249.70 by 72.36 um, and the top's
outline is 480 by 320 um (plan, section 7.2).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/common/`, own SRAM models in `rtl/models/` |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/` | testbenches, generated cases, SRAM write-over-write tests, scan shift and reset benches |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface and review |
| `eco/` | ECO scripts of earlier layouts, kept outside the build |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off. It also
needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test command

```
make test
```

This runs the model tests, the SRAM write-over-write tests, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels,
the lane's flow through global placement with its stage checks, the
floorplan check and its planted fault, and `signoff run --early` on both
levels. `make flow` builds the base revision of both levels to GDS, and
`make flow-eco` their ECO revision, which the ECO script makes from each
base revision's final database (`build/jd_lane_eco`, `build/jd_top_eco`).
`make signoff` builds both and runs the whole sign-off of each level and
revision (`signoff/jd_lane.toml`, `jd_lane_eco.toml`, `jd_top.toml`,
`jd_top_eco.toml`) and the own checks (scan shift, reset, routed-layout
targets, the ECO's changed cells and limits, flat timing).
`make signoff` has not yet been run as one command from a clean checkout. In
run r27 the lane was rebuilt from an empty build folder by its make targets:
synthesis through detailed placement took about 15 minutes at 8 threads, and
its tree stage to its views about 1 hour 20 minutes, of which the detailed
route took 30. The top's detailed route needs about 29 GB, so it cannot run
beside the lane's on a machine of 47 GB. A whole run takes about 28 minutes
for the lane at 3 cores; the top's took 38 minutes at 8 in run r22.
`TOP_TREE_VIEWS=cts` lets the top's tree and routing start from the lane's
clock-tree views, before the lane is routed.
