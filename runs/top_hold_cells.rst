Hold cells at the top's input registers
=======================================

Release 1.1 (0e1139d) left 2,976 hold cells in the top, and the 1.2 work
(9a2adbf) 3,161, nearly all of the rise at the input registers. The
tree itself did not get worse for them. What moved was the reading of
the first hold repair, which runs right after the tree on placement
estimates and places most of the cells that the input registers keep.
The repair counts each input's hold from a reference register that the
constraints pick, and it read the tree's wires slower than they route.
In 1.1 the picked register happened to sit late at FF and hid part of
that error, and in 1.2 it sat near the mean and did not. The repairs now
read the finished tree on estimates that follow the extraction, and the
top holds 2,697 hold cells.

Cause
-----

The budgets of the ports count from one register, the one nearest the
mean clock arrival of every register when the constraints are read. This
was checked on the 1.2 work's ``7_cts.odb``: read at FF alone, the pick
(``out_data_q[710]``) sits at 258.86 ps against a mean of 258.84 ps for
all 5,866 registers. The port registers' own mean is 264.57 ps, so they
do not set it.

The clock tree stage read the constraints once, on the bare tree, and the
repairs after it used the register picked then, although the gate and
section balancing, the trim and the SRAM gates had moved it since. The
launch clock of the input paths in the stage's reports shows where it
ended up at FF:

=====================================  ==========  ==========
Before the first repair, FF            1.1         1.2
=====================================  ==========  ==========
reference, early arrival (reports)     251.1 ps    241.6 ps
input registers, mean arrival          267.2 ps    264.5 ps
input hold, median (plain estimates)   -57.0 ps    -53.6 ps
=====================================  ==========  ==========

The first row comes from ``reports/cts_trimmed_hold_FF.rpt`` (1.1) and
``reports/cts_srams_hold_FF.rpt`` (1.2). The others are from
``scripts/input_registers.tcl`` on each ``7_cts.odb`` with its hold cells
taken out and the reference picked again on the finished tree. Read that
way, the 1.2 tree gives its input registers 3.4 ps less to cover at the
median, but the register that the repair really counted from came 9.5 ps
earlier, against 2.7 ps for the input registers. The repair therefore
needed about 7 ps more at every input.

That matters because the count jumps in steps. Two ``HB4xp67`` cells give
about 68 ps at FF. A register whose need lies just past that takes three
cells, and the 128 inputs of one tile section need nearly the same. In a
scratch session on the pre-repair tree of a dropped try (see the end,
plain estimates), offsets of the inputs' minimum delay moved the first
repair's count as follows:

==================  =====  =====  =====  =====  =====
Offset (ps)         -2     0      +2     +4     +8
==================  =====  =====  =====  =====  =====
hold cells added    3,440  3,206  3,011  3,014  2,886
==================  =====  =====  =====  =====  =====

Picking the reference again on the finished tree removes the luck, but on
its own it raised the first repair to 3,325 cells (work, not kept). The
rest of the error lies in the estimates. The stage prices the trunk, and
some subtrees of the far tiles, slower than they route. That puts the far
sections late against the mean at FF, and the gated half (whose delay is
mostly in cells) early:

==========================  =======  =======  =======  =======  =======  =======
Section against the mean,   tile 0   tile 1   tile 6   tile 7   band     gates
FF (ps)
==========================  =======  =======  =======  =======  =======  =======
plain placement estimates   +16.3    +9.4     +7.1     +9.1     +7.8     -6.5
estimates with the rules    +4.3     +4.0     -1.8     +4.0     +7.5     -2.3
routed (final.spef)         +4.1     +2.4     +3.9     +13.2    -1.3     -2.1
==========================  =======  =======  =======  =======  =======  =======

The first two rows are the 1.2 work's ``7_cts.odb``. The routed row is its
final layout, whose tree the trim after routing has changed again, so it
only shows the scale. On that final layout the plain estimates read the
trunk south of the split 15.7 ps slower than routed at the leg buffers,
against 8.7 ps north of it, and tile 0's subtree below its tap 12.8 ps
slower. Tiles 0, 1,
6 and 7 therefore crossed the step to three cells in 1.2.

Fix
---

The top's clock tree stage (``flow/clock_tree_top.tcl``) now does two
things ahead of its repairs. It sets the platform's extraction rules
through the extraction hook, after which the layout tool's placement
estimates follow the extraction (``tools/README.rst``). Nothing is routed
at that point, so the extraction warns about open nets. It then reads the
constraints again, so that the reference is picked on the finished tree
and on these estimates. The tree is built and balanced as before, and the
SRAM gates come out exactly as in the 1.2 work (same feeds, sizes and
arrivals in the log). The margins stay at 7, 8 and 1 ps. The log now
gives the pick and the sections::

    port budgets on the bare tree from out_data_q[320]$_DFF_P_/CLK, 388.7 ps at SS, 260.7 ps at FF
    port budgets on the finished tree from out_data_q[520]$_DFF_P_/CLK, 367.1 ps at SS, 243.2 ps at FF
    clock mean on placement estimates at FF: 258.9 ps, port registers +5.7 ps, tile0 +16.3, ...
    clock mean on estimates of the extraction at FF: 242.5 ps, port registers +0.9 ps, tile0 +4.4, ...

It was also measured whether the 7 ps margin of the tree stage still
covers its new reading. The routed top of this branch was timed at FF on both
estimates with ``flow/hold_slacks.tcl`` (``PARASITICS=placement`` and
``foretold``) and compared with the sign-off run below. The gap is the
flow's slack less sign-off's, over the 7,946 endpoints within 30 ps of a
miss at sign-off (output ports left out, since the flow does not repair
them):

==========================  ========  ========  ==================  ==================
Reading at FF               p99 gap   max gap   input registers     input registers
                                                median              p99
==========================  ========  ========  ==================  ==================
plain placement estimates   13.2 ps   21.8 ps   -4.3 ps             5.9 ps
estimates with the rules    10.8 ps   17.1 ps   +2.3 ps             11.3 ps
==========================  ========  ========  ==================  ==================

The new reading is closer to sign-off overall, but it reads the input
registers about 2 ps better than sign-off, where the plain one read them
4 ps worse. Neither reading stays within 7 ps at p99 on this layout. The
repairs after global route (63 hold cells) and the ECO at FF (4) closed
the rest.

Input registers, register by register
-------------------------------------

The 1,024 data inputs by clock section. The hold column is the median at FF
before the first repair, read on the estimates with the rules and from
the reference picked on the finished tree. Each build is read on its own
``7_cts.odb`` with its hold cells taken out. The cells are those of the
final layout. The fix has the 1.2 work's tree, and its reading is 2.4 ps
lower than 1.2's because the setup repair ran on the new estimates and
the pick differs by 1.3 ps.

=======  ==================  ========================  ==================
Section  Clock at FF (ps)    Hold at FF before (ps)    Hold cells
         1.1 / 1.2           1.1 / 1.2 / fix           1.1 / 1.2 / fix
=======  ==================  ========================  ==================
tile 0   253.5 / 246.4       -57.5 / -52.6 / -55.0     384 / 384 / 261
tile 1   251.0 / 246.2       -53.3 / -52.4 / -54.7     384 / 384 / 256
tile 2   248.8 / 238.0       -51.4 / -43.6 / -46.0     258 / 256 / 256
tile 3   244.6 / 242.0       -46.8 / -48.6 / -51.1     257 / 256 / 261
tile 4   247.3 / 244.2       -50.4 / -51.1 / -54.0     273 / 261 / 306
tile 5   245.2 / 239.1       -47.7 / -45.1 / -47.2     257 / 256 / 292
tile 6   242.1 / 240.5       -44.6 / -47.0 / -49.5     256 / 383 / 256
tile 7   247.8 / 245.7       -50.5 / -52.6 / -54.7     257 / 384 / 256
all      247.5 / 242.8       -50.4 / -49.8 / -52.2     2,326 / 2,564 / 2,144
=======  ==================  ========================  ==================

Here 1.1's tile 1 reached three cells only at global route (127 cells
there). The 34 packet inputs keep 61, 8 and 8 cells. The worst movers of
the fix are in tile 4, where 45 more registers took three cells instead
of two, at about 3 ps more need (``python3 scripts/input_registers.py``)::

    in_data_q[527]$_DFF_P_  tile4  244.2  245.2  -51.4  -54.5  2  3  HB4xp67,HB4xp67 -> HB4xp67,HB3xp67,BUFx2
    in_data_q[530]$_DFF_P_  tile4  244.2  245.1  -51.4  -54.5  2  3  HB4xp67,HB4xp67 -> HB4xp67,HB3xp67,BUFx2

At sign-off the data inputs meet hold at FF by 5.4 ps at the least and
15.7 ps at the median (1.2: 9.6 and 19.3 ps, 1.1: 7.3 and 17.2 ps).

Results
-------

The top was rebuilt from the clock tree on in ``/var/cache/alpheratz/b_hold``
(``make THREADS=8 top-final``, commit 125fb37, with the tile unchanged: no
tile stage ran, and the tree stage's stamp matches the committed flow).
Sign-off ran ``slack,clocks`` into ``build/so_fix``::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  clocks       10 of 10 items passed, 1291 s
    figures: period_ns=0.941 setup_slack_ns=0.038285 hold_slack_ns=0.001373

That sign-off ran on the layout of 9bbb1e9. The rebuild of 125fb37 only
dropped a suppression of warnings, and its final DEF, netlist and SPEF are
identical byte for byte.

============================  =============  =============  =============
Figure                        1.1 (0e1139d)  1.2 (9a2adbf)  fix (b_hold)
============================  =============  =============  =============
hold cells                    2,976          3,161          2,697
scan inputs                   164            162            159
input registers               2,355          2,564          2,144
SRAM pins                     46             78             59
other registers               116            108            80
other pins                    295            249            255
cells added after the tree    2,837          3,132          2,630
setup at SS                   +35.8 ps       +35.0 ps       +38.3 ps
hold at SS / TT / FF          +22.3 / +10.3  +14.5 / +7.0   +8.5 / +3.9
                              / +1.9 ps      / +3.5 ps      / +1.4 ps
clock insertion at SS         373.8 ps       n/a            366.0 ps
clock skew / port skew        42.3 / 14.6    n/a            36.9 / 18.4 ps
============================  =============  =============  =============

The 1.2 figures come from ``make top-hold-cells`` on a rebuild of this
copy before any change, which gave 3,161 again, and from the sign-off
timing of the 1.2 build. That run has no ``report.json``, so its clock
figures are missing. Hold is the same in mode shift at every corner, and
its worst end is the scan input of ``u_est.u_loop.error[23]`` at each
corner, in 1.2 as well. Setup at SS ends at
``u_spectrum.u_butterfly.g_polarization[0].i_cosine[23]``.

No pin moved, since the floorplan and pin stages were not redone. The
tiles get no hold cell at their pins in any of the three layouts. The
port skew rose from 14.6 to 18.4 ps against 1.1, within the 30 ps limit.

With the release tile
---------------------

The tile of the symbol slots (``runs/symbol_delay.rst``) came after this
fix, and the top's count moved with each tile view, as the step described
above makes it do. The top was rebuilt on each tile's views with
the fix in place, eight threads, and counted with ``make top-hold-cells``:

=====================================  ==========  ==========  ==========
Top built on                           hold cells  input regs  SRAM pins
=====================================  ==========  ==========  ==========
tile of 9a2adbf (``b_hold``)           2,697       2,144       59
slot tile, chains by location          3,188       2,611       110
slot tile, chains by gate (b12d352)    2,811       2,332       170
=====================================  ==========  ==========  ==========

The reference of the port budgets, picked on the finished tree, lay at
243.2, 241.6 and 240.7 ps at FF in the three builds, so the counts do not
follow the reference alone, and the sections' arrivals against it were
not compared register by register for the second and third builds. The
last build is the release layout. Its full sign-off run with ``--record``
in the working tree of 72dd314 passed (``SIGNOFF PASS``, 29 passed):

    PASS  slack        36 of 36 items passed, 569 s
    PASS  clocks       10 of 10 items passed, 1626 s
    figures: ... power_mw=112.37 period_ns=0.941 setup_slack_ns=0.035729 hold_slack_ns=0.001179

Setup is +35.7 ps at SS and hold +17.8, +7.6 and +1.2 ps at SS, TT and FF in
both modes. The worst hold at FF is now at an SRAM data input
(``u_est.u_cap0.u_ram/wd_in[27]``). The port registers stand within
20.0 ps of their mean at SS.

Failed or unchecked
-------------------

* Tiles 4 and 5 now take 81 cells more than in 1.2 (50 and 36 registers
  with three cells, against 5 and none). Their need lies
  at the step between two and three cells, and the reference picked on
  the new estimates is 1.3 ps earlier. This was not followed further.
* The 7 ps margin of the tree stage does not cover the p99 gap on this
  layout with either reading (10.8 and 13.2 ps). The margins were not
  derived again.
* Global route still reads the constraints before its parasitics exist,
  so its repair counts from a register picked without them. Mending it
  means editing ``flow/global_route.tcl``, which the tile also runs, so it
  was left alone.
* Only ``slack`` and ``clocks`` were signed off. Power, electrical, DRC,
  equivalence and the function checks were not run on this layout, and
  the hand-off views were not written again.
* Two tries were dropped: picking the reference again on plain estimates
  (3,325 cells after the tree), and a repeater on the 156 um legs of tiles
  1 and 6 with that (3,239 in the final layout). The tree was left as in
  the 1.2 work.
