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

![Routed top with its four lanes, run r28](runs/pictures/jd_top_routed_r28.png)

![Routed lane, base revision of run r28 (signed off)](runs/pictures/jd_lane_routed_r28.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
coverage are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off** as a whole. The lane's base revision is
signed off. The RTL, the reference model, both testbenches, the constraints of both revisions, an own flow from synthesis
through clock tree, repair on global-route parasitics, routing, a repair on
the routed and extracted database and fill to GDS, the ECO script that makes
the ECO revision from each routed base revision, and the project's own
checks are in place.

Run r28 signed off the lane's base revision. The lane was rebuilt from its
tree stage, where a clock gate over the slew limit now takes a stronger
gate and tree cells keep clear of row ends at a macro's edge. Its whole run
reads SIGNOFF PASS (27 checks, setup +7.7 ps, hold +1.0 ps, IR drop
0.398%). The lane's ECO revision was built from that database. It changed
0.92% of the cells, and its frozen, slack and goal checks pass. Its run
fails electrical on four tree pins of the base, at up to 103.9 ps against
the revision's 90 ps, so the base tree stage must bring every tree pin
under 90 ps. The top is the r27 layout, routed clean, with its routed
repair and final stage of r28. Its whole run on the signed-off lane reads
SIGNOFF OPEN: 27 checks pass (slack, ir, drc, lvs and levels among them),
and electrical and clocks stay open (see the table). The tree stage has
been mended since for the top's gates and root net, and was tried at the
top's tree stage only. The top's ECO revision is not built. Details are in [runs/r28](runs/r28_lane_signoff_eco.rst), open
items in `signoff/pending`.

The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)). Figures from runs with 3, 4, 5, 6, 8, 10 or 12 threads
repeat exactly only at that thread count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placement at SS, ideal clocks | 900 MHz, WNS >= 0 | lane +6.8 ps; top -6.3 ps on the spread placement (+32.1 ps on the packed one of r08) | r06, r13 |
| Core clock at SS, lane | 900 MHz, WNS >= 0 | base revision, sign-off: +7.7 ps (passes); -13.3 ps on global-route parasitics, +7.7 ps extracted after routing | r28 |
| Hold, lane | >= 0 | base revision, sign-off: +1.0 ps at FF (passes at every corner); -35.8 ps extracted after routing, before the routed repair's 30 delay cells | r28 |
| Top clock tree | balanced to the routed lanes, boundary pairs within 20 ps | boundary pairs 86.0 ps (SS) and 66.4 ps (FF) apart (fails, own check); core_clk registers 183.0 to 523.8 ps at SS | own check r28 |
| Hold buffers | under 10% of cell area | lane 4.2% (3,609 cells), top 7.2% (4,984 cells), both pass | own check r28 |
| SRAM clock pins | 15 to 45 ps ahead of the registers | lane -4.5 to 30.1 ps at SS, top 1.7 to 25.2 ps at SS (both fail) | own check r28 |
| ECO revision (10 ps hold uncertainty, 90 ps signal slew) | at most 3% of instances changed, no miss of the revision's limits left | lane: 0.92% of the cells changed (sign-off goal; own check 469 of 1,856 allowed), frozen and slack pass (setup +2.6 ps, hold +4.9 ps), 4 tree pins of the base over 90 ps (fails); top: not built | r28 |
| Routing | lane M1 to M6, top to M7 | lane base routed clean in 4 rounds, routed repair and ECO routes clean; top routed clean in 4 rounds (1,012 overflow at global route), routed repair clean in 3; sign-off routing passes at both levels | r28 |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,591 (1,590 before the register slices) | bench of 1a824c5, r24 |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 50,725 (two such slots back to back, from the first packet of one to that of the next), so 4,500,000 / (3 x 50,725) = 29.6 carrier-sectors | bench of 26335e8 |
| Lane cells | about 26,000 | 51,127 synthesized at `MULTIPLIERS` = 8 | r27 |
| Top's own cells | about 16,000 | 28,202 synthesized with the four lanes as blocks | r27 |
| SLVT share | at most 32% of cells | lane 9.4%, top 5.5% | own check r28 |
| Lane utilization | 53% | 53.0% at the floorplan, 61.6% of the core with cells when routed | own check r28 |
| Top outline, channels, keep-out | roughly 3:2, at most 12 um, empty | 480 x 320 um (1.500), widest channel 10.78 um, keep-out with no cell, net, supply net or pin (pass) | own check r22 |
| Scan | full scan, chains stitched | shift simulation passes through the lane's 2 chains and the top's 12 chains (8 through the lanes) on the r28 final netlists (7,663 shift cycles) | own check r28 |
| Reset | no control output unknown after reset | four-state simulation passes on the r28 lane's and top's final netlists | own check r28 |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | CI run of 1950cbd |
| Bench, coverage, mutants | pass | pass at both levels; top mutants 28 of 30 and 18 of 20 caught, lane 29 of 30 and 20 of 20 | r28 |
| Lane sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 27 passed | r28 |
| Sign-off of the ECO revision, both levels | SIGNOFF PASS | lane: SIGNOFF FAIL, 28 passed, failed electrical (4 tree pins over 90 ps); top: not run, its ECO revision is not built | r28 |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 27 passed (slack at every corner, setup +17.7 ps, hold +4.9 ps; ir 1.60% against 2.5%; drc, lvs, rtl, levels, mutants); open: electrical (13 pins over 120 ps at SS, worst 508.2 ps on a routed-repair net taken around a lane, and 42 loads on the root clock net against 32) and clocks (one register clock pin 62.0 ps at TT against 60 ps) | r28 |
| Flat timing | both levels' netlists and parasitics, both modes, SS and FF | func setup -5.2 ps at SS on one endpoint (sig_valid to u_config_parser.u_word_gate.u_icg/ENA), hold passes at SS and FF in both modes (+5.0 ps), lane boundary pairs 84.3 ps (SS) and 66.2 ps (FF) apart (fails) | own check r28 |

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
