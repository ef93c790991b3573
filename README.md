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

![Routed top with its four lanes, run r24 (before its ECO)](runs/pictures/jd_top_routed_r24.png)

![Routed lane, run r26 (after its ECO and last hold repair)](runs/pictures/jd_lane_routed_r26.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
coverage are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the reference model, both
testbenches, the constraints, an own flow from synthesis through clock
tree, repair on global-route parasitics, routing, an ECO stage and fill to
GDS, and the project's own checks are in place.

Run r24 put two register slices into the top's RTL (commit 1a824c5), so
that the lanes' `res_ready` and the port `llr_out_ready` reach handshake
flops only; both paths had missed setup in the routed top of r23. The top
was rebuilt from synthesis and routed clean in 5 rounds. Without its ECO it
now passes setup in the sign-off run at every corner and in flat timing
(+6.9 ps at SS; r23: -85.7 ps), and reads hold -18.4 ps (SS) and -23.5 ps
(FF), 50 pins over the slew limit behind tree nets and one clock pin over
the clock slew at TT. Its ECO, which repairs hold and splits those tree
nets, was stopped in a route retry after a pin lost its access point, and
its whole run had not ended rtl, drc and levels when recorded, so neither
level is signed off. The lane is unchanged since r22/r23 (SIGNOFF OPEN, 26
passed, rtl open). Details are in [runs/r24](runs/r24_register_slices.rst),
causes and next steps in `signoff/pending`.

Run r25 ran the top's ECO again, alone on the machine: its route met the
same lost access point, and the retry stayed at 69 violations from round 5
to round 64 with one net unrouted, so the stage failed and the top still
has no ECO'd final. The same run found why the rtl check fails at both
levels: synthesis merged the write ports of register arrays into wider
words and recoded one state machine, so the flops' names no longer matched
the RTL's registers. The synthesis script now maps arrays as written and
keeps the RTL's state encoding (commit d9d4355); on a lane netlist of the
new script the rtl check passes. Neither level is rebuilt with it yet, so
every layout figure below comes from the earlier script, and `make` now
rebuilds both levels from synthesis. Details are in
[runs/r25](runs/r25_eco_route_rtl_names.rst).

Run r26 rebuilt the lane with the new synthesis script, routed it clean,
and took it through its ECO, now with slew repair only toward the sign-off
limit and new cells legalized one site apart from routed ones, so that its
route was clean in 4 rounds (the first attempt, without the spacing, met
the lost access point and ended at 34 violations). Its whole run passes
rtl for the first time and 24 checks in all; it failed only on one hold
endpoint (-1.9 ps at FF) and two clock pins over the clock slew limit at
TT (77.9 ps). A last hold repair stage was added for the first; a second
whole run of the lane after it reads SIGNOFF OPEN, 26 passed, with only the
clock slew item open, so the lane is not yet signed off. The top was
rebuilt with the new script through detailed placement (+5.9 ps), and on
its netlist the rtl check passes once the registers that synthesis merges
are listed. The top's tree, routing and ECO with the new lane are not yet
run, so every top figure below is still r24's, and the top's final in a
build folder is older than its synthesis. Details are in [runs/r26](runs/r26_rebuild_new_synthesis.rst).
The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)). Figures from runs with 3, 4, 5, 6, 8, 10 or 12 threads
repeat exactly only at that thread count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placement at SS, ideal clocks | 900 MHz, WNS >= 0 | lane +6.8 ps; top -6.3 ps on the spread placement (+32.1 ps on the packed one of r08) | r06, r13 |
| Core clock at SS, lane | 900 MHz, WNS >= 0 | sign-off after the ECO and last hold repair: +12.0 ps (passes); -14.8 ps on global-route parasitics | r26 |
| Hold, lane | >= 0 | sign-off: +6.9 ps (passes at every corner); -1.9 ps at FF before the last hold repair | r26 |
| Top clock tree | balanced to the routed lanes, boundary pairs within 20 ps | routed, boundary pairs 87.7 ps (SS) and 72.1 ps (FF) apart (own check); core_clk registers 147.0 to 526.6 ps at SS (fails) | own check r24 |
| Hold buffers | under 10% of cell area | lane 4.6% (3,946 cells), top 7.1% (4,856 cells), routed without ECO (pass) | own check r22 (lane), r24 (top) |
| SRAM clock pins | 15 to 45 ps ahead of the registers | lane 2.1 to 37.9 ps at SS; top -33.7 to 38.6 ps (both fail) | own check r22 (lane), r24 (top) |
| ECO targets (90 ps slew, 10 ps hold uncertainty) | at most 3% of instances | after the ECO: lane 11 at SS and 0 at FF against 1,876; top 45 at SS and 9 at FF against 1,440 (both pass) | own check r22 |
| Routing | lane M1 to M6, top to M7 | both levels routed with no router violation (lane 7 rounds, top 5; both ECO routes clean); sign-off routing, drc and lvs pass at both levels; the top's global route leaves 126 overflow (r20: 952) | r22 |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,591 (1,590 before the register slices) | bench of 1a824c5, r24 |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 50,725 (two such slots back to back, from the first packet of one to that of the next), so 4,500,000 / (3 x 50,725) = 29.6 carrier-sectors | bench of 26335e8 |
| Lane cells | about 26,000 | 51,240 synthesized at `MULTIPLIERS` = 8 | CI run of 1950cbd |
| Top's own cells | about 16,000 | 26,837 synthesized; 48,000 cells in the final top without fill (r20: 91,310) | r22 |
| SLVT share | at most 32% of cells | lane 11.5%, top 6.6%, final | own check r22 |
| Lane utilization | 53% | 53.0% at the floorplan, 61.8% of the core with cells when routed | own check r22 |
| Top outline, channels, keep-out | roughly 3:2, at most 12 um, empty | 480 x 320 um (1.500), widest channel 10.78 um, keep-out with no cell, net, supply net or pin (pass) | own check r22 |
| Scan | full scan, chains stitched | lane 2 chains, top 12 chains (8 through the lanes), in serpentine order (mean hop 1.9 to 3.4 um); shift simulation passes through every chain of both final netlists (7,669 shift cycles) | own check r22 |
| Reset | no control output unknown after reset | four-state simulation passes on both final netlists | own check r22 |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | CI run of 1950cbd |
| Bench, coverage, mutants | pass | pass at both levels | CI run of 1950cbd |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 26 passed (rtl, slack, electrical, routing, drc, lvs among them); clocks open: two clock pins 77.9 and 74.2 ps at TT against 60 ps | r26 (second whole run) |
| Top sign-off | SIGNOFF PASS | not signed off. r24 top with register slices, without its ECO: setup passes at every corner; hold open (-18.4 ps SS, -23.5 ps FF), electrical open (50 pins at SS), clocks fails (one pin 92.7 ps at TT); lvs, routing, ir, power, gatesim, equiv, mutants pass; rtl open (2,106 of 8,847 registers differ, from the synthesis naming that d9d4355 fixes); drc and levels had not ended when recorded in either run, so neither has a verdict. Last whole run with a verdict: SIGNOFF OPEN, 25 passed | r24, r25 (partial), r22 |
| Flat timing | both levels' netlists and parasitics, both modes, SS and FF | r24 top without its ECO: func setup +6.9 ps at SS (r23: -85.7 ps on 391 endpoints), hold -18.4 ps SS and -23.5 ps FF, boundary pairs 98.3 ps apart; shift passes at SS, hold -23.5 ps at FF (fails) | own check r24 |

The lane is about twice and the top about 1.7 times its planned cell count.
The plan's figures were estimates, and the RTL implements the specified
function without padding. Six multipliers would save about 3,700 cells a
lane but double the correlation time, so eight are kept. Open items are
listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4aa1b24, after the four-state reset check found
`ext_last` and `llr_out_last` unknown after reset. Later RTL changes need a
reason from a report, a review or a failing test. Two such changes have been
made since. Commit 1a824c5 puts two-entry register slices with a registered
`ready` between the residual controller and the fork, and between the LLR
interface and the `llr_out_` ports, since the lanes' `res_ready` (-68.3 ps)
and `llr_out_ready` (-62.3 ps) missed setup in the routed top of run r23.
Commit f212cd8 mends two defects of the top that the bench runs
`early_apriori` and `pairing` show: an a priori packet for iteration 2 that
came before the iteration-1 pass of its user and field was taken word by
word and lost, and a slot was discarded when the oldest stored
configuration was newer even with its own configuration in the other
buffer (interface, section 3.2, and plan, section 6.4, state the rules). The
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
`make signoff` has not yet been run as one command from a clean checkout; in
run r23 every result was rebuilt from an empty build folder by its make
targets (lane from synthesis to views, about 3 hours at 8 threads). In run r22 the
lane took 1 hour 20 minutes at 8 threads from its global placement to its
views, and the top 1 hour 37 minutes at 10 threads from its tree stage to
its GDS; a whole run takes about 11 minutes for the lane at 4 cores and 38
minutes for the top at 8. In series, from synthesis, that is about five
hours.
