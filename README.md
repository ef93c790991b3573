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

![Routed top with its four lanes, run r20](runs/pictures/jd_top_routed_r20.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
coverage are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the reference model, both
testbenches, the constraints, an own flow from synthesis through clock
tree, repair on global-route parasitics, routing, an ECO stage and fill to
GDS, and the project's own checks are in place.

In run r20 both levels were built again with four fixes from the reports
of r19: the lane's abstract obstructs its whole die, a late clock gate moves
only onto tree nets, a leaf clock buffer far from its registers moves to
their centre, and the top balances its gated branches once more after its
partition pins. The lane was routed with no violation, repaired by two ECO
rounds and streamed to GDS; its whole run ends SIGNOFF OPEN with 24 checks
passed (clocks, routing, drc and lvs among them) and three open: setup -33.1
ps on the input `cor_ready` behind a tree-stage hold cell, 8 pins over the
slew limit at SS behind hold cells, and the rtl register match. The top was
routed with no violation on the new lane; its ECO stage ran, but its route
did not converge and was stopped, so the final top was made without it. Of
the groups run on that top, macros and lvs now pass, routing passes, and slack (setup
-130.4 ps, hold -118.8 ps), electrical (long nets up to 481 ps of slew) and
clocks (slew 110.8 ps at TT, port skew 99.8 ps) stay open; the lane
boundary pairs end 138 ps apart. The top's last whole run is that of
[runs/r19](runs/r19_lane_gds_top_route.rst). Details are in
[runs/r20](runs/r20_tree_fixes_top_eco.rst), causes and next steps in
`signoff/pending`.
The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)). Figures from runs with 3, 4, 5, 6, 8, 10 or 12 threads
repeat exactly only at that thread count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placement at SS, ideal clocks | 900 MHz, WNS >= 0 | lane +6.8 ps; top -6.3 ps on the spread placement (+32.1 ps on the packed one of r08) | r06, r13 |
| Core clock at SS, lane | 900 MHz, WNS >= 0 | sign-off after the ECO: -33.1 ps (2 endpoints, input cor_ready behind a tree-stage hold cell); -10.3 ps on global-route parasitics | r20 |
| Hold, lane | >= 0 | sign-off after the ECO: +7.8 ps (passes) | r20 |
| Top clock tree | balanced to the routed lanes, boundary pairs within 20 ps | lane pins 193.4 to 224.6 ps against 211.2 ps at the tree stage; routed, boundary pairs 138.4 ps (SS) and 97.1 ps (FF) apart, registers 155.7 to 656.9 ps at SS (fails) | r20, own check r20 |
| Hold buffers | under 10% of cell area | lane 3.6% (3,253 cells), top 4.7% (4,821 cells), final | own check r20 |
| SRAM clock pins | 15 to 45 ps ahead of the registers | lane 12.7 to 32.5 ps at SS (fails); top 1.3 to 60.7 ps (fails) | own check r20 |
| ECO targets (90 ps slew, 10 ps hold uncertainty) | at most 3% of instances | lane after the ECO: 40 at SS and 2 at FF against 2,078; top without its ECO: 1,856 at SS against 2,739 (both pass) | own check r20 |
| Routing | lane M1 to M6, top to M7 | both levels routed with no router violation; lane sign-off routing, drc and lvs pass; top global route leaves 911 to 952 overflow | r20 |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,590 | CI run of 1950cbd |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 48,065, so 4,500,000 / (3 x 48,065) = 31.2 carrier-sectors | same run |
| Lane cells | about 26,000 | 51,240 synthesized at `MULTIPLIERS` = 8 | CI run of 1950cbd |
| Top's own cells | about 16,000 | 26,837 synthesized; 91,310 cells in the final top without fill | r20 |
| SLVT share | at most 32% of cells | lane 13.2%, top 16.8%, final | own check r20 |
| Lane utilization | 53% | 53.0% at the floorplan, 65.4% of the core with cells when routed | own check r20 |
| Top outline, channels, keep-out | roughly 3:2, at most 12 um, empty | 480 x 320 um (1.500), widest channel 10.78 um, keep-out with no cell, net, supply net or pin (pass) | own check r20 |
| Scan | full scan, chains stitched | lane 2 chains, top 12 chains (8 through the lanes); shift simulation passes through every chain of both final netlists (7,669 shift cycles) | own check r20 |
| Reset | no control output unknown after reset | four-state simulation passes on both final netlists | own check r20 |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | CI run of 1950cbd |
| Bench, coverage, mutants | pass | pass at both levels | CI run of 1950cbd |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN, not signed off: clocks, routing, drc, lvs and 20 more pass; slack, electrical, rtl open (see Status) | r20 |
| Top sign-off | SIGNOFF PASS | not signed off. r20 (slack, electrical, clocks, macros, lvs, routing run): macros and lvs pass, slack, electrical and clocks open; last whole run r19: SIGNOFF OPEN, 22 passed | r20, r19 |
| Flat timing | both levels' netlists and parasitics, both modes, SS and FF | func: setup -143.2 ps at SS, hold -118.8 ps at SS and -85.8 ps at FF, boundary pairs 139.2 ps apart; shift: hold -0.3 ps at SS and -19.3 ps at FF (fails) | own check r20 |

The lane is about twice and the top about 1.7 times its planned cell count.
The plan's figures were estimates, and the RTL implements the specified
function without padding. Six multipliers would save about 3,700 cells a
lane but double the correlation time, so eight are kept. Open items are
listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4aa1b24, after the four-state reset check found
`ext_last` and `llr_out_last` unknown after reset. Later RTL changes need a
reason from a report, a review or a failing test. The lane's utilization of
53% gives a lane of 250.34 by 72.36 um, and the top's outline is 480 by 320
um (plan, section 7.2).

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
levels. `make flow` builds both levels to GDS, and `make signoff` builds
them and runs the whole sign-off of each level and the own checks (scan
shift, reset, routed-layout targets, flat timing).
`ECO=0` on any of these leaves the ECO stage out and takes each routed
database to the final stage as it is, as the lane's run of r15 did.
`make signoff` has not yet been run from a clean checkout. In run r20 the
lane took about 85 minutes at 10 threads from its placement repair to its
views, and the top about 2.5 hours from its tree stage to its GDS without
its ECO stage (whose route was stopped after 46 minutes); a whole run takes
20 to 31 minutes a level. In series, from synthesis, that is about six
hours.
