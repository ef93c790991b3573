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

Run r21 changed only the ECO stage. Its repairs now estimate the nets they
change from placement instead of timing them without wires; the lane's ECO
so made ends with no setup miss (setup +8.9 ps, hold +8.7 ps on its own
extraction, against -28.1 ps in r20), and the lane's whole run now passes
slack and clocks, with electrical (4 pins up to 139.2 ps of slew at SS) and
the rtl register match open: SIGNOFF OPEN with 25 checks passed. The ECO stage also balances the
clock tree on extracted parasitics: on the routed top it took the clock
gates from -22 to +103 ps off their free registers to -30 to +66 ps, and
its repairs reached +15.1 ps setup and +11.0 ps hold on their estimates,
but its route stalled at 788 violations in a window crowded with 2,630
long-wire repeaters between the lane column and the residual SRAMs, so no
top ECO database exists. The top's final database is still that of r20,
built without its ECO; its first whole run, made in r21, ends SIGNOFF OPEN
with 24 checks passed and slack (setup -130.4 ps, hold -118.8 ps),
electrical, clocks, rtl and levels open. Details are in
[runs/r21](runs/r21_eco_parasitics_clock.rst) and
[runs/r20](runs/r20_tree_fixes_top_eco.rst), causes and next steps in
`signoff/pending`.
The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)). Figures from runs with 3, 4, 5, 6, 8, 10 or 12 threads
repeat exactly only at that thread count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placement at SS, ideal clocks | 900 MHz, WNS >= 0 | lane +6.8 ps; top -6.3 ps on the spread placement (+32.1 ps on the packed one of r08) | r06, r13 |
| Core clock at SS, lane | 900 MHz, WNS >= 0 | sign-off after the ECO: +8.9 ps (passes); -10.3 ps on global-route parasitics (r20) | r21 |
| Hold, lane | >= 0 | sign-off after the ECO: +10.0 ps at FF, +20.4 ps at SS (passes) | r21 |
| Top clock tree | balanced to the routed lanes, boundary pairs within 20 ps | lane pins 193.4 to 224.6 ps against 211.2 ps at the tree stage; routed, boundary pairs 138.4 ps (SS) and 97.1 ps (FF) apart, registers 155.7 to 656.9 ps at SS (fails) | r20, own check r20 |
| Hold buffers | under 10% of cell area | lane 3.6% (3,260 cells, r21), top 4.7% (4,821 cells, r20), final | own check r21, r20 |
| SRAM clock pins | 15 to 45 ps ahead of the registers | lane 13.7 to 33.0 ps at SS (fails, r21); top 1.3 to 60.7 ps (fails, r20) | own check r21, r20 |
| ECO targets (90 ps slew, 10 ps hold uncertainty) | at most 3% of instances | lane after the ECO: 36 at SS and 2 at FF against 2,079 (r21); top without its ECO: 1,856 at SS against 2,739 (r20) (both pass) | own check r21, r20 |
| Routing | lane M1 to M6, top to M7 | both levels routed with no router violation; sign-off routing, drc and lvs pass at both levels; top global route leaves 911 to 952 overflow (r20), and the top's ECO route stalled at 788 violations (r21) | r21, r20 |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,590 | CI run of 1950cbd |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 48,065, so 4,500,000 / (3 x 48,065) = 31.2 carrier-sectors | same run |
| Lane cells | about 26,000 | 51,240 synthesized at `MULTIPLIERS` = 8 | CI run of 1950cbd |
| Top's own cells | about 16,000 | 26,837 synthesized; 91,310 cells in the final top without fill | r20 |
| SLVT share | at most 32% of cells | lane 13.1% (r21), top 16.8% (r20), final | own check r21, r20 |
| Lane utilization | 53% | 53.0% at the floorplan, 65.4% of the core with cells when routed | own check r20 |
| Top outline, channels, keep-out | roughly 3:2, at most 12 um, empty | 480 x 320 um (1.500), widest channel 10.78 um, keep-out with no cell, net, supply net or pin (pass) | own check r20 |
| Scan | full scan, chains stitched | lane 2 chains, top 12 chains (8 through the lanes); shift simulation passes through every chain of both final netlists (7,669 shift cycles) | own check r21 (lane), r20 (top) |
| Reset | no control output unknown after reset | four-state simulation passes on both final netlists | own check r21 (lane), r20 (top) |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | CI run of 1950cbd |
| Bench, coverage, mutants | pass | pass at both levels | CI run of 1950cbd |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN, not signed off: slack, clocks, routing, drc, lvs and 20 more pass; electrical (4 pins at SS up to 139.2 ps, 2 at TT up to 123.7 ps) and rtl open | r21 |
| Top sign-off | SIGNOFF PASS | not signed off: whole run on the final top of r20, SIGNOFF OPEN, 24 passed (drc, lvs, macros, routing among them); slack, electrical, clocks, rtl and levels open | r20 top, whole run made in r21 |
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
9 minutes for the lane at 10 to 12 cores and 53 minutes for the top at 6
(r21). In series, from synthesis, that is about six
hours.
