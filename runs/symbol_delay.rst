Symbol delay in slots
=====================

The power split of the 1.2 work (``power_split.rst``, ``make power-split``
on the build of 9a2adbf) put 1.391 mW of the tile's 10.437 mW in the lanes'
symbol delay. That was 512 registers a tile, four stages of 16 bits in each
lane, and every one of them was clocked on every edge to move the symbol one
stage on. The middle stages were replaced by slots that are written in turn
behind their own clock gates, so that each slot register is clocked on every
other edge only.

Design
------

A lane keeps its port register at edge 2 (``symbol_input``) and its read
register at edge 5 (``symbol_read``), which feeds the multipliers as
``symbol_delay[5]`` did. Between them sit two slots of 16 bits
(``symbol_slot``). At every edge one slot takes ``symbol_input``, and the read
register takes the slot that is written at that same edge, which still holds
the symbol of two edges before. For example, a symbol in ``symbol_input``
after edge 2 is written into slot 0 at edge 3, slot 1 is written at edge 4,
and at edge 5 slot 0 is written again while ``symbol_read`` takes its old
content. The latency stays 9.

The lanes of a tile move in lockstep, so the tile has one slot pointer
(``slot_pointer``, two bits, one hot) and two gates (``g_slot[0]`` and
``[1]``) for all eight lanes. The pointer is reset to slot 0 and rests there
in reset. Its registers and the slots are scan flops on the tile's chains in
the stitched netlist (``5_stitch.v``: every ``SI`` of ``slot_pointer``,
``symbol_slot`` and ``symbol_read`` is driven by a chain neighbour's ``QN``),
and both gates have their test enable on the ``scan_en`` tree.

Three slots written from the port, with no port register, would have clocked
only a third of those registers on each edge. That netlist did not fit. The
tile's outline is frozen at 138 rows of 2,059 sites, which takes at most
about 2,472 um2 of cells with every register counted as its scan twin, and
the 1.2 netlist already used 2,455 um2. The mux of the three slots
(128 ``AO222x2`` cells, about 22 um2) was enough to pass that, and with it
synthesis also built the lane multipliers with 2,156 full adders in place of
1,665, so the floorplan asked for 140 rows of 2,082 sites and stopped. Two
slots behind the kept port register need a 2-to-1 mux only, but still came
out with the larger multipliers (2,422 um2 of synthesis area).

The room was made in the sums of products. Edge 6 registered both 18-bit sums,
and the low 8 bits of each were used only to decide the rounding at edge 7.
Edge 6 now registers the whole part (10 bits) and the decision to round up
(1 bit) of each sum, 14 registers fewer a lane and 112 a tile, and edge 7
adds the decision and saturates. The arithmetic is unchanged. With both
changes synthesis gives 2,312.8 um2 with 1,554 full adders, and the floorplan
counts 2,424.7 um2, 58.5% of the frozen outline (``1_floorplan.log``).

The path into the multipliers keeps its register, so no setup proof at sign-
off was needed for it.

Results
-------

Sign-off ``power``, ``slack`` and ``clocks`` on the routed tile, each run in
its own folder under ``/var/cache/alpheratz/b_delay``. Power in mW at TT,
slack in ps, hold the worst over SS, TT and FF. Hold cells are the ``hold*``
cells of ``final.v``, and cells are all instances but fill and tap.

====================================  ===========  ===========  ==============
Figure                                1.2 work     slots        slots and tree
                                      (9a2adbf)    (a5eb17c)    (05c71f2)
====================================  ===========  ===========  ==============
tile power                            10.437       9.972        9.902
lane symbol delay                     1.391        1.337        1.355
lane products                         4.258        3.972        3.975
lane sums, rounding, saturation       0.434        0.424        0.423
lane sine and cosine table            1.959        1.946        1.950
lane output register                  0.570        0.559        0.559
clock tree                            0.998        0.905        0.809
setup at SS                           +49.9        +52.5        +50.8
hold                                  +9.3         +6.7         +6.5
hold cells                            330          589          598
registers                             1,645        1,535        1,535
cells                                 19,434       19,455       19,456
====================================  ===========  ===========  ==============

The 1.2 column is the split of the build of 9a2adbf
(``/var/cache/alpheratz/build``). The slots column is the build
``p1_cfo_tile`` with the sign-off run ``so_tile_p1``, and the last column is
the build ``cfo_tile`` with ``so_tile_c1``, after the clock tree change
below. Each split came from ``scripts/power_split.py`` for the tile alone,
pointed at a folder that links that build's ``final.v`` and Liberty view and
the sign-off run's folder. All three passed its 15 checks.

The tile falls by 0.535 mW and meets its target of 10.07 mW. Most of it is
not in the symbol delay itself. The products fall by 0.283 mW with the 112
registers that edge 6 no longer holds, and the clock tree by 0.189 mW, 0.096
mW of it with the change below. The symbol delay falls by only 0.036 mW to
1.355 mW, where the split had estimated about 0.9 mW for a delay in slots.
Its registers, the pointer's included, do fall from 1.249 to 1.050 mW, and a
slot register draws about 1.25 uW where the ungated ``symbol_input`` draws
2.25 uW. But the unit also takes 441 hold cells in place of 209 (0.117
against 0.061 mW), the slot mux (logic 0.130 against 0.072 mW), 13 setup
repair cells on the slot paths (0.058 mW), and a read register that the
layout sized up (54 of 128 are ``SDFHx4``, 0.432 mW together).

Of the 268 hold cells more than in the 1.2 work, 198 sit on the scan inputs
of the slot registers. The chains are stitched by location, so a slot's
``SI`` often comes from an ungated neighbour, and the gated slot clock comes
later than the neighbour's. The tile's hold cells were 389 in release 1.1,
so the tile is now above that figure.

Full sign-off
-------------

``signoff run signoff/cfo_tile.toml -j 4 --out build/so_tile_full`` on the
final tile (05c71f2) took 38 min 41 s and ended ``SIGNOFF FAIL``: 27 checks
passed and one failed, ``record``. That check compares the run's figures with
those recorded in ``runs/signoff.csv`` from the 1.2 work's run with
``--record``, and two of them moved with this change::

    fail power_mw: 9.9017, recorded as 10.437 (within 0.209)
    fail timed_endpoints: 6576, recorded as 7012 (within 140)

No run with ``--record`` was made, so the record still holds the 1.2 work's
figures and the tile is not signed off. Every other check passed, with the
same figures as ``so_tile_c1``: power 9.902 mW, setup +50.8 ps at SS, hold
+6.5 ps at FF (+21.9 and +11.4 ps at SS and TT). ``bench`` passed its 15
items, ``coverage`` its 3, ``mutants`` caught 100% of its draw and 90% of the
control mutants (the two survivors are ``reset_n`` stuck at 1 in the window
tags), ``equiv`` and ``rtl`` passed (the ``rtl`` note gives 395 of 4,813
compare points resting on 20,000 random cycles), and ``drc``, ``lvs``,
``gatesim``, ``electrical`` and ``corners`` passed.

The clock tree
--------------

The tile's tree rose from 0.873 mW in release 1.1 to 0.998 mW in the 1.2
work, although the 1.2 netlist has 256 registers fewer. Both builds'
``final.v``, ``final.def`` and ``signoff/power/instances.tsv`` were read:
the cells reached from ``clk`` through buffers and gates, the registers they
drive, the routed length of their nets and each cell's power.

=======================  ====================  ====================  ====================
Tree                     release 1.1           1.2 work              slots and tree
                         (0e1139d)             (9a2adbf)             (05c71f2)
=======================  ====================  ====================  ====================
buffers                  42                    75                    66
by cell                  19 BUFx12f,           60 BUFx12f,           41 BUFx12f,
                         17 BUFx16f, 6 BUFx6f  6 BUFx16f, 1 BUFx24,  5 BUFx16f, 2 BUFx24,
                                               8 BUFx6f              18 BUFx6f
clock gates              6                     6                     8
registers clocked        1,901                 1,645                 1,535
leaf buffers             38                    64                    57
registers a BUFx12f      54.4                  28.4                  31.0
leaf, mean
clock net wire           2,510 um              2,535 um              2,920 um
power                    0.873                 0.998                 0.809
internal                 0.246                 0.408                 0.301
switching                0.626                 0.590                 0.508
BUFx12f, each            0.0205                0.0140                0.0126
BUFx16f, each            0.0269                0.0180                0.0184
=======================  ====================  ====================  ====================

Power in mW at TT. The wire is for the clock nets of the routed DEF, and the
leaf mean counts the registers that each ``BUFx12f`` drives directly.

The rise is in the number of buffers, not in the netlist. The 1.2 tree has
75 buffers for fewer registers, because its leaves are filled to about half:
a ``BUFx12f`` leaf drove 28 registers over a span of 16 um where the 1.1 leaf
drove 54 over 20 um. The buffers' own internal power rose by 0.162 mW, while
the switching of the clock nets fell by 0.036 mW with the fewer registers. The
script and the builder's settings were the same for both (leaves of up to 64
at 50 ps of slew, ``tree_limits 20 50``), and so was the layout tool's
version.

The builder is now given ``-sink_clustering_size 64``
(``flow/clock_tree_tile.tcl``). On the slot netlist the leaves fell from 63
to 57 and the buffers from 74 to 66, and the tree from 0.905 to 0.809 mW at
sign-off, with setup +50.8 ps and hold +6.5 ps. The leaves still hold about
31 registers, so the cluster size is only part of the cause. A second trial
that also raised the leaves' slew aim to 60 ps gave 90 buffers and 69 leaves
after the clock tree stage, and was dropped without a sign-off run.

Tests
-----

On the RTL of a5eb17c, with four simulator jobs of one thread at most:

==============================  ====================================================
Run                             Result
==============================  ====================================================
``make bench``                  12 of 12 passed, latency 9 in the workload run
``make gating``                 passed, every slot gate on exactly its 429,634 or
                                429,594 edges, none outside
``make test-gating``            passed, with ``u_tile2.g_slot[1].u_gate`` forced
                                high failing on 7,993 edges by its name
``make xprop``                  passed, 7,853 cycles
``make bench-random-start``     9 of 9 passed
==============================  ====================================================

Chains by clock gate
--------------------

The 268 extra hold cells came with the chain order, so the tile's stitching
now gives the registers of each gated clock a stretch of their own, ahead
of the free-running ones (``flow/scan_stitch.tcl``, b12d352). The tile was
then built again from the stitching on, with eight threads as the release
builds it, in the working tree's build of b12d352, and signed off in full
with ``--record`` (``SIGNOFF PASS``, 27 passed). Hold cells are from
``make tile-hold-cells``.

==============================  =============  =============  ================
Figure                          1.2 work       slots and      chains by gate
                                (9a2adbf)      tree, 4        (b12d352), 8
                                               threads        threads
==============================  =============  =============  ================
tile power at TT                10.437 mW      9.902 mW       9.838 mW
setup at SS                     +49.9 ps       +50.8 ps       +48.5 ps
hold at SS, TT, FF              +9.3 ps (FF)   +6.5 ps (FF)   +19.3, +9.2, +5.0 ps
hold cells                      330            598            302
of these on scan inputs         57             264            26
at input registers              270            313            246
links across clock leaves       460 of 1,626   587 of 1,533   244 of 1,533
static drop, worst rail         0.22%          n/a            0.23%
==============================  =============  =============  ================

The same netlist and tree built with eight threads (before the chain
change) gave 598 hold cells and 9.902 mW as well, so the thread count did
not move these figures. The top built on this tile holds 2,811 hold cells
(``runs/top_hold_cells.rst``).

What failed or was not checked
------------------------------

* With the chains as stitched by location, the tile's hold cells rose from
  330 to 598. The chains by clock gate took them to 302 (above).
* The symbol delay unit came to 1.355 mW, not the 0.9 mW estimated. Three
  slots, which would clock fewer registers, did not fit the frozen outline.
* The clock tree setting was tried on the slot netlist only, not on the
  netlist of 9a2adbf, so its share of the 0.125 mW rise of the 1.2 work was
  not measured. Why the builder fills its leaves less than in 1.1 was not
  found.
* The full sign-off of 05c71f2 failed its ``record`` check on power and
  timed endpoints, since the record still held the 1.2 work's figures. The
  run on b12d352 renewed the record.
