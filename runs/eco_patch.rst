ECO netlist: synthesis, patch and spare mapping
===============================================

The functional change of 1.3 goes into the routed top as a metal-only
ECO. This record covers the netlist half of it: the patched RTL is
synthesized with only the logic kinds of the spare cells, the patch that
turns the routed base into that netlist is found and proved, and the patch
gates are mapped onto free spare cells of the base layout. The layout half
(the edits on the database, routing and sign-off) reads the edit list that
the mapper writes.

How it works
------------

``make eco-synth`` runs the base's synthesis script, constraints, register
policy, tile view and thread count on the patched sources
(``ECO_SOURCES``, by default ``build/eco/rtl``), with every cell barred but
NAND2x1, NOR2x1, XOR2x2, INVx1, AOI21x1, OAI21x1, AO21x1 and BUFx2 beside
the registers, clock gates and tie cells. Registers keep their names, so
they pair with the base's by name.

``make eco-patch`` runs ``scripts/eco_patch.py`` on the routed base
(``ECO_BASE``, by default the top's build folder) and the ECO netlist. Both
are flattened at the top and read through the Liberty functions of the
kit's SS libraries. Tiles and SRAMs are black boxes: their outputs are
shared variables named by instance and pin, their inputs compare points.
Registers pair by name (the base's SDFH with ``scan_en`` held at 0 against
the plain DFFHQN), the revision tie cells of both sides by instance name
(their outputs are shared variables), and spare cells are left free. Every
register's next state, every output but ``scan_out`` and every box or
clock gate input is a compare point.

Both netlists are simulated on the same 64-bit words. Each bus takes in
each word a density of its own (uniform, sparse down to 1 in 32, or
dense), so that wide decodes and saturations are reached. That is not
enough for events such as a write to one address with five control
registers set, so two kinds of patterns are added from the SAT solver (z3 on
DIMACS): an assignment for every net that no word toggled, and 16
assignments for every compare point that differs, taken from a miter of
both cones with some leaves held at random values.

For each base pin in the cones of the differing points, the pin is held at
0 and at 1 and its fan-out is resimulated to get the values it would need, on
the patterns where one value is right and the other is not. The cheapest
source of those values is then looked up among the base nets (free), the
ties (free), the complement of a base net (one inverter), the new nets
with the new gates between them and nets that have a base equivalent, and
an AND or OR of the pin's own net with one of these (one AO21 with a tied
input). The moves are picked greedily by points mended per gate, the moves
of one source together, so that the shared reset-or-clear of the counters
wins over one gate per register. No compare point is reached by two moves
and no move reads a net that another move changes.

The picked patch is applied to the base in Python and every compare point
is checked on fresh words, then the patched cone of every point that a
move reaches is proved against the new netlist by SAT. A move that fails
either check is banned, its counterexamples join the words, and the search
runs again. The script then writes ``patched.v`` (the base with the patch
as new instances ``eco_patch_N``) and ``patched_proof.v``, the same with
the scan inputs tied low and the spare and scan-only cells left out, which
the equivalence tool proves against the ECO netlist with ``scan_en`` held
at 0 and the scan outputs removed (``tools/README.rst``). Only its exit 0
passes.

``make eco-map`` runs ``scripts/eco_map.py`` on the base DEF and the patch.
Each patch gate is anchored at the centroid of the pins it connects (the
moved sinks, the nearest pin of each base net it reads, and the anchors of
the patch gates around it). For every gate the free spares of its kind
within ``ECO_MAP_LIMIT`` are counted first, and the mapper fails naming the
gate where there are none. A kind outside the spare mix, or more flops than
spare flops, fails too. The gates then take the nearest free spare, those
with the fewest candidates first. Cut-out base gates of a spare kind count
as free spares at their place. Ties go to the tie nets of the nearest
group.

=================  ==============================================  ===========================================
Target             Reads                                           Writes
=================  ==============================================  ===========================================
``eco-synth``      ``ECO_SOURCES``, the tile's SS view             ``build/alpheratz_cfo_eco/synth/``
``eco-patch``      ECO netlist, ``ECO_BASE/final.v``,              ``build/alpheratz_cfo_eco/patch/``:
                   ``ECO_BOXES``                                   ``patch.json``, ``patch.txt``, ``patched.v``,
                                                                   proof in ``equivalence/``
``eco-map``        ``patch.json``, ``ECO_BASE/final.def``          ``build/alpheratz_cfo_eco/map/edits.json``
``test-eco-map``   ``tests/cases/eco_map_*``                       ``build/flowtest/eco_map/``
=================  ==============================================  ===========================================

The edit list names, for every spare used, its pin connections (each patch
gate drives a new net named after it), then every pin to move with its old
and new net, the cut-out gates with the tie net for each input, and the
spares used and left by kind.

The distance limit
------------------

``ECO_MAP_LIMIT`` is ``auto`` by default: the largest distance between a
spare group and its nearest neighbour in the base DEF, rounded up to
10 um, so that a gate between two groups still reaches one. A number can be
given instead. On the base with revision cells (below) the 50 groups lie
12.5 um from their nearest neighbour at the median, in the band, and
127.5 um at the most, between the two groups at the west and east edges
at y = 90 um, so the limit is 130 um. On the first base with spares the
largest spacing was 59.2 um and the limit 60 um.

Runs
----

The build folder is ``/var/cache/alpheratz/b_patch``, a copy of the 1.2
build. The bases were copied into its ``eco_try`` folder, since the build
that made them goes on, and ``ECO_BASE`` and ``ECO_BOXES`` point there.

Change and base of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run reads the change as main has it (``eco/rtl.patch``, through
``make eco-sources``, merged at eaad1f3) and the base with the revision
cells: ``final.v`` and ``final.def`` written at 00:15 in
``/var/cache/alpheratz/b_spare/alpheratz_cfo`` (700 spare cells in 50
groups, all 16 revision cells), copied to ``eco_try/base_rev``. The
command, with the scripts of c97f7a2, was::

    make eco-map THREADS=3 ECO_THREADS=3 ECO_BASE=build/eco_try/base_rev \
        ECO_BOXES=build/eco_try/base_rev/ref.v.boxes

The ECO synthesis read the tile view of this build folder, which is 1.2's
and not that of the base. The tile is a black box with the same pins, so
only synthesis's timing estimate can differ. It gave 45,897 cells (area
27,867.2 um2, the clock met by 0 ps on its estimate): AO21 10,827, NOR2
8,428, INV 7,755, XOR2 4,470, NAND2 3,471, OAI21 2,046, AOI21 2,091, BUFx2
895, 5,866 registers, 17 clock gates and the 16 revision tie cells with two
more ties.

========================================  =========================
Item                                      Base with revision cells
========================================  =========================
base gates (spare cells left free)        36,272 (700)
revision cells paired as cut points       16
compare points                            8,760
compare points that differ                38
patch gates                               16
pins moved                                38
base gates cut out                        4
new gates in the cones of those 38        368
search rounds                             1
points equal on fresh words               8,760
points of the moves proved by SAT         38 of 38
finder's run time                         89 s
proof (equivalence tool)                  EQUIVALENT (exit 0)
gates mapped, limit auto (130 um)         16 of 16
largest and mean distance to the spare    119.7 um and 48.9 um
========================================  =========================

The 38 points are the 16 bits of ``malformed_count``, the 16 of
``dropped_count``, the three of ``malformed_cause``, ``packet_writable``
and the ID bits ``pkt_out_data[8]`` and ``[9]``. The patch has three
parts:

- Four gates (two inverters, an AO21 and its complement) form the
  reset-or-clear of the error registers from the base's reset net and two
  base nets of the write decode. The 35 pins that read the reset in the
  cones of these registers move to it (15 to the AO21, 20 to its
  complement). This is the move of the synchronous reset that the change
  describes, and it also mends ``malformed_cause``, whose cause 5 follows
  ``packet_writable``.
- The ID bits take two pin moves and no gate. The reader of
  ``revision[0]`` moves to the net of ``g_bit[0].u_low`` and that of
  ``revision[1]`` to the net of ``g_bit[1].u_high``.
- Twelve gates copied from the ECO netlist rebuild ``header_writable``
  with 0x0D from the packet node's input register bits, for
  ``packet_writable``.

The cut-out gates are an AO32, an AO332, an AND5 and an inverter, which
the mapper reuses in place for a patch gate. The proof is
``build/alpheratz_cfo_eco/patch/equivalence.log``: ``EQUIVALENT (exit
0)``, mode strict, registers paired, 13 boxes compared at their pins.

The mapping (``build/alpheratz_cfo_eco/map/``) placed the 16 gates on 15
spare cells and the cut-out inverter:

=====================================  ====  ========  ===================
Kind                                   Used  Left      Farthest (um)
=====================================  ====  ========  ===================
ao21                                   3     47        79.8 (``spare_01``)
inv                                    4     97        33.9 (``spare_01``)
nand2                                  5     95        119.7 (``spare_01``)
nor2                                   3     47        85.0 (``spare_01``)
xor2                                   1     49        37.0 (``spare_01``)
aoi21, oai21, buf, hold, flop, ties    0     50 each
=====================================  ====  ========  ===================

The counts of free cells take in the cut-out gates of a spare kind. Seven
gates of the header decode lie 80 to 120 um from their anchors, on groups
01 to 03 at the east edge (y = 90 to 174 um): their anchors are near the
packet node's input registers at the south pins (y = 13 to 103 um), and no
group lies below y = 90 um. With a limit of 60 um the mapping failed with
``FAIL: patch gate eco_patch_5 (AO21x1_ASAP7_75t_L) has no free spare of
its kind within 60.0 um, nor have 3 more``, and with 90 um at
``eco_patch_6``. These wires are long for a metal-only change, so the
layout half should time them, or the spare stage place a group near the
south pins.

Earlier runs on a test copy of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the change was on main, the runs used a patched copy made for
testing in the build folder and not committed. In ``cfo_packet_node.sv``
a signal ``clear_errors`` (``write_enable`` and ``address == 8'h0D``)
joins the synchronous reset of the three error registers. In
``cfo_regfile.sv`` ``header_writable`` also holds for 0x0D, and
``ID[15:8]`` comes from a ``cfo_revision`` with ``REVISION`` 2.

The ECO synthesis of that copy took 15 s on 3 threads and gave 46,589
cells (area 27,904.1 um2, the clock met by 1 ps on its estimate) against
the 1.2 synthesis's 28,229 cells (26,607.2 um2):

=================  ======
Cell               Count
=================  ======
AO21x1             10,747
NOR2x1             8,605
INVx1              8,072
XOR2x2             4,455
NAND2x1            3,708
OAI21x1            2,015
AOI21x1            1,963
BUFx2              1,118
DFFHQNx1, x2, x3   5,866
ICGx1              17
=================  ======

Three bases were patched. The first is the routed 1.2 top, which has no
spares and no revision cells. The second is ``final.v`` and ``final.def``
of the first base with spares, written at 23:30 and copied from
``/var/cache/alpheratz/b_spare/alpheratz_cfo`` into ``eco_try/spare_base``
(686 spare cells in 49 groups, no revision cells yet). The third is a
synthesized netlist, not laid out, of the patched copy with ``REVISION``
1, in ``eco_try/base13_synth``, to try the revision cells. Synthesis left
out the tie cells that no net reads, so there only six ``u_low`` cells
pair as cut points and the others count as constants.

All three runs used the ECO netlist of the test copy and the scripts of
edc2875 (``make eco-map`` for the base with spares, the two scripts by
hand for the others):

=====================================  ============  ================  ================
Item                                   1.2 base      Base with spares  1.3-like netlist
=====================================  ============  ================  ================
base gates (spare cells left free)     35,691        36,206 (686)      22,519
compare points                         8,760         8,760             8,760
compare points that differ             38            38                38
patch gates                            22            20                19
pins moved                             38            38                38
base gates cut out                     4             4                 5
new gates in the cones of those 38     380           380               380
search rounds                          1             1                 2
points equal on fresh words            8,760         8,760             8,760
points of the moves proved by SAT      38 of 38      38 of 38          38 of 38
finder's run time                      88 s          79 s              97 s
proof (equivalence tool, exit code)    0             0                 0
=====================================  ============  ================  ================

The same 38 points differed in each. On the base with spares the patch
had the reset-or-clear (four gates, 34 pins), one ID bit moved to the
tie-high net of group 42 and the other to an AND with its own net (the ID
bits are constants there), an AND for ``malformed_cause[0]`` (three
gates) and the twelve gates of ``header_writable``. Its mapping, with a
limit of 60 um, placed all 20 gates (largest distance 48.6 um, mean
18.1 um), which 30 um did not reach: ``FAIL: patch gate eco_patch_8
(INVx1_ASAP7_75t_L) has no free spare of its kind within 30.0 um, nor
have 4 more``. On the 1.3-like netlist the two ID bits were pin moves to a
tie-high net, and no revision cell was cut out, though two lost their
loads. The 1.3-like netlist has no scan chains, so its proof ran as a
routed job without the tie of the scan inputs. The proof's copy of the
patched base left out 1,106 cells on the base with spares (the 686
spares, then the hold buffers of their scan links and the other cells
that only fed scan inputs) and 387 on the 1.2 base. The outputs of these
runs in ``build/alpheratz_cfo_eco`` were overwritten by the run above.

``make test-eco-map`` passed: on the prepared case the mapper fails with
``FAIL: patch gate eco_patch_2 (NAND2x1_ASAP7_75t_L): its 2 spares within
12.0 um are taken by other gates`` and, with the limit shrunk to 2 um,
with ``FAIL: patch gate eco_patch_0 (NAND2x1_ASAP7_75t_L) has no free
spare of its kind within 2.0 um``, and it maps the case that fits.

What failed and what was not checked
------------------------------------

The first proofs failed. On the 1.2 base the patch picked on the
simulated words passed 8,760 of 8,760 compare points on fresh words and
still failed the equivalence tool at ``u_packet.pkt_out_data[8]``: the moved pin had
matched a base net on the few patterns that read the ID. The SAT check of
the patched cones was added for that. In the runs before ties were
preferred it found such a move in each of the first rounds, each time
another base net, until the site was kept to sources built from the ECO
netlist. With ties first, the later runs took one round on the laid-out
bases and two on the synthesized one. The proof on the unstitched ECO
netlist first ended INCONCLUSIVE at a register read only by the scan
chain, and on the base with spares at the spare flops, which have no
partner. Both are handled in the proof's copy of the patched base, as
described above. On the base with revision cells the first proof was
``REJECTED (exit 3): candidate-unparsable``, because the written netlist
had lost the space that ends an escaped name before its ``;``. The mapping
on that base failed at 60 and 90 um, as told above.

Not checked:

- The sign-off's equivalence check. ``signoff run
  signoff/alpheratz_cfo_eco.toml --only equiv -j 2 --out build/so_eco1``
  on this ECO netlist stopped at ``error run: files.def: there is no file
  build/alpheratz_cfo_eco/final.def``, which the layout half writes.
- The tile view: the ECO synthesis read 1.2's, not that of the base.
- Timing of the patch, which the layout half measures. Patch gates have
  no sizes of their own, and ANDs and ORs are AO21 cells with one input
  tied.
- A patch that needs a register. The finder fails on a register of the
  new netlist that the base lacks, so the mapper's flop count has only been
  read, not run.
- The mapper's distances are Manhattan between cell origins, not along
  the routes, and the anchor takes the nearest pin of each base net it
  reads.
- The SAT check covers cones of up to 4,000 gates. Every one of the 38
  points was within that here, and the proof covers all points anyway.
