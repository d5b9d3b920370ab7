Tile clock tree, release 1.1
============================

The tile's tree of release 1.0 was a balanced tree of four buffer levels,
with the six clock gates a level deeper. It was rebuilt in three levels,
its root resized, setup repaired to a margin after the tree and the tile's
hold margins re-derived. Routed at SS, the registers now sit 115.9 to
126.3 ps from the pin, against 126.9 to 138.2 ps in 1.0, and sign-off reads
setup at SS at +66.2 ps. The hold cells fell from 528 to 436, short of the
aim of 400, for the reason given under Hold cells.

Tree delays below are from the routed SPEF at SS without derates, read
cell by cell along the tree. The flow's own reports (``report_stage``)
carry the 5% derates, so their minimum is an early and their maximum a
late arrival. Every run was made with ``THREADS=4`` in the working tree's
build folder, run 0 from synthesis on. Run 0 repeats the 1.0 settings and
gave the same netlist, cell count (19,016) and flow slacks as the release
build, so the release's own sign-off stands for it. The sign-off runs of ``slack``,
``clocks`` and ``electrical`` are in ``/var/cache/alpheratz/wt_tile/so_N``.

The 1.0 tree
------------

The tree had 73 buffers for 1,901 register clock pins. The pin sits at the
middle of the north edge and the root 12 um below it.

=====  =============================  ==========  ==========  ============  ============
Level  Cells                          Cell delay  Fanout      Input (ps)    Output (ps)
=====  =============================  ==========  ==========  ============  ============
1      1 ``BUFx12f`` (root)           24.0 ps     3           7.6           31.6
2      2 ``BUFx12f``, 1 ``BUFx6f``    23.6-25.0   2-3         34.9-37.8     58.5-62.8
3      6 ``BUFx12f``, 2 ``BUFx6f``    22.9-30.4   1-11        60.1-63.8     83.2-90.5
4      47 leaves, 6 clock gates       21.1-42.5   2-58        83.6-96.8     105.0-131.7
5      14 leaves behind five gates    22.0-25.9   8-26        105.9-114.1   128.9-136.1
=====  =============================  ==========  ==========  ============  ============

Along the mean path 111.4 ps went to cells and 19.2 ps to wire, 7.6 ps of
it from the pin to the root. Each buffer level costs 23 to 30 ps at SS even
lightly loaded, and the leaves with 19 to 58 registers took 32 to 42 ps,
so four levels put the free registers at 126.9 to 133.4 ps (mean 130.0).

All six gates stand in the middle of the tile (x from 51.6 to 68.8 um),
among the fourth-power and difference logic, and gate 271 registers
(32 to 64 each). They were driven from level 3, two of them through a
``BUFx6f`` that drove nothing else (22.9 and 23.1 ps), which is what the
balancing added. Five gates then drove a further level of 2 to 5 buffers,
so 239 gated registers sat five cells deep and came out at 129.1 to
138.2 ps (mean 134.5), 4.5 ps later than the free ones. ``g_gate[8]``
drove its 32 registers itself.

Attempts on the tree
--------------------

Each idea was first judged on the tree stage alone (placement parasitics,
SS, no derates), then the kept ones were routed.

======================================================  ==============  ======
Tree stage setting                                      Registers (ps)  Levels
======================================================  ==============  ======
1.0: ``BUFx12f`` root, ``BUFx4`` to ``BUFx12f``, 45 ps  136.3-146.3     4
``BUFx24`` root, ``BUFx4`` to ``BUFx24``, 45 ps         136.9-143.0     4
same at 38 ps                                           137.1-143.1     4
same at 30 ps                                           149.9-155.9     4
same at 50 ps, with or without ``BUFx4``                125.4-134.2     3
same at 55 ps                                           128.1-135.1     3
same at 60 ps                                           125.6-133.3     3
50 ps, skew bound 10 or 15 ps                           143.3-150.3     4
50 ps, clusters of at most 56 registers                 138.8-146.4     4
50 ps, clusters of at most 40 um                        138.3-144.8     4
50 ps, ``BUFx16f`` root in the builder                  134.8-141.9     4
root, six branches and leaves built by hand             111.8-147.8     3
leaves over 32 registers split in two                   120.5-141.9     3
50 ps, root resized to ``BUFx16f`` afterwards           123.3-132.1     3
======================================================  ==============  ======

The builder's level count hangs on the leaf slew and the cell list, and
only the 50 to 60 ps settings with cells up to ``BUFx24`` gave three
levels. The 50 ps setting was kept, which leaves 36.7 ps of clock slew at
TT against sign-off's 60 ps. Inverters in the cell list were not used by
the builder.

A hand-built tree did worse. With the root driving six branch buffers and
the six gates (5.7 fF each) across the whole tile, the root net read 15 to
35 ps of wire at 56 ps of slew, and ``clock_tree_synthesis -clk_nets`` on
the branch nets put a root buffer and two more levels under each of them.
Splitting the large leaves left a branch buffer driving up to 18 leaves
at 44 ps. Both were dropped. Resizing the root after the builder kept its
levels and took 2.1 ps off every register, so that was kept.

Routed runs
-----------

======  ==================================  ===========  ======  ===================  ======  ===================  ========
Run     Change                              Registers    Skew    Hold cells           Setup   Hold SS, TT, FF      Sign-off
                                            at SS (ps)   (ps)    scan, input, reg     SS
======  ==================================  ===========  ======  ===================  ======  ===================  ========
0       1.0 settings, margins 13 and 10     126.9-138.2  10.8    211, 299, 18 (528)   +41.8   +25.2, +14.4, +9.2   1.0
1       three levels at 50 ps               118.1-127.4  11.5    179, 307, 31 (517)   +38.7   +27.8, +16.6, +11.0  so_1
2       margins 9 and 7 from ``so_1``       118.5-127.7          109, 309, 32 (450)
3       setup repaired to 50 ps             118.9-128.2          100, 312, 25 (437)
4       own leaves for input registers      111.4-132.0          142, 221 (471)
5       root resized to ``BUFx16f``         115.9-126.1  12.1    100, 311, 22 (433)   +63.4   +22.2, +14.5, +7.7   so_2
6       margins 10 and 8 from ``so_2``      115.9-126.3  12.3    104, 306, 26 (436)   +66.2   +22.0, +14.4, +8.7   so_3
======  ==================================  ===========  ======  ===================  ======  ===================  ========

Each run adds its change to the run above it, except run 4, which was
dropped and is not in runs 5 and 6. Skew is sign-off's figure, slacks are
sign-off's in ps and equal in ``func`` and ``shift``. Runs 2 to 4 were not
signed off. Their flow setup at SS read +31.2, +47.5 and +48.1 ps.

Run 1 lost 3.1 ps of setup. Its worst path runs between two leaves of
63 and 64 registers under one branch in lane 0 (``i_sine[0]`` to
``result[8]``), and the leaves differ by about 10 ps late against early::

    63   36.6912    0.0398    0.0476    0.1287 ^ clkbuf_leaf_13_clk/Y (BUFx16f_ASAP7_75t_L)
    64   29.8059    0.0387    0.0380    1.0473 ^ clkbuf_leaf_17_clk/Y (BUFx12f_ASAP7_75t_L)
                                        0.0387   slack (MET)

Setup is repaired to 50 ps on placement parasitics after the tree, which
the routed tile reads at +56.6 ps and sign-off at +66.2 ps. The cell area
rose from 2,571.7 to 2,605.7 um2 (19,086 cells).

Run 4 gave the registers behind the data inputs leaf buffers of their own
(11 twins of 6 to 42 registers), about 9 ps earlier. The input class fell
by 91 cells against run 3, but these registers are scan links too, and the
shift paths into and out of them took 42 cells more, so it was dropped.

Hold margins
------------

The margins were derived as ``doc/flow.rst`` describes, with ``make
tile-hold-margin`` against the sign-off run of the same layout, over the
endpoints within 30 ps of a miss. The tile's last repair is at global
route, so its margin must cover the largest gap there. The tree's margin
need only cover the p99 gap, because global route reads every endpoint
again. FF binds,
with 2,507 endpoints within 30 ps against 11 at SS in ``so_2``.

==========  ==============  =================  =================  ======
Stage       Parasitics      p99 gap at FF      Max gap at FF      Margin
==========  ==============  =================  =================  ======
cts         placement       8.7, 9.3, 9.2      10.8, 12.2, 12.4   10 ps
groute      global route    6.0, 5.7, 5.7      6.9, 7.2, 6.3      8 ps
==========  ==============  =================  =================  ======

The three figures are from ``so_1``, ``so_2`` and ``so_3``. Runs 2 to 5
used 9 and 7 ps from ``so_1``, and the figures of ``so_2`` called for 10
and 8 ps. Run 6 then moved the count by three cells only. At TT the largest
gap at global route was 7.3 ps, but the flow does not time TT and sign-off
holds TT at +14.4 ps. The one register endpoint at SS within 30 ps is read
11.5 ps high at global route, and SS holds at +22.0 ps in sign-off.

Hold cells
----------

=============  =====  ======  ==========================================
Class          1.0    Run 6   Cause of what is left
=============  =====  ======  ==========================================
scan links     211    104     358 links cross clock leaves (514 in 1.0)
input ports    299    306     one ``HB4`` leaves less than the margins
registers      18     26      register to register, not followed
total          528    436
=============  =====  ======  ==========================================

The input class keeps more cells than it needs. On the routed tile at FF,
``in_data[0]`` must be delayed by 28.1 ps: its reference register arrives
at 64.8 ps early, its own register at 79.8 ps late, and 8 ps of
uncertainty and 7.3 ps of hold time come on top. One ``HB4xp67`` gives
35.0 ps and so meets sign-off by about 7 ps, which is under both stage
margins, and the repair adds a ``BUFx2``::

    0.5   12.1   35.0  102.1 v hold1126/Y (HB4xp67_ASAP7_75t_L)
    0.6    4.7   11.5  113.6 v hold1127/Y (BUFx2_ASAP7_75t_L)
                      18.4   slack (MET)

119 input registers have such a pair (``HB4`` with a ``BUFx2`` or a
``BUFx4``) and 26 make do with one ``HB3``. The derates of both clock paths count in full,
since the input delay's reference register shares no credit with the
capture path, so at FF they make about 7 ps of the need, and the shorter
tree took less than 1 ps off that. The class's own gap is large on
placement parasitics (p99 11.2 ps) and small on global routes (3.9 ps at
most), but each stage has one margin for every endpoint. One ``HB4`` per
port would give 178 cells and about 310 in all.

Final figures
-------------

===================================  ==================  ==================
Figure                               1.0                 Run 6 (``so_3``)
===================================  ==================  ==================
Registers at SS, routed, no derates  126.9 to 138.2 ps   115.9 to 126.3 ps
Flow report at SS (early, late)      111.7 to 146.1 ps   100.7 to 133.6 ps
Flow report at FF (early, late)      65.4 to 85.3 ps     57.4 to 81.5 ps
Mean insertion at SS (sign-off)      125.6 ps            115.1 ps
Clock skew (sign-off)                10.8 ps             12.3 ps
Port registers about their mean      7.3 ps              4.0 ps
Clock slew at registers, TT          32.1 ps             36.7 ps
Setup at SS (sign-off)               +41.8 ps            +66.2 ps
Hold at SS, TT, FF (sign-off)        +25.2, +14.4, +9.2  +22.0, +14.4, +8.7
Hold cells                           528                 436
Cell area                            2,571.7 um2         2,605.7 um2
===================================  ==================  ==================

The final tree has a ``BUFx16f`` root, six branch buffers and 37 drivers
of registers (26 leaf buffers and two gates on the branches, nine buffers
behind four gates). Along the mean path 99.4 ps go to cells and 21.0 ps
to wire. The gated registers come out at 116.3 to 126.3 ps and the free
ones at 115.9 to 124.0 ps.

Hold repair to the margin alone
-------------------------------

Run 6 still repaired hold with the router's own reserve for coupling and
variation on top of the 10 and 8 ps margins. The flow now repairs every
stage to its margin alone (``repair_hold`` in the layout hooks, see
``runs/alpheratz_cfo_tree.rst``). On the same tree that gives 389 hold
cells (87 on scan links, 299 at the input registers, 3 at other
registers), and the tile's run of ``slack``, ``clocks`` and ``electrical``
passed with setup at SS +65.6 ps and hold at FF +6.8 ps. The input
registers keep two cells on most of their 178 ports for the reason given
under Hold cells.

Checked later
-------------

The release run of 1.1 signs the tile off in full, and the top was rebuilt
on the new views with the flat timing and the boundary check
(``runs/release.rst``). The three-level tree rests on the builder's
choice at 50 ps, which the settings table shows is narrow.
