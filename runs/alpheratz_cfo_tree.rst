Top clock tree, hold cells and carry chains, release 1.1
========================================================

Release 1.0 clocked the top through a BUFx24 at the south pin, 262 um of
least-width M7 to one BUFx24 at the middle of the column, eleven BUFx16f
legs from there and a tap above each section. The sections were then
padded with BUFx4 cells until they met the latest one. This record follows
the time along that path, the runs that shortened it and what the hold
repair and the setup repair did around it.

Arrivals below are the mean of early and late arrival at SS without
derates, on the flow's extraction of the routed top (``final.spef``), read
with the layout tool's timer on each run's build. The registers are the
top's own 5,866. The tile's registers follow its pin by the insertion of
the tile's view. Hold cells are counted by ``make top-hold-cells``.

Where the 1.0 tree spent its time
---------------------------------

==================================  ===========  ===========
Point (release run of 92012e8)      In (ps)      Out (ps)
==================================  ===========  ===========
root ``BUFx24`` at the pin          4.5          32.2
centre ``BUFx24`` (trunk 262 um)    81.4         136.8
eleven leg ``BUFx16f``              137.6-138.1  163.2-165.8
band tap                            167.8        188.2
first and last clock gate           246.8        353.1
tile taps (after 1 to 4 delays)     222.8-257.0  251.2-281.3
registers, all                                   380.9-408.4, mean 400.1
==================================  ===========  ===========

The trunk's wire took 49 ps and the centre buffer 55 ps, since it saw the
trunk's slow edge and drove all eleven legs. The twelve clock gates sat one
to three levels deep in the band tap's tree, and the tree builder placed
them early or late by the depth of their own trees, 106 ps apart. The
spectrum engine's gate (1,464 registers, four levels behind the gate) and
the capture's entry gate (256 registers spread over 210 um) were the late
branches, and every tile section was padded to meet them. The same depth
difference put the pair product's launch gate (``g_gate[12]``, 433 ps) 64 ps
behind its capture gate (``g_gate[13]``, 369 ps) on the worst setup path.

Attempts on the tree
--------------------

Each row is one routed run of the top on the flow of the working tree.

===  ==============================================================  ===================  ==========
Run  Tree                                                            Registers (ps)       Hold cells
===  ==============================================================  ===================  ==========
1.0  release                                                         380.9-408.4, 400.1   4,330
a    trunk repeated twice, centre buffer, two splitters for the      396.8-422.7, 406.8   n/a
     legs, clock gates on a tap of their own
b    trunk repeated once, two centre buffers, band and gate taps     359.1-388.6, 371.1   5,121
     on the centre buffers without a leg
c    trunk split at its middle into two repeaters that drive the     344.3-382.6, 363.4   5,845
     legs of one half each, no centre buffer
d    c with a repeater halfway along the legs over 180 um            347.8-384.1, 365.0   5,491
===  ==============================================================  ===================  ==========

Registers are given as lowest to highest, then the mean. Runs a to d
route the release tile and the release flow's hold repair. The hold
counts of runs b to d rose for the reason given under Hold cells.

Run a was slower than the release: each BUFx24 on the way costs about
30 ps at SS, and the 87 um segments took only 6 to 11 ps of wire, so two
repeaters and a splitter gave back less than they cost. The wire of the
unrepeated trunk is about one buffer's delay, so one split point at the
middle keeps the stage count of 1.0 (root, repeaters, legs, taps) and
removes the centre buffer's 55 ps.

From run b on, the clock gates hang directly on a tap of their own at
their centre, fed from the trunk without a leg, and each gate's registers
are first evened out by ``BUFx4`` cells in front of the gate, a cell being
taken back where it overshoots by more than it gains. The gated trees then
came 35 to 40 ps before the tile sections, so the tiles set the insertion,
and the band and gates are now the padded ones.

The legs of tiles 0 and 7 and of the margins took 47 ps of wire at FF as
at SS, where a buffer takes 15 and 28 ps. Sections padded with cells at SS
therefore came early at FF against the wire-heavy far sections. A repeater
halfway along every leg over 180 um (run d) gives those legs the same mix
of cells and wire as the near ones.

Trim after routing
------------------

The trim passes of the tree stage run on placement estimates, and routed
the gated registers came 15 to 30 ps after the tiles' at SS, though only
3 ps apart at FF (run d with the 1.1 tile: tiles 361 to 379 ps, gates 380
to 404 ps). The stage ``9_trim`` now judges each group once on the
extracted wires at SS. It sizes the delay buffers ahead of a late group,
nearest first, and takes whole ones out, but never below 35 ps of setup on
the group's own paths. On the final layout it changed the size of 16
delay buffers and took none out::

    clock trim u_est.u_sums.u_window_gate.u_cell/CLK  +11.3 ps, setup 45.2 ps, 2 delay buffers, 0 taken out
    clock trim u_est.u_capture.u_write_gate.u_cell/CLK  +20.4 ps, setup 35.8 ps, 2 delay buffers, 0 taken out

==============================  ===================  ===================
Routed at SS, no derates        before the trim      after the trim
==============================  ===================  ===================
all registers                   355.3-405.4, 375.2   355.0-397.4, 373.8
tile sections, means            360-379              360-375
clock gates, means              380-404              376-395
flat insertion (late, derates)  437.4 ps             429.4 ps
flat port registers             35.5 ps (fails 30)   18.2 ps
==============================  ===================  ===================

The write gate stays 20 ps late, since its capture path (the first of the
five below) would drop under 35 ps, and the window gate 11 ps late for
the same reason.

Hold cells
----------

The runs above cut the insertion by 35 ps and still raised the hold
cells. Read at FF alone on the extracted top of the release-flow repair
(run f below), every one of the 1,024 data inputs met hold by 27 to 60 ps,
with three to five cells each where the need is about 35 ps::

    in_data[30]: reference u_cap0.read_data[40] at 234.3 ps, in_data_q[30]
                 at 269.3 ps, five cells, slack 53.6 ps at FF

The repair itself was the cause. Each call also pads every end that meets
hold within the router's own reserve for coupling and variation::

    [INFO RSZ-9495] 1570 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area

so the ECO, which found hold met by +3.7 ps at FF before it started, still
added 2,081 hold cells. The margins of each stage already cover the gap to
sign-off (``doc/flow.rst``), so the reserve was added three times on top of
them. Hold is now repaired to the stage's margin alone
(``repair_hold`` in the hooks), with the margins of 7, 8 and 1 ps kept.

===  ==============================================================  ==========
Run  Hold repair                                                     Hold cells
===  ==============================================================  ==========
e    none after the tree or global route, ECO at FF alone            5,239
f    margins 7, 8 and 1 ps as in 1.0, new placement                  6,482
g    f without the repair after global route                         5,127
h    f, each stage to its margin alone                               3,310
===  ==============================================================  ==========

Runs e to h use tree d and the placement of the next section. Run e shows
that leaving all hold to the ECO does not help: the ECO's own reserve then
added 5,221 cells, and with no repair at SS in any stage the worst setup
path at SS fell to -6.6 ps. With each stage repairing to its margin alone
(run h) the data inputs meet hold at FF by 0.4 to 32.3 ps on the final
layout (10.4 ps median, 28.6 ps at the 90th percentile), with 2,355 cells
on 1,034 ports. One ``HB4`` gives about 30 ps at FF against a need of 35 to
40 ps, so most ports take two cells. About a tenth keep one cell more than
they need, which the repair after the tree put in on placement parasitics
(it read ``in_data[30]`` 52 ps late against its reference register, 35 ps
routed) and which no later stage takes back.

=====================  =======  =======
Class                  1.0      1.1
=====================  =======  =======
scan inputs            195      164
input registers        3,265    2,355
output ports           0        0
SRAM pins              204      46
other registers        456      116
other pins             210      295
total                  4,330    2,976
=====================  =======  =======

Counts of 1.1 are from the final layout of the working tree, which the
release run rebuilds from the same commit.

Carry chains
------------

The worst setup path of 1.0 (``u_pair.product_qi[61]`` to ``sum_q[21]``,
+33.5 ps) carried eleven ``BUFx3`` between full adders of one carry chain.
The placement of that adder is compact: its full adders and buffers lie
within about 3 by 3 um near (24, 256) um, so the buffers do not span long
wires. Two things cost the path its time. Its launch gate ``g_gate[12]``
came 64 ps after its capture gate ``g_gate[13]`` (433 against 369 ps), and
every ``FAx1`` carry output drove the next adder through a buffer of 28 ps.

The buffers were placed by the placer's own timing repair. Its passes at
30% and 18% overflow, while the cells still lay apart, added 18.6% of area
in about 9,700 buffers, and the netlist after global placement
(``5_stitch.v``) already held 9,779 ``rebuffer`` cells::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 833.991 um^2 (+18.55%)

Three changes were tried at that cause, each routed and read on the 100
worst paths at SS of the flow's extraction:

===  ==============================================================  ==============  =============
Run  Change                                                          Repair buffers  Between full
                                                                     on 100 paths    adders
===  ==============================================================  ==============  =============
1.0  release                                                         515             363
1    the placer's repair kept out of the netlist at the top          564             405
     (``-keep_resize_below_overflow 0``)
2    1 and setup repair after detailed placement with a margin of    426             331
     -1 ps
3    2 and every setup repair of the top on failing paths alone      n/a             n/a
     (the router's ``-few_cells``)
===  ==============================================================  ==============  =============

Run 1 took the placer's 9,700 buffers out, but the setup repair after the
detailed placement added 4,400 of its own, although only 147 to 210 ends
failed there, nearly all of them on the scan ports' long wires::

    [INFO RSZ-9969] Before detailed routing all cells are sized together,
    for slack and area, whichever ends fail: most of these are on paths
    that met.

Run 2 ends that repair at -1 ps and still buffers the chains in its first
pass. Run 3 restricts the repair to the failing paths, which then changed
nothing at all, and the scan return paths stayed 305 ps short after the
tree, so it was dropped. The release keeps runs 1 and 2. The pair
product's own clocks are now within a few ps of each other, not 64 apart,
and its worst path meets by 67.3 ps, but the chains' buffers are still
there, and the target of no repair buffer between full adders on the 100
worst paths is missed. What is left is the repair's pass over the paths
that meet, which no option of the router restricts without losing the
failing ones, or an adder structure that synthesis would have to choose
(a change that the flow's equivalence step would then have to prove on
the final netlist).

The first five paths of the final top at SS, on the flow's extraction of
the working tree's layout of 0e1139d (launch late and capture early, with
the 5% derates):

===  =======  ===================================================  ==============================================
#    Slack    Path                                                 What limits it
===  =======  ===================================================  ==============================================
1    +35.8    ``u_capture.power[112]`` to ``write_data[30]``       ten full adders and seven repair buffers; the
                                                                   two clocks are within 2 ps of each other, and
                                                                   their unshared paths carry 41 ps of derate
2    +42.1    ``u_loop.integrator[8]`` to ``u_est.freq[23]``       the loop filter's sum, six full adders and two
                                                                   repair buffers
3    +43.8    ``u_cordic.iteration[1]`` to ``u_cordic.y[31]``      the CORDIC's shift and add, seven full adders
                                                                   and seven repair buffers
4    +45.1    ``u_window.frame_cycle[2]`` to                       ten full adders with nine repair buffers; the
              ``u_sums.differential_window_q[23]``                 trim left the window gate 11 ps late here to
                                                                   keep this path over 35 ps
5    +46.2    ``butterfly.factor[50]`` to ``q_sine[25]``           the butterfly's product, five full adders and
                                                                   two repair buffers
===  =======  ===================================================  ==============================================

The pair product's path of 1.0 (``product_qi[61]`` to ``sum_q[21]``) is no
longer among the worst: ``sum_q[21]`` is now reached at +67.3 ps from
``product_qi[49]``, with four buffers between its full adders. On the 100
worst paths there are 425 repair buffers, 330 of them between full adders.

Result
------

=========================================  ==================  ==================
Figure (working tree of 0e1139d)           1.0                 1.1
=========================================  ==================  ==================
flat insertion at SS                       443.6 ps            429.4 ps
top's path to the tile pins (flat, SS)     275.4-282.5 ps      249.4-264.1 ps
tile trees (flat, SS)                      124.1-130.9 ps      112.8-117.6 ps
flat skew at SS                            31.3 ps             43.3 ps
port registers at SS, TT, FF (flat)        8.3, 9.9, 10.4 ps   18.2, 11.6, 11.8 ps
top hold cells                             4,330               2,976
tile hold cells                            528                 389
=========================================  ==================  ==================

The insertion target of 360 ps is missed after the four tree runs above
and the trim. What limits it is the depth of the sections: the far tiles
reach their pin through root, repeater, leg, leg repeater and tap, about
250 ps, and the tile adds 113 to 118 ps of its own. The gates' registers
sit behind the gate and up to four levels of tree (1,464 registers behind
the spectrum engine's gate), and with the trim's setup margin the write
and window gates stay 11 to 20 ps past the mean.

The message of commit e06af88 gave the flat check's port registers as
about 19 ps before that run was measured. The release run of 0e1139d
measured 18.2 ps at SS.
