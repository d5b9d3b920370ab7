# Alpheratz-CFO

Alpheratz-CFO removes the carrier frequency offset from one channel of a
dual-polarization coherent receiver. It derotates 64 symbols per clock (32 per
polarization, 34 GBd at 1.0625 GHz) on a 1,024-bit stream, estimates the
residual offset from the fourth power of its own output, and corrects its
frequency word in a loop. It is hardened on ASAP7 as a macro with two levels:
the derotator tile `cfo_tile`, placed eight times, and the top
`alpheratz_cfo`, which holds the feeder strips, the NCO, the estimator with
its five SRAMs and the configuration packet node.

<img src="runs/alpheratz_cfo_routed.png" alt="routed macro, south at the bottom" width="160">

Both levels are signed off: `make signoff` on a clean clone of commit
f3fb5c6 gave `SIGNOFF PASS` for `cfo_tile` and for `alpheratz_cfo`, and every
own check of the project passed (`runs/release.rst`). SRAM timing rests on
their typical-only views with a 10% derate, so it is an estimate.

## Targets and results

All figures are from the release run of f3fb5c6 (`runs/release.rst`).

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Clock, setup | 941 ps at SS 0.63 V 100 C, 28 ps uncertainty, 5% derates | tile +41.2 ps, top +53.2 ps; flat +35.0 ps | sign-off `slack`; `make flat-timing` |
| Hold | SS, TT and FF, 8 ps uncertainty | tile +10.6 ps, top +16.1 ps; flat +13.7 ps (FF) | sign-off `slack`; `make flat-timing` |
| Throughput | 64 symbols per cycle at full rate | 64 | bench `test=workload` |
| Latency | at most 10 cycles, equal on every lane | 9 on every lane and beat | bench `test=workload` |
| Clock latency | at most 595 ps: tile 280, top 270 | 365.3 ps; tile trees 115 to 120 ps, top to the tile pins 193 to 222 ps | `make flat-timing` at SS |
| Clock skew | 100 ps over all registers | 36.5 ps | `make flat-timing` at SS |
| Port registers | within 30 ps of their mean | 19.1 ps (sign-off, SS), 16.9 ps (flat, SS) | sign-off `clocks`; `make flat-timing` |
| Tile boundary | boundary and strip registers within 20 ps | 11.3 ps at most | `make flat-timing` |
| I/O budgets | 330 ps data, 376 ps packets, from the mean arrival | met in both modes at every corner | sign-off `sdc`, `slack` |
| Vt mix | SLVT at most 32% of cells | 0% at both levels | `make check-targets` |
| Tile | about 3:1, 60% utilization, M1 to M5 | 113.35 x 39.42 um (2.88:1), 63.6% | `make check-targets`, sign-off `routing` |
| Macro outline | tall rectangle, channels within 12 um | 138.35 x 477.09 um, channels 10.26 um | `make check-targets` |
| Macro routing | signals to M7, M8 and M9 for power | met | sign-off `routing` |
| Static IR drop | 2% per rail: tile 0.3%, top 1.7%, 2 mW a SRAM | tile 0.23%, top 1.54% | sign-off `ir` |
| Timing models | within 10 ps of the routed design | every port within 10 ps at SS, TT and FF | `make check-views`, `make check-handoff-views` |
| Cells | about 227,000 placed | 208,966 (`LANES` = 8) | `make check-targets` |
| Function | bench, coverage, mutants, gate-level runs | 12 of 12 runs; 99.3% lines and branches; mutants 29 of 30 and 18 of 20 | sign-off at the top |
| Estimator | no false lock at multiples of Rs/128 | 16-QAM and QPSK lock from all 31, and leave a lock one alias off at the next check | model `false_lock`, `settling`; bench `test=acquire` |

`LANES` was set to 8 from the first synthesis of both levels: eight tiles
plus the top came to 172,412 synthesized cells, the nearest of the legal
settings to the planned 227,000 (`runs/cell_counts.rst`).

Known weaknesses, none of them a failed check: the tile has 19,422 cells
against the planned 26,000 and the top 53,590 of its own against 19,000.
The estimator came out larger than planned (about 22,000 synthesized cells),
and hold repair at the strips, scan inputs and ports adds about 15,000
buffers at the top. Sign-off's size check, which holds each level to the
specification's planned cells, passes. Four mutants in the tile and three at
the top survive because no output can see them (`doc/verification.rst`).
The top's DRC runs on the windows that the sign-off command draws. With the
QPSK test signal the fine estimate reads 7 to 23 frequency units high near
zero residual, four gain settings dither within a few units, and with
16-QAM the tracking residual is about 960 units RMS at `M = 0`
(`doc/plan.rst`, Loop filter). From reset the loop holds for one
acquisition check of 64 windows before its first update, and a `CHECK`
below 6 trades the false-lock margin with 16-QAM for speed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the estimator,
  the floorplan and the clocking
- `doc/interface.rst`: ports, packets, registers, reset and the outcome where
  requests meet
- `doc/integration.rst`: views, abutment, pin order, clock and reset
- `doc/design_review.rst`: the review findings and what covers each
- `doc/flow.rst`: the layout flow and its sizes
- `doc/verification.rst`: the testbench, the model and the checks
- `runs/`: the run table (`runs/README.rst`) and records
- `tools/README.rst`: the tools, their versions and which runs each step

## Tools

The project needs the installed sign-off command `signoff`, the design tools
named in `tools/README.rst` (synthesis, place and route, simulation and
equivalence), Verilator, OpenROAD with OpenSTA, Yosys, KLayout and Python 3
with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only a `SIGNOFF PASS` of `signoff run` counts as signed off.

## Test command

```
bash .ci/run
```

It installs what it uses and runs `make ci`: the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the reference
model's checks, the tile and the top through placement, equivalence of the
tile's stitched netlist with its RTL, early sign-off at both levels, the
scan shift simulation and the floorplan check with their negative cases.

Every result is rebuilt from committed files. `make` places both levels,
`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the own checks (`make own-checks`), and
`make handoff` writes the views for integration into `build/handoff/`. The
CI run took 13 minutes on this machine (clean clone of f3fb5c6), and `make
signoff` about an hour.
