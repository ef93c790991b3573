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

![Placed lane](runs/pictures/jd_lane_placed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and packets are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
coverage are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the reference model, both
testbenches, the constraints and the flow through placement are in place,
and the lane is placed at its timing target. The top is synthesized and its
constraints pass the early sign-off checks, but it is not placed yet. Clock
trees, routing, GDS, the hold-and-slew ECO and the whole sign-off run have
not been done. The table below gives each target against the
measured result, with the run that measured it (runs are recorded in
[runs/](runs/README.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 900 MHz, WNS >= 0 | WNS 0.0 ps after detailed placement, ideal clocks (worst path +2.9 ps, add-compare-select loop +9.1 ps) | r02 (RTL 12163e9) |
| Core and front-end clocks, top | 900 and 491.52 MHz | not measured: the top's floorplan must be derived again for the lane's size (see below) | - |
| Throughput, 16 users at SF 16 | at most 1,736 cycles a pass | `bench_field_cycles` 1,590 | CI run of 8ec959e (RTL 12163e9) |
| Mixed slot, 1 SF 4 and 12 SF 16 users | stated | `bench_mixed_slot_cycles` 48,065, so 4,500,000 / (3 x 48,065) = 31.2 carrier-sectors | same run |
| Lane cells | about 26,000 | 51,206 synthesized at `MULTIPLIERS` = 8 (47,550 at 6) | r01 |
| Top's own cells | about 16,000 | 26,677 synthesized | CI run of 8ec959e |
| SLVT share | at most 32% of cells | lane 11.5% placed, top 9.6% synthesized | r02, CI run of 8ec959e |
| Lane utilization | 53% | outline from 53.0%, 56.6% after global placement | CI run of 8ec959e |
| Lane routing layers | M1 to M6 | signal layers M2 to M6 set, not routed | same run |
| Scan | full scan, chains stitched | lane: 2 chains of 3,827 flops stitched by location | same run |
| Port budgets, uncertainty, derates, slew and fanout limits in the SDC | as specified | `signoff --early` sdc, constrained and exceptions pass at both levels | same run |
| Bench, coverage, mutants | pass | pass at both levels (lane 29 of 30 and 18 of 20, top 27 of 30 and 18 of 20; lines 99.5% and 98.9%, branches 98.6% and 96.6%) | same run, r04 |
| Hold buffers, clock slew 60 ps, max transition 120 ps, IR drop, channels, top outline, keep-out, DRC, LVS | as specified | not measured: clock tree, routing and GDS not done | - |

The lane is about twice and the top about 1.7 times its planned cell count. The
plan's figures were estimates, and the RTL implements the specified
function without padding. Six multipliers would save about 3,700 cells a
lane but double the correlation time, so eight are kept. Because of the
lane's size (about 290 by 63 um at 53%), the planned top outline of 420 by
280 um no longer holds four lanes west of the keep-out. A trial outline of
480 by 320 um placed both levels with positive slack (runs/r05), but its
settings are not committed yet, so the top is not placed from committed
files. Open items are listed in `signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/common/`, own SRAM models in `rtl/models/` |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/` | testbenches, generated cases, SRAM write-over-write tests |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one a stage, and the floorplan check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface and review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off. It also
needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test command

```
make test
```

This runs the model tests, the SRAM write-over-write tests, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` at both levels,
the lane's flow through global placement with its stage checks, the
floorplan check and its planted fault, and `signoff run --early` on both
levels. `make flow` builds both levels through detailed placement.
