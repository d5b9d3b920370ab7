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

Release 1.1 is commit 0e1139d. `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of it, beside the working checkout so that the locked limits
and the locked testbench were compared in the same run, gave `SIGNOFF PASS`
for `cfo_tile` and for `alpheratz_cfo` with nothing open, every own check
passed, and `make handoff` wrote the views for integration
(`runs/release.rst`). SRAM timing rests on their typical-only views with a
10% derate, so it is an estimate.

Release 1.0 is commit 92012e8, signed off the same way (`runs/release.rst`,
Release 1.0). To rebuild it, clone the repository beside the checkout that
holds the locked files, check out 92012e8 and run `make signoff
SIGNOFF_FLAGS=--release` there with an empty `build/`.

## Release 1.2 work, not declared

Release 1.2 recovers power at the causes that the power split names
(`runs/power_split.rst`), and proves both levels' netlists equal to their
RTL at every compare point. The work is committed, but 1.2 is not
declared: no clean-clone release run (`make signoff
SIGNOFF_FLAGS=--release`) and no `make handoff` were made on it. The
figures of the 1.2 column come from the working tree's build of
9a2adbf: a full sign-off run of the tile with `--record`, a run of the top's `power`, `slack`, `clocks` and `electrical` checks that had written its power table but not yet its verdict when this was written,
`make flat-timing`, `make tile-equivalence` and `make top-equivalence`.

| Figure | Release 1.0 (92012e8) | Release 1.1 (0e1139d) | 1.2 work (9a2adbf) | Target for 1.2 |
| --- | --- | --- | --- | --- |
| Power at TT, macro | 128.05 mW | 128.15 mW | 117.39 mW (top own 23.90, 8 tiles, 10.0 stated for the SRAMs) | at most 121.6 mW: met |
| Power at TT, tile | 10.60 mW | 10.72 mW | 10.437 mW (SIGNOFF PASS) | at most 10.07 mW: missed |
| Setup at SS, sign-off | top +33.5, tile +41.8 ps | top +35.8, tile +65.6 ps | tile +49.9 ps (sign-off); top +35.0 ps (flat timing) | at least +20 ps |
| Hold, sign-off | met | met | tile +9.3 ps (sign-off); flat +14.5, +7.0 and +3.5 ps at SS, TT and FF | met at SS, TT and FF |
| Hold cells | 4,330 and 528 | 2,976 and 389 | top 3,161 (missed), tile 330 | not above 1.1's |
| Insertion at SS, flat | 443.6 ps | 429.4 ps, skew 43.3 ps | 410.7 ps, skew 29.4 ps, port registers within 11.2 ps | not above 1.1's, skew within 100 ps |
| Equivalence | partial at both levels | partial at both levels | every compare point proved: tile 226 of 226, top 2,924 of 2,924 | every compare point |

The three attempts, each judged on a routed layout with the split and
sign-off's `power`:

1. Sizing (`runs/power_sizing.rst`). The tile's setup margin was derived
   from the measured gap between the flow's timing and sign-off's (5.9 ps
   at most on global routes, so 30 ps where it was 50), and power
   recovery follows each setup repair. The tile went from 10.716 to
   10.562 mW, with its hold cells from 389 to 399 on that layout.
2. SRAM clocks gated by their access enables (`runs/sram_clock_gating.rst`).
   The SRAM views charge their clock pin on every edge, whatever `ce_in`
   is, and the workload accesses them in 11 to 47% of the cycles. On a
   routed top with the 1.1 tile the five SRAMs went from 12.84 to 4.50 mW
   and the macro from 128.15 to 119.77 mW.
3. Tile activity and registers (`runs/tile_activity.rst`). The
   fourth-power unit's sample is held at zero between window beats, and
   each lane registers its two sums of products at edge 6 in place of the
   four products, 256 registers fewer in a tile. With the sizing, the
   tile went from 10.481 to 10.221 mW.

The tile's target is missed by 0.37 mW. Most of what remains is the
lanes' products (37.6% of the tile in 1.1), their sine and cosine tables
(18.4%) and the symbol delay registers (13.6%), which the split names and
which need a change of the lane's structure, such as a symbol delay in
slots written in turn, not tried here.

Power of the largest items, mW at TT (`make power-split`; 1.1 from its
release run, 1.2 from the working tree's build of 9a2adbf):

| Item | 1.1 | 1.2 work |
| --- | --- | --- |
| SRAMs' Liberty power, five | 12.84 | 4.51 |
| tile: lanes' products and sums | 4.834 | 4.692 |
| tile: sine and cosine tables | 1.974 | 1.959 |
| tile: symbol delay | 1.453 | 1.391 |
| tile: clock tree | 0.873 | 0.998 |
| tile: fourth power, stage 8 | 0.206 | 0.045 |
| tile, total | 10.716 | 10.437 |
| top's own cells, total | 32.419 | 23.897 |

The top's own cells are taken from that run's instance table, and the macro
is added up as the split adds it (own cells, eight tiles at the tile's
figure, 2 mW a SRAM). The top's hold cells rose with the SRAM gates (the
input registers took 504 more on the first layout with them, cause not
found), so that target is missed. The targets table below still holds the
figures of the release run of 1.1.

## Release 1.1 against 1.0

Release 1.1 recovers part of what the clock tree and the timing repairs
cost, with the function, the outline, the pins and the RTL unchanged.
Figures of 1.1 are from its release run, except the clock power rows,
which `make clock-power` measured on the working tree's build of 0e1139d,
whose sign-off power figures the release run repeated.

| Figure | Release 1.0 (92012e8) | Release 1.1 (0e1139d) | Target for 1.1 |
| --- | --- | --- | --- |
| Insertion at SS, flat | 443.6 ps | 429.4 ps, skew 43.3 ps | at most 360 ps: missed |
| Top's path to the tile pins, flat at SS | 275.4 to 282.5 ps | 249.4 to 264.1 ps | within 350 ps |
| Tile trees, flat at SS | 124.1 to 130.9 ps | 112.8 to 117.6 ps | within 200 ps |
| Top hold cells | 4,330 | 2,976 | at most 3,000 |
| Tile hold cells | 528 | 389 | at most 400 |
| Power at TT, sign-off | top 128.05 mW, tile 10.60 mW | top 128.15 mW, tile 10.72 mW | lower: missed at both |
| Clock network at TT (`make clock-power`) | tile 2.968 mW (28.0%), top's own 9.600 mW (29.3%), macro 33.34 mW (28.4%) | tile 2.998 mW (28.0%), top's own 9.382 mW (29.2%), macro 33.37 mW (28.3%) | |
| Repair buffers between full adders, 100 worst paths at SS | 363, eleven on the worst path | 330, six on the worst path | none: missed |
| Setup at SS, sign-off | top +33.5 ps, tile +41.8 ps | top +35.8 ps, tile +65.6 ps | not lower |
| Hold at FF, sign-off | top +9.9 ps, tile +9.2 ps | top +1.9 ps, tile +6.8 ps | met |

The misses and what limits them:

- Insertion: four tree layouts were routed, and a trim on the extracted
  wires follows the tree (`runs/alpheratz_cfo_tree.rst`). The far tiles
  reach their pin through root, repeater, leg, leg repeater and tap, about
  250 ps, and the tile adds 113 to 118 ps. The estimator's gated registers
  sit behind the gate and up to four levels of tree, and the trim keeps
  the capture's write gate 20 ps and the window gate 11 ps past the mean
  to hold their paths above 35 ps of setup.
- Power: the top's own cells fell from 32.78 to 32.09 mW in the clock power
  session, but the tile rose by 0.12 mW, eight times over. The tile's
  setup repair to a 50 ps margin after its new tree upsized cells (the
  registers' internal power went from 3.30 to 3.46 mW) and outweighed the
  139 hold cells and the lighter tree that it saved. At the top, about
  4,900 buffers for slew and load took much of the place of the 4,900
  setup-repair buffers that the placer no longer put in. No attempt was
  made on power beyond these.
- Carry chains: three changes were tried at the placer's and the repair's
  passes (`runs/alpheratz_cfo_tree.rst`, Carry chains). The repair before
  routing sizes and buffers every path together, met or not, and
  restricting it to failing paths left the scan return paths 305 ps short.
  The adders' structure was not changed.

## Targets and results

All figures are from the release run of 0e1139d (`runs/release.rst`).

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Clock, setup | 941 ps at SS 0.63 V 100 C, 28 ps uncertainty, 5% derates | tile +65.6 ps, top +35.8 ps; flat +35.8 ps | sign-off `slack`; `make flat-timing` |
| Hold | SS, TT and FF, 8 ps uncertainty | tile +6.8 ps, top +1.9 ps (FF); flat +2.0 ps (FF) | sign-off `slack`; `make flat-timing` |
| Throughput | 64 symbols per cycle at full rate | 64 | bench `test=workload` |
| Latency | at most 10 cycles, equal on every lane | 9 on every lane and beat | bench `test=workload` |
| Clock latency | at most 595 ps: tile 200, top to the tile pin 350 | 429.4 ps; tile trees 112.8 to 117.6 ps, top to the tile pins 249.4 to 264.1 ps | `make flat-timing` at SS |
| Clock skew | 100 ps over all registers | 43.3 ps | `make flat-timing` at SS |
| Port registers | within 30 ps of their mean | 14.6 ps at SS and 10.7 ps at FF (sign-off), 18.2 ps (flat, SS) | sign-off `clocks`; `make flat-timing` |
| Tile boundary | boundary and strip registers within 20 ps | 10.7 ps at most | `make flat-timing` |
| I/O budgets | 330 ps data, 376 ps packets, from the mean arrival | met in both modes at every corner | sign-off `sdc`, `slack` |
| Vt mix | SLVT at most 32% of cells | 0% at both levels | `make check-targets` |
| Tile | about 3:1, 60% utilization, M1 to M5 | 113.35 x 39.42 um (2.88:1), 63.4%, 4,468 um2 of at most 4,700 | `make check-targets`, sign-off `routing`, `goals` |
| Macro outline | tall rectangle, channels within 12 um | 138.35 x 477.09 um, channels 10.26 um, 66,004 um2 of at most 68,200 | `make check-targets`, sign-off `goals` |
| Macro routing | signals to M7, M8 and M9 for power | met | sign-off `routing` |
| Static IR drop | 2% per rail: tile 0.3%, top 1.7%, 2 mW a SRAM | tile 0.29%, top 1.57% | sign-off `ir` |
| Timing models | within 10 ps of the routed design | every port within 10 ps at SS, TT and FF | `make check-views`, `make check-handoff-views` |
| Cells | about 227,000 placed | 193,790 (`LANES` = 8) | `make check-targets` |
| Function | bench, coverage, mutants, gate-level runs | 12 of 12 runs; 99.3% lines and branches; mutants 29 of 30 and 18 of 20 | sign-off at the top |
| Clock gating | on the estimator, full scan | 60 gates, each enabled only within its schedule; over `test=acquire` the spectrum engine's clock runs on 83.5% of edges, the CORDIC's on 1.4%, the window-beat gates on 12.5% (CI on 0e1139d) | `make gating` |
| Estimator | no false lock at multiples of Rs/128 | 16-QAM and QPSK lock from all 31, and leave a lock one alias off at the next check | model `false_lock`, `settling`; bench `test=acquire` |

`LANES` was set to 8 from the first synthesis of both levels: eight tiles
plus the top came to 172,412 synthesized cells, the nearest of the legal
settings to the planned 227,000 (`runs/cell_counts.rst`).

## Closed for release 1.1

- Clock power measured: `make clock-power` gives the clock network's power
  at TT on the sign-off workload (tree cells, clock gates, registers' clock
  pins, wires and pin loads) and the hold and repair cells' power and area
  by class, for the tile, the top's own cells and the whole macro, and
  `make test-clock-power` sees it fail on an activity file without the
  clock pins, a stray line and a missing file (`runs/clock_power.rst`).
- The top's tree (`runs/alpheratz_cfo_tree.rst`): the trunk splits halfway
  into two repeaters that drive the legs, without a centre buffer that saw
  the trunk's 141 to 151 ps edge and drove all eleven legs. Legs over
  180 um get a repeater halfway, the estimator's twelve clock gates hang on
  a tap of their own, and after routing the sections are evened out once
  more on the extracted wires. The mean clock arrival at SS fell from 400.1
  to 373.8 ps (sign-off), the top's path to the tile pins from 275 to 283 ps
  to 249 to 264 ps, and the pair product's clock gates came within a few ps
  of each other, where they had been 64 ps apart on the worst path of 1.0.
- The tile's tree in three levels (`runs/cfo_tile_tree.rst`): 112.8 to
  117.6 ps, with setup at SS +65.6 ps at sign-off.
- Hold cells at their cause: the router's hold repair also padded every
  end within a reserve of its own, stage after stage, on top of margins
  that already cover the gap to sign-off. Each stage now repairs to its
  margin alone. The top holds 2,976 hold cells and the tile 389, with hold
  met at SS, TT and FF in both modes. The tile's margins were derived again
  on its new tree (10 and 8 ps), the top's kept (7, 8 and 1 ps).
- The top's placement no longer lets the placer's own timing repair into
  the netlist, which had buffered about 9,700 nets of the adders (18.6%
  more area) while their cells lay apart, and its setup repair after the
  detailed placement ends once no end misses by more than 1 ps.
- The testbench is locked with the limits (`tb/pending` copied in from the
  lock), and `lock` passes with it in the release run. The sign-off record
  was renewed on the final layout.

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

- Release 1.2 is not declared (see Release 1.2 work). Its tile misses the
  power target (10.437 against 10.07 mW) and its top the hold cell target
  (3,161 against 2,976). The top's full sign-off run, the record of its
  figures (`runs/signoff.csv` still holds 1.1's top rows), `make handoff`,
  the own checks other than flat timing and the equivalence proofs, and
  the clock power of the 1.2 work were not run.

- Targets missed, each after the attempts recorded in
  `runs/alpheratz_cfo_tree.rst`: the insertion (429.4 ps against 360 ps),
  lower power at both levels (top 128.15 mW, tile 10.72 mW) and no repair
  buffer between full adders on the 100 worst paths (330 remain, six on the
  worst path). What limits each is given above, under Release 1.1 against
  1.0.
- Equivalence: sign-off's `rtl` check is still not a full proof. On the
  1.2 work's tile 444 of its 5,143 compare points (the lanes' sine and
  cosine) rest on 20,000 random cycles, as 623 of 5,911 did in 1.1. The
  own proofs (`make tile-equivalence`, `make top-equivalence`,
  `runs/equivalence.rst`) prove every compare point of both levels'
  stitched netlists, but not the netlists after the tree, the repairs, the
  trim and the ECO. A changed gate in the pair products makes the top's
  proof end with no answer rather than a named difference, so
  `make test-equivalence` changes a gate in the NCO, and it names that gate
  of 1.1's netlist: after a new synthesis it fails at its own guard until
  another gate is named.
- Cells: the tile has 19,039 against the planned 26,000 and the top
  41,478 of its own against 19,000, because the first synthesis came out
  smaller than planned and the estimator larger (about 22,000 synthesized
  cells). Sign-off's size check, which holds each level to twice its
  planned cells, passes.
- Hold: the top meets hold at FF by 1.9 ps at sign-off, against 9.9 ps in
  1.0, since the ECO repairs to its 1 ps margin alone. About a tenth of the
  data inputs keep one hold cell more than they need, put in by the repair
  after the tree on placement parasitics, which no later stage takes back.
- Mutants: four survive in the tile and three at the top, as in 1.0,
  because no output can see them. Each was run through the twelve runs
  beside the design and compared cycle by cycle (`doc/verification.rst`).
  The spectrum engine's stuck clock enable is seen by the own gating test,
  not by sign-off's bench.
- Estimates: SRAM timing rests on typical-only views with a 10% derate.
  Power and drop rest on a workload without cell delays, and on 2 mW a SRAM.
  The top's DRC runs on the windows that the sign-off command draws
  (135 of 672).
- Flow: the router reads hold at output ports lower than sign-off at FF,
  so output hold is left to sign-off. The top's global route ends with 8
  gcell edges over by one track each (2 in 1.0), which detailed routing
  clears. The trim after routing judges each group once, without timing
  again after a delay buffer is taken out, and the tree stage still trims
  on placement estimates. The three-level tile tree rests on the tree
  builder's choice at 50 ps of slew.
- Hand-off: one SDC a mode, with one reference register for all three
  corners. The views check compares mode `func` only.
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
  filter by their own busy and done handshakes. The bench is locked, and
  no fault of its own was found in this release.
- Drop: the tile's worst rail drops 0.29% against its 0.3% share (0.23% in
  1.0), at a leaf buffer of the new tree.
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
CI run took 27 minutes on this machine (clean clone of 0e1139d) beside the
release run, and `make signoff` 103 minutes. `make clock-power` measures
the clock network's power on a routed build whose sign-off run holds its
activity (`runs/clock_power.rst`).
