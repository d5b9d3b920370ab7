Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it (normal operation, limits, errors and mode changes)
and recomputing its budgets. Every finding below showed a failing case, and
the plan was changed to remove it. The last column names the test or run that
covers the fix, and whether it is in place yet. Where a row names
``runs/release.rst``, the run is the release run of commit 0e1139d
(release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A packet taken at hop count 0 left with hop 0, so every copy north of
       it took it again: a write to copy 1 landed in copies 1 to 3, and a read
       of copy 0 returned copy 3's value.
     - serious
     - Every copy decreases the hop count of every header; a taken packet
       leaves with 15.
     - Bench run ``test=registers`` (hop 0, 1, 3 and 15 through one copy);
       ``make chain`` (four copies, each written and read through the chain).
   * - 2
     - With one fourth-power sample per beat both the FFT and the beat-spaced
       product were ambiguous beyond +-Rs/256 (133 MHz at 34 GBd). At 500 MHz
       the loop settled on -31 MHz, and at 1.0625 GHz both estimates read
       zero.
     - serious
     - Tiles ``2i`` and ``2i+1`` raise adjacent symbols (``est_last``), the
       top sums the lag-1 product ``a``, and acquisition on its angle covers
       +-Rs/8. The coarse stage takes the FFT alias nearest the acquisition
       estimate.
     - Model analysis of settling across +-Rs/8 including every multiple of
       Rs/128 and a point outside (``make model-check``); bench run
       ``test=acquire`` from 1 GHz.
   * - 3
     - The update from one accumulation period used captures taken with the
       old ``freq``. With M = 1 and unit gain the residual cycled with a
       period of six updates, and with M = 0 it diverged. A packet write of
       ``freq`` could split a capture into two tones.
     - serious
     - A new ``freq`` applies only at a frame start; windows taken with an
       older word are discarded and the period restarts. The loop delay is
       ``2^M + 2`` frames and the gains are chosen with it.
     - Model step responses at every M and gain (``make model-check``); bench
       run ``test=manual_write`` (a write in mid-window and one colliding with
       a loop update).
   * - 4
     - A copy reset in the middle of a packet dropped its data word, and the
       next packet's last word completed the first packet's header, so the
       next copy wrote the wrong register.
     - serious
     - Words outside a frame are dropped, a gap ends a packet as malformed, a
       write applies only on a complete packet, and a copy leaving reset drops
       its input until the next first word.
     - Bench runs ``test=reset`` (reset in each cycle of a packet) and
       ``test=malformed`` (every malformed form, each followed by a good
       packet).
   * - 5
     - ``|X|^2 + |Y|^2`` of 16-bit FFT outputs reaches 2^32 in one frame, so
       the saturating power sum clipped after a few frames, and three clipped
       bins gave a zero interpolation denominator.
     - serious
     - Each frame adds ``(|X|^2 + |Y|^2) >> (M + 1)``; a zero denominator
       gives an offset of 0; a tie takes the lowest bin.
     - Model analysis of a full-scale tone at M = 7; bench run
       ``test=period_m7``.
   * - 6
     - The 8 um register strips beside the tiles formed rows shorter than the
       stock tap rule fills, so 2,048 port registers had no well tap within
       30 um.
     - serious
     - The floorplan script places taps in every row segment and the
       floorplan check counts them. Strips are 10 um.
     - Early sign-off on the placed top in CI, ``scripts/check_floorplan.py``,
       and sign-off ``placement`` on the routed top (passes).
   * - 7
     - Feeder and tile boundary registers face each other with no logic. With
       the tile 85 ps late, all 1,025 input pairs missed hold by about 77 ps
       at FF, about 6,000 delay cells.
     - serious
     - Port registers within 30 ps of their mean, each tile's boundary
       registers and the strip next to it within 20 ps, the top's tree
       allows for the tile's insertion delay, and remaining hold buffers are
       counted in the top's cells.
     - ``make flat-timing`` (boundary alignment and the hold of every
       boundary pair per tile at SS, TT and FF) and sign-off's ``clocks``
       check at the top; both pass (``runs/release.rst``).
   * - 8
     - The 595 ps insertion limit was not split. A stock tile tree of 400 to
       480 ps plus about 231 ps in the top came to 631 to 711 ps.
     - serious
     - Tile tree 200 ps, top to tile pin 350 ps, both at SS; the tile clock
       pin sits at the middle of the north edge and an NDR M7 trunk runs up
       the column. The split was re-derived from the routed tree, where the
       candidate 1582a3b read 124.1 to 130.9 ps in the tile trees and 275.4
       to 282.5 ps to the tile pins against the first split of 280 and 270 ps.
     - ``make flat-timing``: insertion to every register at SS, the tile's
       tree and the top's path to each tile pin; passes
       (``runs/release.rst``).
   * - 9
     - The tile's run fed its M5 pins along their whole length and the top's
       run put the tile's current on those pins, so the drop along M5
       between M6 crossings was counted by neither (about 2.3%).
     - serious
     - M6 straps cross the tiles at 10 um pitch or less, the tile's run is fed
       only at those crossings, the split is 0.3% tile and 1.7% top, and the
       top is fed under bump-sized areas at 50 um pitch or less.
     - Sign-off ``ir`` at both levels with those feed points; passes
       (``runs/release.rst``).
   * - 10
     - Broadcast registers in the channels, which the pipeline table left out,
       would derotate each beat with the previous beat's phase or add a tenth
       stage.
     - minor
     - No pipeline stage in the channels; the band drives the tile pins
       directly. Latency stays 9.
     - Bench run ``test=workload`` (latency figure, equal on every lane) and
       ``test=gaps``.
   * - 11
     - Every fakeram has its pins on its west edge, so in one row four SRAMs
       faced the blocked side of a neighbour.
     - minor
     - Mirrored pairs around shared 8 um pin channels open to the logic.
     - ``scripts/check_floorplan.py`` (orientations); the top routes with
       no violation (``runs/alpheratz_cfo_route.rst``).
   * - 12
     - The fakeram Liberty views are typical only, so sign-off derates them
       10%, leaving about 600 ps after a read.
     - minor
     - SRAM read data is registered in the wrapper before logic; SRAM timing
       at SS and FF is marked as an estimate.
     - Sign-off ``slack`` at SS, TT and FF on the routed top, with the SRAM
       figures marked as estimates; passes (``runs/release.rst``).

Second review
-------------

A second reading of the plan worked two more cases through it. One held, and
the plan was changed:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With 16-QAM the fourth powers of beat-spaced symbols alias every
       Rs/128 (266 MHz), not Rs/32. At a residual of a whole alias ``d`` has
       no angle and the spectrum no tone, so only ``a`` shows it, and one
       window of ``a`` reads with about 74,000 units RMS against the 2^16
       that tell the aliases apart. The loop left acquisition on single
       windows, jumped between aliases at ``M = 0`` and never stayed in
       TRACK, and a lock one alias off would have held, since TRACK never
       looked at ``a`` with enough windows. The tests used QPSK and multiples
       of Rs/32 only.
     - serious
     - An acquisition check sums ``a`` over ``2^N`` complete windows
       (``ACCUM.CHECK``, 6 after reset). Periods in acquisition without a
       check are held. The loop leaves acquisition only on a check, keeps
       taking checks in TRACK, and goes back to ACQUIRE when one reads 2^16
       or more. Without a check it uses the fine estimate alone. The window
       sum of ``d`` gets back the floor's mean loss, which had made the
       16-QAM fine estimate read about 385 units low.
     - Bench run ``test=acquire``, case ``false_lock`` (16-QAM from
       3 Rs/128, then a step of Rs/128 in TRACK, against the model in every
       frame); model analyses
       ``settling`` (every multiple of Rs/128, QPSK) and ``false_lock``
       (16-QAM from all 31 multiples, and steps of whole aliases).

The other case, that the first beat and packet word accepted after reset
were not defined, was already settled by the interface, which names edge
``r + 3`` (section Reset). The bench run ``test=reset`` now presents a beat
and a packet header in the last ignored and in the first accepted cycle and
checks each.

Release 1.3 review
------------------

The plan's section on spare cells and the first metal-only ECO was read
against the requirements and release 1.2 in the same way before work on
release 1.3 began. Each finding showed a failing case, and the plan was
changed for each. The runs named below are those of the 1.3 work
(``runs/release13.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The patch was taken as the whole fan-in cones of the changed
       registers: for the counter clear and the revision about 250 gates,
       some 44 of them XOR-type, against about 50 XOR spares along the
       column, so the mapper stops.
     - serious
     - The patch is found by equivalence against the base netlist, every
       equivalent base net kept as a cut point, and the change is specified
       for its metal cost (clear through the counters' existing synchronous
       reset, revision as wire moves).
     - ECO record: 16 patch gates and 38 pins reconnected, against 365 gates
       in the new netlist's fan-in cones of the 38 differing points; the
       revision is two pin moves and no gate (``make eco-patch``).
   * - 14
     - Synthesis with the base's settings maps the patch to AND3, NAND3,
       XNOR2, AO22 or MAJ cells, none in the spare mix, and a regular grid
       put two thirds of the top's groups in the strips, far from the packet
       node.
     - serious
     - The patch is synthesized with only the spare mix's kinds, groups are
       spread by standard-cell area (and at the top within 40 um of every
       standard cell), and the mapper counts the free spares of each kind
       within its limit before it changes anything.
     - ``make test-eco-map`` (a patch one NAND2 short fails naming
       ``eco_patch_2``); ``make spare-report`` (groups by region, largest
       distance 12.5 um in the tile and 20.7 um in the band) and
       ``make test-spare-report`` (fails with group 12 removed).
   * - 15
     - An ECO route near the packet node moves neighbouring nets and the
       clock legs, and the top meets hold at FF by 1.2 ps with thousands of
       endpoints within 30 ps, so a leg moved by a few ps breaks hold.
     - serious
     - Only the patch's nets are routed, in a scratch session with every
       other net held as special wiring (the clock among them), and spliced
       back. Timing at FF is read before sign-off.
     - ``make eco-wires`` (only the 59 patch nets differ) and its negative
       case ``make test-eco-wires``; ``make eco-timing`` (hold at FF +2.3 ps
       against the base's +2.7 ps); ECO sign-off ``frozen`` (nets rerouted
       equal to the patch nets) and ``slack``.
   * - 16
     - ``[frozen]`` compares the ECO with the same rebuild of the base, so a
       base placed differently by another thread count or tool version
       still passes while the new metal no longer fits the committed base
       layers.
     - serious
     - A digest of each base (cell masters, places and orientations, and a
       hash of the base-layer GDS shapes) is committed when the base signs
       off, the thread count is fixed in each level's settings, and the ECO
       stops unless the rebuilt base matches.
     - ``make check-base-digest`` before every ECO; ``make
       test-base-digest`` (a base with one cell moved by a site stops,
       naming its master).
   * - 17
     - A spare flop with SE and SI tied, once an ECO uses it, is loaded and
       unloaded by no chain, so the block is no longer full scan while the
       shift simulation still passes.
     - serious
     - Spare flops are stitched into the chains in the base with SE on
       ``scan_en`` and only D tied.
     - Scan shift simulation through every chain, spare flops included
       (``make own-scan-shift``); the floorplan check counts 61 of 61 spare
       flops chained at the top; chain lengths in ``runs/release13.rst``.

Changes after the review
------------------------

The tile came out of its first synthesis at 18,020 cells against the planned
26,000, so the floorplan, which takes the tile's size from its abstract, made
the tile 113.35 x 39.42 um and the column 138.35 x 477.09 um instead of
about 160 x 520 um. Every row above was checked again on the smaller column by the tests and runs of its last column:
the channels stay 10.26 um, the strips and taps follow the tiles, the SRAM
pairs keep their orientations, and the clock and drop budgets are held by the
runs named in the last column. No finding changed and none was added. The
top's signals start on M2, not M1, because the router's patches on M1 broke
the kit's V0 rule at the top; the plan's M2 to M7 for top signals is kept.
For the same reason the tile's signals start on M2 too, and M1 is left to
the cells' pins.

Row 7 counted the hold buffers of the port registers into the top's cells.
The top held 13,920 hold cells in the release of f3fb5c6, and holds 4,330
after the hold closure (``runs/hold_closure.rst``), with the port registers
and boundaries still within the limits of row 7 in the same runs.

