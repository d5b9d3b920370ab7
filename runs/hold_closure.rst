Hold closure
============

The release of f3fb5c6 met hold everywhere, but the top held 13,920 hold
cells, 26% of its cells and more than its whole planned logic. They were
spent on a 1,024-bit bus that toggles every cycle. This record follows the
cells by the class of the pin that their chain ends at, finds the cause of
each class and gives the runs that cut them. The counts come from
``make top-hold-cells`` and ``make tile-hold-cells``, the gaps from ``make
top-hold-margin``, and the slacks from sign-off runs of ``slack`` and
``clocks`` on each layout (``signoff run ... --only slack,clocks``).

Causes
------

Output ports held 1,600 cells, most of them ahead of the inverter that
drives each ``out_data`` pin. The router reads hold at an output against
the budget's reference register 7 to 46 ps lower than sign-off does on the
same routed macro (20 to 23 ps at FF). Without a single cell these checks
now meet at sign-off by 28.3 ps at FF (``out_data[457]``), so the flow leaves
them to sign-off.

The router's own extraction gave 7% more wire capacitance than sign-off's
(56.6 against 52.8 pF on the same DEF) and no resistance in the vias. It
put the clock about 30 ps early at FF and read the input registers' hold
up to 14 ps better than sign-off, so the ECO needed a 13 ps margin, which
padded every scan link near it::

    == FF, router
    input register     605      0.6      7.1     13.5     13.9
    scan input        5572     -1.1      0.3      1.1      9.3

The ECO now repairs on parasitics that OpenROAD extracts from the routed
DEF with the platform's cut resistances, as sign-off does, and the gap
there is at most 0.7 ps::

    == FF, routed
    input register     231     -0.0      0.0      0.1      0.1
    other              638     -6.9     -0.0      0.6      0.7
    scan input        5705     -0.1      0.0      0.0      0.1

Scan links between registers of different clock leaves pay the derates on
the part of the tree that the two do not share. The chains were stitched
by location before the tree, and 1,901 of the top's 5,850 links crossed
leaves. Reordered by leaf after the tree, 372 do (405 counted on the
routed top, through the buffers on the links).

The repair chained ``BUFx2`` and ``BUFx4`` cells, since the dont-use list
barred every ``*xp*`` cell and with it the kit's ``HB`` delay cells. With all
four ``HB`` cells free it chained ``HB1xp67`` cells (12 ps at FF), so only
``HB3xp67`` and ``HB4xp67`` are free now.

What each class needs
---------------------

Worst paths of the released top at FF, from sign-off's parasitics:

=====================  =========================================  ===============================
Class                  Worst path at FF                           Need
=====================  =========================================  ===============================
input registers        ``in_data[30]``, two ``HB4`` (69.9 ps),    45 ps, so two ``HB4`` cells
                       24.9 ps slack
packet inputs          ``pkt_in_data[4]``, 29.3 ps slack          none beyond the input buffer
output ports           ``out_data[457]``, no cell, 28.3 ps        none
SRAM pins              ``u_fft0`` ``addr_in[5]``, 16.7 ps slack   the SRAM's 50 ps hold time
                       (50 ps hold time in its view)
scan links             ``u_capture.power[165]`` SI, 8.2 ps        none under one leaf
=====================  =========================================  ===============================

An input register needs the 5% derates on its whole clock path (the
reference register's early arrival against its own late one), the 8 ps
uncertainty and the cell's hold time, about 45 ps at FF. Two ``HB4`` cells
meet that, and 50 inputs have exactly these. Most of the others got a
third cell, a ``BUFx2`` or an ``HB3`` in place of one ``HB4``, so the class
holds 3,152 cells against the 2,048 that two a port would take.

Runs
----

Each run is the top routed to GDS on the commit's flow, signed off for
``slack`` and ``clocks``. The fourth was not signed off, since its count
had risen.

===  =================================================  ==========  =====  =====  =====  =====  =========
Run  Change                                             Hold cells  Setup  Hold   Hold   Hold   Commit
                                                                    SS     SS     TT     FF
===  =================================================  ==========  =====  =====  =====  =====  =========
0    release                                            13,920      +53.2  +41.3  +24.5  +16.1  f3fb5c6
1    ``HB`` cells free, trunk at least width,           9,226       +40.6  n/a    n/a    +13.3  work
     margins 6, 5 and 11 ps
2    ``HB3``, ``HB4`` only, output hold to sign-off,    6,763       +40.0  n/a    n/a    +14.7  work
     margins 13, 10 and 13 ps
3    chains reordered by clock leaf                     5,254       +43.2  +37.6  +22.4  +14.7  f6d9fd4
4    margins 7, 8 and 14 ps                             6,726       n/a    n/a    n/a    n/a    work
5    ECO on sign-off's extraction, margin 1 ps          4,232       +35.0  +21.8  +14.5  +8.2   33e77b2
===  =================================================  ==========  =====  =====  =====  =====  =========

Slacks in ps at sign-off, func mode (shift reads the same hold). Runs 1
and 2 were read for their worst setup and worst hold only, which lay at
FF. "work" marks the working tree between commits.

By class, top
-------------

===================  ===========  ==========  ==========
Class                f3fb5c6      Run 5       1582a3b
===================  ===========  ==========  ==========
scan inputs          4,193        148         195
input registers      6,075        3,152       3,265
output ports         1,600        0           0
SRAM pins            416          233         204
other registers      541          472         456
other pins           1,095        227         210
total                13,920       4,232       4,330
===================  ===========  ==========  ==========

The release run of 1582a3b (``runs/release.rst``) routes the tile on M2 to
M5, which changed its views and so the top's layout, and holds 4,330 hold
cells at the top, with sign-off hold slack of +23.5, +16.7 and +9.9 ps at
SS, TT and FF and setup slack of +33.5 ps at SS.

The cells were ``BUFx2`` (8,158) and ``BUFx4`` (5,762) in the release, and
are ``BUFx2`` (1,667), ``HB4xp67`` (1,342), ``HB3xp67`` (1,017) and
``BUFx4`` (206) now.

Tile
----

The tile's repair ends at global route, with margins of 13 and 10 ps, and
its chains stay as stitched. It held 973 hold cells in the release (407 on
scan links, 540 at the input registers, 25 at other registers, 1 other)
and holds 528 now (211, 299 and 18), all from the delay cells and the
dont-use list. Its hold slack at sign-off is +8.4 ps at FF. 514 of its
1,899 scan links cross clock leaves.

Worst setup path
----------------

In the release run of 1582a3b the capture's ``write_data`` registers stand
at +58.0 ps at SS (``write_data[62]`` at +69.6 ps, and its path on to the
capture SRAM at +599 ps), so the path that had lost 12 ps between two runs
no longer binds. Those two earlier runs were not read again. The worst
setup path is now ``u_capture.u_pair.product_qi[61]`` to ``sum_q[21]`` at
+33.5 ps. Its data path carries eleven ``BUFx3`` cells from setup repair
between the full adders of one carry chain, 314 ps of the path, so the time
is lost in the layout's repair of a long adder chain and not in the logic.
That path was not mended here.

Clock trim after global route
-----------------------------

The clock sections are trimmed on placement estimates only. On run 5
sign-off reads the port registers within 10.8 ps of their mean at the worst
corner (19.1 ps in the release of f3fb5c6, limit 30 ps) and every register
within 23.1 ps of skew. An input register's need is set by the derates on its whole clock
path, about 36 ps at SS, and only a few ps by its place in the spread, so a
trim after global route would save at most a fraction of one delay cell a
port. It was not added.

Open
----

The input registers hold about 1,200 cells more than two a port. On
sign-off's parasitics the flat timing reads the top's path to the tile
clock pins at 275 to 283 ps at SS, over the plan's 270 ps share, which the
router's extraction had hidden (``runs/release.rst``). The 19
to 23 ps that the router reads too low at output ports are left to
sign-off rather than mended in the flow.

Release 1.1
-----------

The router's hold repair also padded every end within a reserve of its own
for coupling and variation at each of the three stages, on top of margins
that already cover the gap to sign-off, and on the new trees of 1.1 that
left the data inputs 27 to 60 ps over their need at FF. Each stage now
repairs to its margin alone (``runs/alpheratz_cfo_tree.rst``, Hold cells).
The top's margins stay at 7, 8 and 1 ps and the tile's were derived again
on its three-level tree, at 10 and 8 ps (``runs/cfo_tile_tree.rst``).

=====================  ===========  ==========  ==========
Class                  f3fb5c6      1582a3b     0e1139d
=====================  ===========  ==========  ==========
scan inputs            4,193        195         164
input registers        6,075        3,265       2,355
output ports           1,600        0           0
SRAM pins              416          204         46
other registers        541          456         116
other pins             1,095        210         295
total                  13,920       4,330       2,976
=====================  ===========  ==========  ==========

The tile holds 389 (87 on scan links, 299 at the input registers, 3 at
other registers). Hold is met at SS, TT and FF in both modes, at the top by
+22.3, +10.3 and +1.9 ps at sign-off on the working tree's layout of
0e1139d. Most data inputs take two delay cells, since one ``HB4`` gives
about 30 ps at FF against a need of 35 to 40 ps.
