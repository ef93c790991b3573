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

![Placed top](runs/pictures/jd_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
coverage are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the reference model, both
testbenches, the constraints, an own flow from synthesis through clock
tree, repair on global-route parasitics, routing, an ECO stage and fill to
GDS, and the project's own checks are in place. Neither level has a GDS
yet, and no whole sign-off run of either level has been made. The lane's
global route overflowed in its south-east corner, where chains of hold
buffers on the `res_data` and `apr_data` inputs crowded (runs/r10); with
the kit's delay cells allowed for hold, its repaired placement now routes
globally with no overflow, and detailed route was down to 40 violations
after 20 iterations, still running, at this writing (runs/r12). The top's clock tree was built on the lane's clock-tree views;
its registers spread over 418 ps and its global route overflows at the
lanes' east faces (runs/r11). The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)). Figures from runs with 6, 8 or 12 threads repeat
exactly only at that thread count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placement at SS, ideal clocks | 900 MHz, WNS >= 0 | lane +6.8 ps, top +32.1 ps after detailed placement | r06, r08 (commit 4aa1b24) |
| Core clock at SS, lane | 900 MHz, WNS >= 0 | +3.8 ps after the clock tree (placement parasitics); -59.1 ps on global-route parasitics, 0.0 ps after repair there, -16.7 ps on the global route of the repaired placement | r12 |
| Hold, lane | >= 0 with 11 ps of margin in the flow | +8.5 ps after the clock tree; -51.0 ps on the global route of the repaired placement, left to the ECO stage | r12 |
| Top clock tree | balanced to the routed lanes, boundary pairs within 20 ps | built on the lane's clock-tree views: lane pins 3 to 41 ps after their targets, top registers 242 to 660 ps (418 ps of skew), -18.4 ps setup and +4.6 ps hold with 16,832 hold buffers | r11 |
| Hold buffers | under 10% of cell area | lane 1,055 cells after the clock tree with delay cells allowed (5,509 with buffers alone, 4.3% of cell area, own check in r09) | r12, r09 |
| SRAM clock pins | about 30 ps ahead of the registers | lane -36.3 to +35.5 ps | own check, r09 |
| ECO targets (90 ps slew, 10 ps hold uncertainty) | at most 3% of instances | lane 65 at SS and 2 at FF against 2,124, on the clock-tree database | own check, r09 |
| Routing | lane M1 to M6, top to M7 | lane: global route of the repaired placement with no overflow (4,617 before delay cells were allowed for hold), detailed route at 40 violations after 20 iterations and not finished; top: 118,823 overflow after three rounds at the lanes' east faces (scratch) | r12, r10, r11 |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,590 | CI run of 1950cbd |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 48,065, so 4,500,000 / (3 x 48,065) = 31.2 carrier-sectors | same run |
| Lane cells | about 26,000 | 51,240 synthesized at `MULTIPLIERS` = 8 | CI run of 1950cbd |
| Top's own cells | about 16,000 | 26,649 synthesized; 88,800 placed with 45,464 long-wire buffers | same run, r08 |
| SLVT share | at most 32% of cells | lane 10.6% placed, top 13.7% placed | r06, r08 |
| Lane utilization | 53% | outline from 53.0%, 56.0% after global placement | CI run of 1950cbd |
| Top outline, channels, keep-out | roughly 3:2, at most 12 um, empty | 480 x 320 um (1.50), channels 8.68 and 11.0 um, keep-out with no cells and no M1 to M4 | r08, check of the placed top |
| Scan | full scan, chains stitched | lane 2 chains of 3,827 flops, top 12 chains (8 through the lanes); shift simulation passes through every chain of the placed netlists | CI run of 1950cbd, own check (commit 4aa1b24) |
| Reset | no control output unknown after reset | four-state simulation passes on the placed netlists of both levels | own check (commit 4aa1b24) |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | CI run of 1950cbd |
| Bench, coverage, mutants | pass | pass at both levels | CI run of 1950cbd |
| Clock skew at the lane boundary, flat timing, IR drop, DRC, LVS | as specified | not measured: neither level has a GDS and no whole sign-off run was made | - |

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
