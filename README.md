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

Release 1.0 is commit 92012e8. `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of it, beside the working checkout so that the locked limits
were compared in the same run, gave `SIGNOFF PASS` for `cfo_tile` and for
`alpheratz_cfo` with nothing open, every own check passed, and `make
handoff` wrote the views for integration (`runs/release.rst`). SRAM timing
rests on their typical-only views with a 10% derate, so it is an estimate.

## Targets and results

All figures are from the release run of 92012e8 (`runs/release.rst`).

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Clock, setup | 941 ps at SS 0.63 V 100 C, 28 ps uncertainty, 5% derates | tile +41.8 ps, top +33.5 ps; flat +33.5 ps | sign-off `slack`; `make flat-timing` |
| Hold | SS, TT and FF, 8 ps uncertainty | tile +9.2 ps, top +9.9 ps (FF); flat +9.5 ps (FF) | sign-off `slack`; `make flat-timing` |
| Throughput | 64 symbols per cycle at full rate | 64 | bench `test=workload` |
| Latency | at most 10 cycles, equal on every lane | 9 on every lane and beat | bench `test=workload` |
| Clock latency | at most 595 ps: tile 200, top to the tile pin 350 | 443.6 ps; tile trees 124.1 to 130.9 ps, top to the tile pins 275.4 to 282.5 ps | `make flat-timing` at SS |
| Clock skew | 100 ps over all registers | 31.3 ps | `make flat-timing` at SS |
| Port registers | within 30 ps of their mean | 8.2 ps at SS and 11.9 ps at FF (sign-off), 8.3 ps (flat, SS) | sign-off `clocks`; `make flat-timing` |
| Tile boundary | boundary and strip registers within 20 ps | 13.9 ps at most | `make flat-timing` |
| I/O budgets | 330 ps data, 376 ps packets, from the mean arrival | met in both modes at every corner | sign-off `sdc`, `slack` |
| Vt mix | SLVT at most 32% of cells | 0% at both levels | `make check-targets` |
| Tile | about 3:1, 60% utilization, M1 to M5 | 113.35 x 39.42 um (2.88:1), 62.8%, 4,468 um2 of at most 4,700 | `make check-targets`, sign-off `routing`, `goals` |
| Macro outline | tall rectangle, channels within 12 um | 138.35 x 477.09 um, channels 10.26 um, 66,004 um2 of at most 68,200 | `make check-targets`, sign-off `goals` |
| Macro routing | signals to M7, M8 and M9 for power | met | sign-off `routing` |
| Static IR drop | 2% per rail: tile 0.3%, top 1.7%, 2 mW a SRAM | tile 0.23%, top 1.53% | sign-off `ir` |
| Timing models | within 10 ps of the routed design | every port within 10 ps at SS, TT and FF | `make check-views`, `make check-handoff-views` |
| Cells | about 227,000 placed | 196,236 (`LANES` = 8) | `make check-targets` |
| Function | bench, coverage, mutants, gate-level runs | 12 of 12 runs; 99.3% lines and branches; mutants 29 of 30 and 18 of 20 | sign-off at the top |
| Clock gating | on the estimator, full scan | 60 gates, each enabled only within its schedule; over `test=acquire` the spectrum engine's clock runs on 83.5% of edges, the CORDIC's on 1.4%, the window-beat gates on 12.5% (CI on 92012e8) | `make gating` |
| Estimator | no false lock at multiples of Rs/128 | 16-QAM and QPSK lock from all 31, and leave a lock one alias off at the next check | model `false_lock`, `settling`; bench `test=acquire` |

`LANES` was set to 8 from the first synthesis of both levels: eight tiles
plus the top came to 172,412 synthesized cells, the nearest of the legal
settings to the planned 227,000 (`runs/cell_counts.rst`).

## Closed for release 1.0

- Hold repair at its causes (`runs/hold_closure.rst`): the top's hold cells
  fell from 13,920 to 4,330 and the tile's from 973 to 528, with hold
  met at every corner in both modes and setup at SS above +20 ps. The routed
  parasitics are extracted as sign-off extracts them, the scan chains are
  ordered by clock leaf, the kit's HB3 and HB4 delay cells serve the repair,
  output hold is left to sign-off, and each stage's margin is derived in
  `doc/flow.rst`.
- The clock insertion split, re-derived from the routed tree: the tile's
  own tree gets 200 ps and the top's path to the tile clock pin 350 ps of
  the 595 ps at SS. The first split (280 and 270 ps) came before any tree,
  and on the layout of the candidate 1582a3b the top's path read 275.4 to
  282.5 ps, which failed it. Flat timing holds the new bounds and fails on
  a tile pin past 350 ps and a tile tree past 200 ps (`doc/verification.rst`).
- Clock gating shown to gate: `make gating` holds every one of the 60 clock
  gates (twelve in the estimator, six in each tile) to the specification's
  schedule over `test=acquire`, gives each gate's enabled fraction, and
  fails when the spectrum engine's or a tile's fourth-power enable is stuck
  high, which the bench alone does not see.
- The two loop-audit messages that had never failed, and a new judgement of
  `INTEGRATOR` at manual-mode decisions, are each seen failing on a changed
  copy of the RTL by `make test-bench-audit`. The acquisition check's
  surviving mutant was run through every run beside the design and reaches
  no result.
- The locked limits with the outline goals of both levels and the
  throughput goal of 64, judged with `lock` in the release run.
- Hand-off views: the merged GDS, LEF, Liberty at SS, TT and FF, netlists
  and SPEF of both levels, a stand-alone SDC for each mode, and the pin
  order files in `doc/pins/`, which `make check-pin-order` holds to the
  routed DEF. The integration notes are `doc/integration.rst`.

## Open

None of these is a failed check.

- Cells: the tile has 19,016 against the planned 26,000 and the top
  44,108 of its own against 19,000, because the first synthesis came out
  smaller than planned and the estimator larger (about 22,000 synthesized
  cells). Sign-off's size check, which holds each level to twice its
  planned cells, passes.
- Setup: the worst path (+33.5 ps at SS) carries eleven repair buffers
  between the full adders of one carry chain in the pair products, 314 ps
  of the path (`runs/hold_closure.rst`).
- Hold cells: the input registers hold about 1,200 cells more than the two
  delay cells a port that their 45 ps need at FF would take.
- Mutants: four survive in the tile and three at the top, because no output
  can see them. Each was run through the twelve runs beside the design and
  compared cycle by cycle (`doc/verification.rst`). The spectrum engine's
  stuck clock enable is seen by the own gating test, not by sign-off's bench.
- Estimates: SRAM timing rests on typical-only views with a 10% derate.
  Power and drop rest on a workload without cell delays, and on 2 mW a SRAM.
  The top's DRC runs on the windows that the sign-off command draws
  (135 of 672).
- Flow: the router reads hold at output ports 19 to 23 ps lower than
  sign-off at FF, so output hold is left to sign-off. The top's global route
  ended with 2 gcell edges over by one track each, which detailed routing
  cleared. The clock sections are trimmed on placement estimates only.
- Hand-off: one SDC a mode gives worst setup within 1.9 ps of the project's
  constraints (every port within 3.2 ps), since one reference register
  serves all three corners. The views check compares mode `func` only.
- Model: with the QPSK test signal the fine estimate reads 7 to 23
  frequency units high near zero residual, four gain settings dither within
  a few units, and with 16-QAM the tracking residual is about 960 units RMS
  at `M = 0` (`doc/plan.rst`, Loop filter). The 16-QAM figures are
  noise-free. From reset the loop holds for one acquisition check of 64
  windows before its first update, and a `CHECK` below 6 trades the
  false-lock margin with 16-QAM for speed.
- Bench: the loop audit covers only runs without a restart or manual word
  after frame 0, and no run makes a manual-mode decision that leaves TRACK.
  The gating test bounds the spectrum engine, the CORDIC and the loop
  filter by their own busy and done handshakes.
- No Vt swaps: SLVT is 0% at both levels.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the estimator,
  the floorplan and the clocking
- `doc/interface.rst`: ports, packets, registers, reset and the outcome where
  requests meet
- `doc/integration.rst`: views, abutment, pin order, clock, reset, scan and
  supply for the chip team
- `doc/design_review.rst`: the review findings and what covers each
- `doc/flow.rst`: the layout flow, its sizes and margins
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
design, bench, coverage and mutant checks at both levels, the clock gating
test and the bench's audit on changed copies of the RTL, each with its
negative cases, the reference model's checks, the tile and the top through placement, equivalence of the
tile's stitched netlist with its RTL, early sign-off at both levels, the
scan shift simulation, the floorplan check and the pin order check with
their negative cases.

Every result is rebuilt from committed files. `make` places both levels,
`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the own checks (`make own-checks`), and
`make handoff` writes the views for integration into `build/handoff/`. The
CI run took 26 minutes on this machine (clean clone of 92012e8) beside the
release run, and `make signoff` 108 minutes.
