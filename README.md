# Alpheratz-CFO

Alpheratz-CFO removes the carrier frequency offset from one channel of a
dual-polarization coherent receiver. It derotates 64 symbols per clock (32 per
polarization, 34 GBd at 1.0625 GHz) on a 1,024-bit stream, estimates the
residual offset from the fourth power of its own output, and corrects its
frequency word in a loop. It is hardened on ASAP7 as a macro with two levels:
the derotator tile `cfo_tile`, placed eight times, and the top
`alpheratz_cfo`, which holds the feeder strips, the NCO, the estimator with
its five SRAMs and the configuration packet node.

<img src="runs/alpheratz_cfo_placed.png" alt="placed macro" width="160">

The design is **not signed off**. Both levels are placed and meet setup at
the slow corner with ideal clocks; clock trees, routing and the full sign-off
runs are in progress, and every open item is listed below and in
`signoff/pending` once it has been measured.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | 941 ps at SS 0.63 V 100 C | placed, ideal clocks: tile +59.5 ps, top +18.7 ps WNS | runs/placement_trial.rst, 84767e1 |
| Throughput | 64 symbols per cycle at full rate | 64 | bench `test=workload`, sign-off bench, 1890f62 |
| Latency | at most 10 cycles, equal on every lane | 9 on every lane and beat | bench `test=workload`, 1890f62 |
| Cells | about 227,000 placed | 185,422 placed, taps left out (`LANES` = 8) | runs/cell_counts.rst, 84767e1 |
| Tile | about 3:1, 60% utilization, M1 to M5 | 113.35 x 39.42 um (2.9:1), 60.9% | runs/placement_trial.rst, 84767e1 |
| Macro outline | tall rectangle | 138.35 x 475.47 um | runs/placement_trial.rst, 84767e1 |
| I/O budgets | 330 ps data, 376 ps packets | constraints in place; early sign-off passes | CI, 1890f62 |
| Clock latency, skew | 595 ps, 100 ps | not yet measured (no clock tree at the top) | |
| SLVT share | at most 32% | not yet measured | |
| Static IR drop | 2% per rail (0.3% tile, 1.7% top) | not yet measured | |
| Timing models | within 10 ps of the routed macro | not yet measured | |
| Function | testbench, coverage, mutants | 12 of 12 runs pass; coverage 99.4% lines and branches; mutants caught 29 of 30 and 19 of 20 | sign-off `--only bench,coverage,mutants` at the top |

`LANES` was set to 8 from the first synthesis of both levels: eight tiles
plus the top come to 172,412 synthesized cells, the nearest of the legal
settings to the planned 227,000 (runs/cell_counts.rst).

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, the estimator,
  the floorplan and the clocking
- `doc/interface.rst`: ports, packets, registers, reset and the outcome where
  requests meet
- `doc/design_review.rst`: the review findings and what covers each
- `doc/flow.rst`: the layout flow and its sizes
- `doc/verification.rst`: the testbench, the model and the checks
- `runs/`: the run table and records
- `tools/README.rst`: the tools, their versions and which runs each step

## Tools

The project needs the installed sign-off command `signoff`, the design tools
named in `tools/README.rst` (synthesis, place and route, simulation and
equivalence), Verilator, OpenROAD, Yosys, KLayout and Python 3 with numpy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a
`SIGNOFF PASS` of `signoff run` counts as signed off.

## Test command

```
bash .ci/run
```

It installs what it uses and runs `make ci`: the sign-off command's lock,
design, bench and mutant checks at both levels, the reference model's checks,
the tile and the top through placement, equivalence of the tile's stitched
netlist with its RTL, early sign-off at both levels, the scan shift
simulation and the floorplan check with their negative cases. It took
11 minutes on 15 cores.

`make` rebuilds every result from committed files: `make place` for both
levels through detailed placement, `make bench`, `make model-check`.
