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

Release 1.3.1 is commit 4c9137a. Both levels take their lane count from
one package (`rtl/cfo_config.sv`). At `LANES` = 8 its synthesized netlists
are those of release 1.3, byte for byte, and both bases match the digests
committed for 1.3.
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of it, beside the
working checkout so that the locked limits and the locked testbench were
compared in the same run, rebuilt the base of both levels, matched both to
the digests committed in `eco/`, ran the metal-only ECO on the top's base
and gave `SIGNOFF PASS` for `cfo_tile`, `alpheratz_cfo` (the base) and
`alpheratz_cfo_eco` (the ECO) with nothing open. Every own check passed,
`make handoff` wrote the views for integration from the ECO's layout, and
`make clock-power` and `make power-split` passed on that build
(`runs/release.rst`, Release 1.3.1). The macro handed off is revision 2: a
write to `PKT_ERRORS` clears the error counts, and `ID` reads
`0xCF0A0208`. SRAM timing rests on their typical-only views with a 10%
derate, so it is an estimate.

Release 1.3 is commit 7c47f8b, signed off the same way, with the same
sign-off figures (`runs/release.rst`, Release 1.3). Release 1.2 is commit
72dd314, signed off the same way without an ECO
(`runs/release.rst`, Release 1.2).

Release 1.1 is commit 0e1139d and release 1.0 is commit 92012e8, both
signed off the same way (`runs/release.rst`). To rebuild one, clone the
repository beside the checkout that holds the locked files, check out its
commit and run `make signoff SIGNOFF_FLAGS=--release` there with an empty
`build/`.

## Release 1.3 against 1.2

The 1.3 base keeps 1.2's function, outline, pins, clock and constraints,
and adds 61 spare groups at the top and 25 in each tile (14 cells each:
NAND2, NOR2, XOR2, inverters, AOI21, OAI21, AO21, a buffer, a hold buffer, a
scan flop in its chain, and a tie pair) and 16 revision tie cells. The ECO
changes the top's metal only. The 1.3 figures are from the release run of
7c47f8b and CI on a clean clone of 7c47f8b beside it, except the flat
timing of the ECO, `make eco-timing` and `make eco-layers`, which were run
on the build folder of the release run of f0fe302, whose layouts are the
same (`runs/release.rst`).

| Figure | Release 1.2 (72dd314) | 1.3 base (7c47f8b) | 1.3 ECO (7c47f8b) | Target |
| --- | --- | --- | --- | --- |
| Sign-off | PASS, both levels | PASS, tile 28 and top 30 passed | PASS, 31 passed, `frozen` among them | PASS, `frozen` among the ECO's checks: met |
| Setup at SS | top +35.7, tile +48.5 ps | top +36.1, tile +51.6 ps | +36.1 ps | at least +20 ps: met |
| Hold at FF (SS, TT) | top +1.2, tile +5.0 ps | top +2.6 (+18.6, +10.0), tile +7.0 (+24.1, +13.5) ps | +2.2 ps (+18.5, +10.0), both modes | met, both modes: met |
| Hold cells, top and tile | 2,811 and 302 | 2,746 and 327 | no cell added | base not above 2,976 and 389: met |
| Power at TT | 112.37 and 9.838 mW | 112.72 and 9.870 mW | 112.74 mW | at most 121.6 and 10.07 mW: met |
| Insertion at SS, flat | 417.4 ps, skew 40.1 ps | 427.6 ps, skew 37.0 ps | 427.7 ps, skew 37.0 ps | base not above 429.4 ps; ECO within 2 ps of the base: met |
| Spares | none | 1.45% of cell area in the tile, 1.55% at the top; every cell within 12.5 um of a group in the tile and 20.7 um in the band | 15 spares used (AO21 3, INV 3, NAND2 5, NOR2 3, XOR2 1) and one cut-out inverter taken back; left: NAND2 117, NOR2 58, XOR2 60, INV 119, AOI21 61, OAI21 61, AO21 58, buffer, hold buffer and flop 61 each | about 1.5%; 15 um tile, 25 um band: met |
| Metal only | | | no cell added, removed, moved or resized; 59 nets rerouted, all of them the patch's; M2 to M7 and V1 to V6 changed; the tile's GDS is the base's | as stated: met |
| Function | locked bench, 12 runs | locked bench unchanged, `ID` 0xCF0A0108 | patched bench with `test=errors_clear`; RTL to routed netlist proved | as stated: met |
| Views | within 10 ps | tile views within 10 ps | hand-off views from the ECO's layout within 10 ps | within 10 ps: met |
| Cells without and with spares | 194,854 | 195,207 and 198,861 | as the base | |
| CI | 24.7 min, 17 steps | 28.9 min, 21 steps, clean clone of 7c47f8b | | |

The ECO record: 38 of 8,760 compare points differ, and the patch is 16 gates
and 38 pins reconnected against 365 gates in the new netlist's cones of
those points, with 4 base gates cut out. The revision takes two pin moves
and no gate. The mapping's largest distance is 71.0 um (limit 80 um, mean
24.5 um). The ECO applies 103 pin changes on 59 nets, routed on M2 to M5 in
a scratch session with every other net held. In the release run it took
4 min 41 s from the top's sign-off to the ECO's GDS, 126 s of it for the
patch and its proof and 19 s for the scratch routing. Timing before and
after, from the router's timer on each layout's extraction at FF: hold
+2.7 ps on the base and +2.3 ps on the ECO, setup at SS +36.1 ps on both;
at sign-off hold at FF went from +2.6 to +2.2 ps and setup stayed at
+36.1 ps. A rehearsal on the tile rebuilt one register's three-gate cone
on spare cells and passed sign-off's `frozen`, `equiv`, `rtl`, `lvs`, `drc`
and `slack` on the working build (`runs/release13.rst`, not released).

## Release 1.2 against 1.1 and 1.0

Release 1.2 recovers power at the causes that the power split names
(`runs/power_split.rst`), brings the hold cells back under 1.1's at their
causes, and proves both levels' netlists equal to their RTL at every
compare point, from the RTL to the stitched netlist and from there to the
routed one. The function, the outline, the pins, the clock and the
constraints are unchanged, and so is the locked testbench. The 1.2 figures
are from the release run of 72dd314, except CI, which ran on a clean clone
of 72dd314 beside that run.

| Figure | Release 1.0 (92012e8) | Release 1.1 (0e1139d) | Release 1.2 (72dd314) | Target for 1.2 |
| --- | --- | --- | --- | --- |
| Power at TT, macro | 128.05 mW | 128.15 mW | 112.37 mW | at most 121.6 mW: met |
| Power at TT, tile | 10.60 mW | 10.72 mW | 9.838 mW | at most 10.07 mW: met |
| Setup at SS, sign-off | top +33.5, tile +41.8 ps | top +35.8, tile +65.6 ps | top +35.7, tile +48.5 ps | at least +20 ps: met |
| Hold at FF, sign-off | top +9.9, tile +9.2 ps | top +1.9, tile +6.8 ps | top +1.2, tile +5.0 ps (SS +17.8 and +19.3, TT +7.6 and +9.2) | met at SS, TT and FF in both modes: met |
| Hold cells, top and tile | 4,330 and 528 | 2,976 and 389 | 2,811 and 302 | not above 2,976 and 389: met |
| Insertion at SS, flat | 443.6 ps, skew 31.3 ps | 429.4 ps, skew 43.3 ps | 417.4 ps, skew 40.1 ps | not above 429.4 ps, skew within 100 ps: met |
| Equivalence | partial at both levels | partial at both levels | RTL to stitched to routed proved at every compare point: tile 232 and 6,372, top 2,924 and 26,388 | proved at both levels: met |
| CI | 26 min, 17 steps | 27 min, 17 steps | 24.7 min, 17 steps, beside the release run | steps not grown: met |

The tile's own tree takes 121.9 to 128.7 ps and the top's path to the tile pins
231.2 to 248.9 ps at SS in flat timing, within the plan's 200 and 350 ps.

The four power attempts, each judged on a routed layout with the split and
sign-off's `power`:

| Attempt | Record | Before | After |
| --- | --- | --- | --- |
| 1. Sizing: the tile's setup margin derived from the measured gap to sign-off (30 ps where it was 50), power recovery after each setup repair | `runs/power_sizing.rst` | tile 10.716 mW | tile 10.562 mW |
| 2. SRAM clocks gated by their access enables | `runs/sram_clock_gating.rst` | SRAMs 12.84 mW, macro 128.15 mW | SRAMs 4.50 mW, macro 119.77 mW |
| 3. Tile activity: the fourth-power sample held at zero between beats, the lane sums registered at edge 6 in place of four products | `runs/tile_activity.rst` | tile 10.481 mW | tile 10.221 mW |
| 4. Symbol delay in two gated slots, edge 6 holding only the whole parts and rounding decisions, larger leaf clusters in the tile's tree, and the tile's chains by clock gate | `runs/symbol_delay.rst` | tile 10.437 mW | tile 9.838 mW |

The fourth attempt gave less in the symbol delay itself than the split had
estimated (1.391 to 1.284 mW against about 0.9 mW), since its slot mux,
its read register and its scan links cost back much of the clock that the
gates save. Three slots, which would have saved more, did not fit the
frozen outline. The rest of its gain is in the products, with the 112
registers that edge 6 no longer holds, and in the tile's clock tree, whose
leaves the builder had been filling only halfway (0.998 to 0.852 mW).

The hold cells (`runs/top_hold_cells.rst`, `runs/symbol_delay.rst`): the
top's first repair after the tree counted the input budgets from a
reference register picked on the bare tree, and read the far tiles'
sections up to 16 ps late on plain placement estimates. The repair now
reads estimates that follow the extraction rules, with the reference
picked again on the finished tree. In the tile, the slot registers behind
their gates took a hold cell at most scan links from or to an ungated
neighbour, so the chains now give each gated clock a stretch of its own.

Power of the largest items, mW at TT (`make power-split`, both from the
release runs):

| Item | 1.1 | 1.2 |
| --- | --- | --- |
| SRAMs' Liberty power, five | 12.835 | 4.508 |
| top: feeders | 6.884 | 6.639 |
| top: FFT (SRAMs apart) | 4.311 | 4.240 |
| top: clock tree | 3.851 | 3.853 |
| top: NCO | 1.466 | 1.400 |
| top's own cells, total | 32.419 | 23.661 |
| tile: lanes' products and sums | 4.834 | 4.394 |
| tile: sine and cosine tables | 1.974 | 1.936 |
| tile: symbol delay | 1.453 | 1.284 |
| tile: clock tree | 0.873 | 0.852 |
| tile: output register | 0.564 | 0.556 |
| tile, total | 10.716 | 9.838 |
| macro (own cells, eight tiles, 10 mW stated for the SRAMs) | 128.148 | 112.369 |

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

All figures are from the release run of 7c47f8b (`runs/release.rst`, Release 1.3), and the release run of 4c9137a (release 1.3.1) gave the same sign-off and own-check figures. The macro is the ECO's layout and the tile is the base's, which the ECO keeps; flat timing of the ECO was run on the build of f0fe302, whose layouts are the same.

| Target | Specification | Measured | From |
| --- | --- | --- | --- |
| Clock, setup | 941 ps at SS 0.63 V 100 C, 28 ps uncertainty, 5% derates | tile +51.6 ps, macro +36.1 ps; flat +36.1 ps | sign-off `slack`; `make flat-timing` |
| Hold | SS, TT and FF, 8 ps uncertainty | tile +7.0 ps, macro +2.2 ps (FF); flat +2.7 ps (FF) | sign-off `slack`; `make flat-timing` |
| Throughput | 64 symbols per cycle at full rate | 64 | bench `test=workload` |
| Latency | at most 10 cycles, equal on every lane | 9 on every lane and beat | bench `test=workload` |
| Clock latency | at most 595 ps: tile 200, top to the tile pin 350 | 427.7 ps; tile trees 122.3 to 126.6 ps, top to the tile pins 245.9 to 261.0 ps | `make flat-timing` at SS |
| Clock skew | 100 ps over all registers | 37.0 ps | `make flat-timing` at SS |
| Port registers | within 30 ps of their mean | 20.0 ps at SS and 17.7 ps at FF (sign-off), 21.4 ps (flat, SS) | sign-off `clocks`; `make flat-timing` |
| Tile boundary | boundary and strip registers within 20 ps | 10.1 ps at most | `make flat-timing` |
| I/O budgets | 330 ps data, 376 ps packets, from the mean arrival | met in both modes at every corner | sign-off `sdc`, `slack` |
| Vt mix | SLVT at most 32% of cells | 0% at both levels | `make check-targets` |
| Tile | about 3:1, 60% utilization, M1 to M5 | 113.35 x 39.42 um (2.88:1), 62.3%, 4,468 um2 of at most 4,700 | `make check-targets`, sign-off `routing`, `goals` |
| Macro outline | tall rectangle, channels within 12 um | 138.35 x 477.09 um, channels 10.26 um, 66,004 um2 of at most 68,200 | `make check-targets`, sign-off `goals` |
| Macro routing | signals to M7, M8 and M9 for power | met | sign-off `routing` |
| Static IR drop | 2% per rail: tile 0.3%, top 1.7%, 2 mW a SRAM | tile 0.23%, top 1.32% | sign-off `ir` |
| Power at TT | at most 121.6 mW for the macro and 10.07 mW for the tile (release 1.2) | macro 112.74 mW, tile 9.870 mW | sign-off `power` |
| Timing models | within 10 ps of the routed design | every port within 10 ps at SS, TT and FF | `make check-views`, `make check-handoff-views` |
| Cells | about 227,000 placed | 195,207 without spares and 198,861 with them (`LANES` = 8) | `make check-targets` |
| Function | bench, coverage, mutants, gate-level runs | 12 of 12 runs of the locked bench on the base, 12 of 12 of the patched bench (with `test=errors_clear`) on the ECO; lines and branches 99.4% on the ECO, 99.3% on the top's base and 100% in the tile; mutants 30 of 30 and 18 of 20 in all three | sign-off of all three configurations |
| Clock gating | on the estimator, full scan | 81 gates (twelve in the estimator, five at the SRAMs, eight in each tile), each enabled only within its schedule; over `test=acquire` the spectrum engine's clock runs on 83.5% of edges, the CORDIC's on 1.4%, the window-beat gates on 12.5% and each symbol slot gate on 50.0% (CI on 7c47f8b) | `make gating` |
| Estimator | no false lock at multiples of Rs/128 | 16-QAM and QPSK lock from all 31, and leave a lock one alias off at the next check | model `false_lock`, `settling`; bench `test=acquire` |

`LANES` was set to 8 from the first synthesis of both levels: eight tiles
plus the top came to 172,412 synthesized cells, the nearest of the legal
settings to the planned 227,000 (`runs/cell_counts.rst`).

## Closed for release 1.3.1

- Lane count: both levels take `LANES` from the package `cfo_config`, and
  the top stops at elaboration when its own `LANES` differs, since the
  hardened tiles' instances carry no parameter override. `make lanes` runs
  the macro at `LANES` = 6 with all symbols lit and with only the even
  tiles' estimator lane lit, and checks `PEAK_POWER`, `EST_ACQUIRE`,
  `STATUS` and every output beat. `make test-lanes` sees it fail with the
  tile's default back at 8, and sees the top stop without `CFO_LANES`.
- Interface timing: the frame start edge, a restart at a frame start, a
  pending manual word across a restart, and the cycles at which `ACCUM`
  and `GAINS` are read are stated in `doc/interface.rst`, and the plan and
  the model's README agree with them.

## Closed for release 1.3

- Spare cells in the base layers of both levels: 25 groups in the tile and
  61 at the top, 1.45% and 1.55% of the cell area, every cell within
  12.5 um of a complete group in the tile and 20.7 um in the band, the
  flops on the tree and in the chains. `make spare-report` gives them by
  region and kind, and `make test-spare-report` sees it fail with one group
  taken out.
- Revision cells: `ID[15:8]` comes from 16 tie cells kept by synthesis, so
  the revision changes in metal alone.
- The base signed off and its digests committed (`eco/`). The ECO stops on
  a base that differs, and `make test-base-digest` sees it stop on a cell
  moved by one site.
- The first functional change as a metal-only ECO by scripted stages
  (`make eco-final`): the patch found against the routed base, mapped onto
  free spares, only the patch nets routed in a scratch session and spliced
  back. Its sign-off configuration passes with `frozen` (no cell changed,
  the rerouted nets are the patch's), and the own proofs show the routed
  ECO equal to the patched RTL with `scan_en` held low.
- A rehearsal on the tile's spares (`make rehearsal`) passed sign-off's
  `frozen`, `equiv`, `rtl`, `lvs`, `drc` and `slack`, not released.
- The review findings 13 to 17 each have their run or test
  (`doc/design_review.rst`).

## Closed for release 1.2

- Power at both levels, at the causes that `make power-split` names: the
  macro from 128.15 to 112.37 mW and the tile from 10.72 to 9.838 mW, in
  the four attempts above. `make test-power-split` sees the split fail on
  a register in no unit and on a row cut short.
- The hold cells back under 1.1's, at their causes: 2,811 in the top and
  302 in the tile, with hold met at SS, TT and FF in both modes.
- Equivalence down to the routed netlists. `make tile-equivalence-routed`
  and `make top-equivalence-routed` prove each level's `final.v` equal to
  its stitched netlist with `scan_en` held low, registers paired by name
  and nothing guessed or dropped but the fill and tap cells, which have no
  pins. With the proofs of the stitched netlists against the RTL, RTL to
  routed is proved at both levels, and all four run among the own checks
  of every release build (`runs/equivalence.rst`). `make test-equivalence`
  and `make test-equivalence-routed` change one gate chosen by a rule on
  the current netlist (the first gate with a twin of the other function in
  the cone of a named register) and see each proof fail at that register.
- The tile's clock tree, which had risen from 0.873 to 0.998 mW with
  half-filled leaves, is at 0.852 mW with the builder's clusters set to 64
  registers.
- Stage stamps read a SPEF without its `*DATE` line, so an extraction that
  is redone with the same result no longer redoes the stages after it.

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

- Other lane counts: the macro is hardened at `LANES` = 8 only. At 6 and 7
  the RTL has been simulated, not synthesized or laid out. `make lanes`
  runs `LANES` = 6, and `LANES` = 7 passed the same bench in a build by
  hand that is not a make target. That bench is not among the design
  description's runs, so sign-off's coverage and mutants do not count it.
- `GAINS` read: the ends of the span of frame cycles in which the decision
  reads `GAINS` (`doc/interface.rst`, Where requests meet) follow from the
  RTL's value ranges, and simulation reached them only with the loop
  filter's inputs forced. Random data gave cycles 94 to 97.
- Release runs of 1.3: the first, of 5b70b8b, stopped at the ECO's patch,
  whose RTL reference was written only by a later check (f0fe302 makes it
  a stage of its own). The second, of f0fe302, passed everything but
  `make clock-power`, which stopped on the spare gates' open outputs
  (fixed in 7c47f8b). Both are recorded in `runs/release.rst`.
- ECO sign-off reference: sign-off's `equiv` compares the routed ECO with
  the patched RTL synthesized again with the base's cells
  (`make eco-synth-full`). Against the synthesis in the spare kinds, from
  which the patch comes, it left 352 multiplier registers undecided, also
  at `patience = 4`. The own proofs cover the spare-kind synthesis.
- ECO bench: at the copy that takes the write, no dropped word or malformed
  packet can be counted at the clear's own edge, because the write's last
  word holds the input register then. The patched bench meets the nearest
  case, an error right behind the write, counted one edge later. That a
  count due at the clear's edge is lost rests on the RTL's priority and on
  the proofs, not on a run.
- ECO mapping: the patch gates near the south pins still reach 50 to 71 um
  to their spares (limit 80 um, the largest spacing of neighbouring
  groups). Three of the 11 groups added for reach sit in channels between
  tiles. The patch's cut points come from simulation and are made sound by
  the proofs alone.
- ECO layers: the new wires stay on M2 to M5, but the old wires of the
  patch nets come off up to M7, so M6, M7, V5 and V6 change too, and the
  new VIA12s at the spare pins count as M1 changes in sign-off.

- Insertion: the target of 360 ps set for 1.1 is still missed (427.6 ps
  on the 1.3 base and 427.7 ps on the ECO in flat timing at SS, 417.4 ps in
  1.2), for the reasons given under Release 1.1 against 1.0. The 1.3 base
  is 1.8 ps inside the 429.4 ps bound.
- Carry chains: repair buffers between full adders on the worst paths at
  SS, missed in 1.1 (330 on the 100 worst paths), were not counted again.
- Hold margins are thin at FF: in 1.2 the top met hold by 1.2 ps at an SRAM
  data input (`u_est.u_cap0.u_ram/wd_in[27]`) and the tile by 5.0 ps at a
  lane's port register (2.6 and 7.0 ps on the 1.3 base, 2.3 ps at the top
  after the ECO before sign-off), since each stage repairs to its own margin alone. The
  top's count moves in steps with each tile view (3,188 cells on the slot
  tile with chains by location, 2,811 with chains by gate) because the
  inputs of a tile section need nearly the same delay, and the tree stage's
  7 ps margin does not cover the p99 gap to sign-off on this layout. The
  global route stage still reads the constraints before its parasitics
  exist. The margins were not derived again.
- Equivalence: sign-off's `rtl` check is still not a full proof. It leaves
  395 of the tile's 4,813 compare points (the lanes' sine and cosine) and
  634 of the top's 20,477 (the pair products) to 20,000 random cycles. The
  own proofs cover every compare point, but with `scan_en` held low and the
  scan outputs taken off, so the scan path itself is proved by neither;
  the scan shift simulation flushes every chain. A changed gate in the
  pair products makes the top's proof end with no answer rather than a
  named difference, so the negative tests change gates in the NCO and a
  lane's phase. The routed proofs read the SS Liberty only.
- Symbol delay: the slots save less than estimated (1.284 mW left in the
  unit), and why the tree builder left the tile's leaves half filled with
  its own cluster size was not found.
- Cells: the tile has 19,160 against the planned 26,000 and the top
  41,574 of its own against 19,000. Sign-off's size check, which holds
  each level to twice its planned cells, passes.
- Mutants: two control mutants survive at each level. The tile's are
  `reset_n` stuck at 1 in the window tags, and the top's a write enable
  stuck at 1 in the logic of `u_fft0.read_pending` and an inverted reset
  branch of `window_check_use`. They were not run through the bench beside
  the design in this release, so whether an output can see them was not
  settled again. The spectrum engine's stuck clock enable is seen by the
  own gating test, not by sign-off's bench.
- Estimates: SRAM timing rests on typical-only views with a 10% derate.
  Power and drop rest on a workload without cell delays, and on 2 mW a
  SRAM. The top's DRC runs on the windows that the sign-off command draws.
- Flow: the router reads hold at output ports lower than sign-off at FF,
  so output hold is left to sign-off. The trim after routing judges each
  group once, and the tree stage still trims on placement estimates.
- Hand-off: one SDC a mode, with one reference register for all three
  corners. The views check compares mode `func` only.
- No Vt swaps: SLVT is 0% at both levels.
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
- `eco/`: the ECO's patches of the RTL and the testbench, its make
  includes and the committed digests of both bases
- `runs/`: the run table (`runs/README.rst`) and records, the 1.3 work in
  `runs/release13.rst`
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
design, bench, coverage and mutant checks at both levels, the ECO
configuration's lock, design and bench on the patched copy, the clock
gating test, the bench's audit on changed copies of the RTL and the bench
at `LANES` = 6, each with its negative cases, the reference model's checks,
the tile and the top through placement, equivalence of the tile's stitched netlist with its RTL,
early sign-off at both levels, the scan shift simulation, the spare report,
the floorplan check and the pin order check, and the negative cases of the
spare report, the ECO mapper, the scan shift, the floorplan and the pin
order checks.

Every result is rebuilt from committed files. `make` places both levels,
`make signoff` builds both bases from a clean checkout to GDS and signs
each off, matches them to the committed digests, runs the ECO and signs it
off, and then runs the own checks (`make own-checks`). `make handoff` writes
the views for integration, from the ECO's layout, into `build/handoff/`.
The CI run took 14 minutes on this machine (clean clone of ccce1fb, 23
steps) beside the release run of 4c9137a, and `make signoff` on 4c9137a
72 minutes.
`make clock-power` measures the clock network's power on a routed build
whose sign-off run holds its activity (`runs/clock_power.rst`).
