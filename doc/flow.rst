Layout flow
===========

Alpheratz-CFO is laid out in two levels. The tile ``cfo_tile`` is
synthesized, placed, routed and signed off on its own, and the top
``alpheratz_cfo`` is then built around eight copies of it, using the routed
tile's abstract and its Liberty models at SS, TT and FF. Both levels run the
same stages from ``make``, each stage reading the database of the one
before and saving its own under ``build/cfo_tile/`` or
``build/alpheratz_cfo/``.

Which tool runs each step is given in ``tools/README.rst``.

Stages
------

=========  =====================  ================================================  ==================
Target     Script                 Work                                              Result
=========  =====================  ================================================  ==================
synth      ``tools/synth.tcl``    LVT mapping at SS, SRAMs and tiles as cells        ``synth/NAME.v``
floorplan  ``floorplan_*.tcl``    die, rows, tracks; at the top tiles and SRAMs      ``1_floorplan.odb``
pins       ``pins.py``            pin plan, written as ``place_pin`` commands        ``2_pins.tcl``
grid       ``grid_*.tcl``         pins, well taps, power grid                        ``2_grid.odb``
swap       ``scan_swap.tcl``      every ``DFFHQN`` to the ``SDFH`` of its drive      ``3_swap.odb``
gplace     ``global_place.tcl``   timing-driven global placement, slew repair        ``4_gplace.odb``
spares     ``spares.tcl``         spare groups, revision tie cells                   ``4_spares.odb``
stitch     ``scan_stitch.tcl``    chains by location, ``scan_en`` buffer tree        ``5_stitch.odb``
dplace     ``detail_place.tcl``   legalization, setup repair, detailed placement     ``6_place.odb``
report     ``report.tcl``         timing at SS in ``func``, size and utilization     ``reports/``
cts        ``clock_tree_*.tcl``   clock tree, scan order, setup and hold repair      ``7_cts.odb``
groute     ``global_route.tcl``   global route, repair on its parasitics             ``8_groute.odb``
route      ``detail_route.tcl``   detailed route, fill of every row                  ``9_route.odb``
trim       ``clock_trim.tcl``     top: clock sections on extracted parasitics        ``9_trim.odb``
eco        ``eco.tcl``            repair on extracted parasitics, touched nets       ``9_eco.odb``
final      ``final.tcl``          reports, DEF, netlist, GDS                         ``final.gds``
extract    ``extract.tcl``        parasitics of the routed DEF                       ``*.spef``
=========  =====================  ================================================  ==================

The targets are ``make tile-STAGE`` and ``make top-STAGE``, and ``make
tile-place`` or ``make top-place`` runs a level through detailed placement.
A stage is redone when the content of its inputs changes, not their dates:
each stage has a stamp file that holds the hash of its scripts, settings and
input database, and ``flow/stamp.py`` rewrites the stamp only when that hash
changes. A DEF is written beside the floorplan, grid and placed databases,
for the pin plan, the pictures and the early sign-off run, and the final
stage writes ``final.def``, ``final.odb``, ``final.v``, ``final.spef`` and
``final.gds``, which the sign-off configurations name.

From the clock tree on, every stage times both corners at once (SS and FF,
``CORNERS`` in the Makefile) and reads ``build/NAME/flow.sdc``. That file is
the ``func`` constraints with the case analysis on ``scan_en`` taken out and
``flow/scan_free.sdc`` added, which makes paths from the ``scan_en`` pin
itself false. The shift paths (``QN`` to ``SI``) are then timed at the
functional clock and get their hold repair, while the pin's own paths,
which sign-off never times since it holds the pin constant in both modes,
do not drive setup repair. After the tree the constraints are read again
with ``clock_tree_built`` set, so that the port budgets count from the mean
arrival of the built tree. How hold is repaired is described below. The
final stage fails if an instance shares a net's name, which a Verilog
netlist cannot hold.

At the top the global placement is timing driven but leaves the netlist
alone (``alpheratz_cfo_PLACE_REPAIR = 0``). The placer's own repair passes
at 30% and 18% overflow, kept by default, buffered about 9,700 nets of the
estimator's adders while their cells still lay apart (18.6% more area),
and those buffers stayed between the full adders once the chains had
closed up. The setup repair after the detailed placement ends as soon as
no end misses by more than 1 ps (``alpheratz_cfo_PLACE_SETUP_MARGIN``)
instead of aiming past zero for the wires to come. The tile keeps both
defaults, since its placer added under 1% of area.

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells after detailed
routing (no decap cells, which can break the spacing to wires), and the GDS
is streamed with the platform's layer map, the cells kept as instances of
the kit's layouts. At the top the tiles are left empty there, and
``flow/merge_gds.py`` puts the routed tile's GDS into the tile cell.

The ECO stage is for the last misses of a sign-off run. It reads the routed
database with the parasitics that OpenROAD extracts from its DEF, repairs
setup and hold inside an incremental global route, destroys the wires of
every net whose pins changed or moved, routes again and fills. A level
takes its final stage from it when its settings file sets ``NAME_ECO = 1``,
and ``NAME_ECO_CORNERS`` can give it other corners. The top uses it to
repair hold at FF in a session of that corner alone, as sign-off times it,
because with both corners loaded the port budgets count from another
register. The tile does not use it.

Spare cells
~~~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs between global placement and
scan stitching, so the spare flops are stitched with the rest and every
later stage times, legalizes and routes the spares like any other cell. A
group holds 14 cells: two ``NAND2x1``, a ``NOR2x1``, an ``XOR2x2``, two
``INVx1``, an ``AOI21x1``, an ``OAI21x1``, an ``AO21x1``, a ``BUFx2``, an
``HB4xp67``, an ``SDFHx1`` and one ``TIEHIx1`` and ``TIELOx1``, all LVT.
Together they take 5.40 um of row, 1.458 um2. Cells are named
``spare_<group>_<kind><n>`` (``spare_07_nand2_0``), and every gate input is
tied to the group's ``spare_<group>_tie_low``. Outputs stay open, and
``spare_<group>_tie_high`` is left for the change that needs a 1.

The count is 1.5% of the standard-cell area at global placement (cells
that are not macros, taps, fill, tie cells or spares), rounded:

=====  ==============  ==========  ===========  ======
Level  Standard cells  Area        1.5%         Groups
=====  ==============  ==========  ===========  ======
tile   18,513          2,456 um2   36.8 um2     25
top    32,834          4,819 um2   72.3 um2     50
=====  ==============  ==========  ===========  ======

The core is cut into square bins (14 um in the tile, 20 um at the top,
``NAME_SPARE_BIN``), and the groups are shared out in proportion to each
bin's standard-cell area, the largest remainders taking the last ones. A
bin with several groups is cut into parts of equal cell area, and each
group is packed four rows high into the emptiest 3 um window within a few
microns of its part's centroid, away from taps and macros. At the top the
channels between stacked tiles take no cells into the count, so the band's
control logic draws most of the groups. In the tile 25 groups on 4,143 um2
of core leave 166 um2 per group, a square of 12.9 um whose corners lie
9.1 um from its centre, which is inside the 15 um we aim for.

Gates and ties are ``dont_touch``. The flop is not, so that the tree
builder can take its clock pin, and the repair may size it (4 of the top's
50 became ``SDFHx2``). Its ``CLK`` goes on
the level's clock net before the tree, so it hangs on the nearest leaf, its
``D`` is tied low, ``SE`` is on ``scan_en``, and the stitch puts it into the
chain of its location (in the tile among the free-running registers). The
stage writes ``spare_groups.txt``, which the report and its negative test
read.

The same stage places the revision cells. The 16 tie cells
``u_registers.u_revision.g_bit[i].u_high`` and ``u_low`` are found by that
pattern, and each pair goes side by side on the sites next to the loads of
the cell that drives the bit, ``dont_touch`` and ``FIRM`` so that
legalization keeps the pair together. Global placement holds the cells
and their nets from its start. Its repair had removed two of them and
served those bits from a neighbouring cell (RSZ-9910).

At the top, area alone left the margins without a group: the south margin,
with the packet node's input registers and header decode, had none within
100 um, and a change there had to reach across that distance. The top's
stage therefore adds a group wherever a standard cell lies more than
``NAME_SPARE_REACH`` (40 um) from every group, at the cell nearest the
centroid of the cells left out around it, and looks up to three times its
usual radius for room. That added 11 groups at the top (61 in all, 854
cells). The tile has no reach setting, since all its cells were within
12.5 um.

``make spare-report`` runs ``scripts/spare_report.py`` on both routed DEFs
and fails on a missing or incomplete group, a revision bit without both
cells, or a standard cell farther than 15 um (tile) or 25 um (top band)
from a complete group. ``make test-spare-report`` passes only if the report
fails on the tile's DEF with group 12 taken out
(``tests/cases/spare_group_removed.sed``). On the signed-off base of
fcf1779 it gave:

=====  ===============================  ===========  ========  ===========
Level  Groups by region                 Spare cells  Share     Largest
                                                     (final)   distance
=====  ===============================  ===========  ========  ===========
tile   2 to 4 in each eighth of the     350          1.45%     12.5 um
       core (4 by 2)
top    band 40, east strips 9, west     854          1.55%     20.7 um
       strips 6, north margin 2, south
       margin 1, channels 3
=====  ===============================  ===========  ========  ===========

Three of the groups added for reach sit in channels between tiles, where the
nearest free rows were. The share falls after placement because the
repairs, the clock tree and the hold cells add area that the spares do not
follow. The largest distance at the top is measured over the band only.

Metal-only ECO
--------------

An ECO leaves the base's RTL and scripts alone, so ``make`` rebuilds the
base first. Its RTL and testbench changes are the patches ``eco/rtl.patch``
and ``eco/tb.patch``, which ``make eco-sources`` applies to a copy in
``build/eco``. The stages, each a make target, are:

==================  ===========================================================
Target              Work
==================  ===========================================================
``eco-synth``       the patched RTL with the base's script and constraints, and
                    only the spare mix's logic kinds
``eco-synth-full``  the patched RTL with the base's cells too, the reference
                    of sign-off's ``equiv``
``eco-patch``       ``scripts/eco_patch.py``: both netlists simulated on the
                    same random words, registers and ports paired by name;
                    every new net equal to a base net is a cut point, so the
                    patch holds only logic whose function changed, and a
                    move of a base net's sinks is taken where it is cheaper
                    than gates; the patched base is then proved equal to the
                    ECO synthesis
``eco-map``         ``scripts/eco_map.py``: first counts the free spares of
                    each kind within the limit of every patch gate and stops
                    naming the gate when one is short, then takes the
                    nearest free spare for each
``eco-apply``       after ``eco/base_digest_*.json`` matched the rebuilt base,
                    pin changes only on the routed base (``flow/eco_apply.tcl``),
                    cut-out gates' inputs on their group's tie-low net
``eco-route``       every other net made a special net with its wiring held,
                    the patch nets routed on M2 to M5 in that scratch
                    session, and their wiring spliced back
                    (``scripts/eco_route.py``, ``flow/eco_route.tcl``)
``eco-final``       the base's final stage on the spliced database
==================  ===========================================================

``make eco-wires`` checks that only the patch nets' wiring differs from the
base and no cell moved, ``make eco-layers`` lists the layers on which the
two GDS differ, ``make eco-timing`` reads both layouts at SS, TT and FF in
both modes, and ``make eco-equivalence`` proves the routed ECO against the
patched RTL. ``signoff/alpheratz_cfo_eco.toml`` signs the ECO off with the
base's limits and a ``[frozen]`` table against the base. ``make rehearsal``
runs the same stages on the tile with a patch that keeps the function. The
figures of the 1.3 work are in ``runs/release13.rst``.

Hold repair
~~~~~~~~~~~

Most hold cells of the top sit in front of the port registers and on the
scan links, so we work hold by the class of the pin that a path ends at.
``make tile-hold-cells`` and ``make top-hold-cells`` count the hold cells of
a routed level by that class (``flow/hold_cells.tcl``), and
``make top-hold-margin`` compares the flow's hold slack of every endpoint at
SS, TT and FF, on the parasitics of each stage, with a sign-off run's
(``flow/hold_slacks.tcl``, ``scripts/hold_margin.py``). The figures of both
are in ``runs/hold_closure.rst``.

The routed parasitics come from ``flow/extract.tcl``, which runs OpenROAD's
extraction on the routed DEF with the platform's cut resistances, as
sign-off does. The router's own extraction gave the top 7% more wire
capacitance and no resistance in the vias, so the flow read the clock
about 30 ps early at FF and the hold of the input registers up to 14 ps
better than sign-off. With the OpenROAD parasitics the two agree within
0.7 ps at every corner. The final stage, the views and the clock report
read them too.

Each stage repairs hold against its own reading, with one margin per stage
that covers the gap to sign-off that the stage leaves after a later stage
has read every endpoint again. Measured on the released top at FF, the
corner where hold binds, over the endpoints within 30 ps of a miss:

============  ==============  ==========  =========  =======
Stage         Parasitics      p99 gap     Max gap    Margin
============  ==============  ==========  =========  =======
cts           placement       6.3 ps      18.1 ps    7 ps
groute        global route    5.6 ps      8.5 ps     8 ps
eco           extracted       0.6 ps      0.7 ps     1 ps
============  ==============  ==========  =========  =======

The gap is the flow's slack less sign-off's. The 8 ps hold uncertainty and
the 5% derates are in both readings, so the margins carry none of them.
The tile has no ECO. Its margins were derived again on its three-level
tree of release 1.1 from the p99 gap on placement parasitics (9.2 to
9.3 ps at FF) and the largest gap on global routes (6.3 to 7.2 ps), so it
repairs to 10 ps after the tree and 8 ps after global route
(``runs/cfo_tile_tree.rst``).

Every stage repairs hold to its margin alone (``repair_hold`` in the
layout hooks). Left to itself the router's repair also pads every end that
meets hold within a reserve of its own for coupling and variation, up to
0.6% of the area at each call. Stacked over three stages on top of margins
that already cover the gap to sign-off, that reserve left every data input
of the top 27 to 60 ps over its need at FF, with three to five cells each,
and the top at 6,482 hold cells (``runs/alpheratz_cfo_tree.rst``).

The kit's ``HB3xp67`` and ``HB4xp67`` delay cells are freed for repair (the
dont-use list bars every ``*xp*`` cell to keep the weak logic cells off).
With ``HB1xp67`` and ``HB2xp67`` free as well, the repair chained ``HB1``
cells of 12 ps at FF where one ``HB4`` of 30 ps served.

Output ports get no hold repair in the flow (``flow/scan_free.sdc``). The
router reads their hold 7 to 46 ps lower than sign-off on the same routed
macro, and with no hold cell at all these checks meet at sign-off by
32.1 ps at FF. Sign-off times them in full with the project's constraints.

The chains are reordered by clock leaf once the tree stands
(``flow/scan_reorder.tcl``). Within each chain's share of the top's
registers, those of one leaf buffer follow each other in their stitched
order, and the last register stays last since its way to ``scan_out`` can
share buffers with its logic. A link under one leaf shares the whole clock
path of its two registers, so the derates cancel and no hold cell is
needed. The links that cross leaves fell from 1,915 to 372.

The tile's chains are not reordered after the tree. Instead the stitching
gives the registers of each gated clock a stretch of their own, ahead of
the free-running registers, each stretch in serpentine order over its half
of the tile. Since the symbol slots were added, a quarter of the tile's
registers sit behind the two slot gates and are spread over every lane.
Stitched by location alone, most of their links came from or went to an
ungated neighbour, whose clock does not pass the gate, and 264 hold cells
went to scan inputs. With the stretches, 244 of the 1,533 links cross
leaves (587 before), and the tile holds 302 hold cells in all
(``runs/symbol_delay.rst``).

The scan swap runs after the floorplan because the core is sized with the
``SDFH`` areas already counted (``SDFHx1`` is 1.35 um wide against 1.08 um
for ``DFFHQNx1``). The chains are stitched after the first global placement,
so that they follow the placed registers, and the netlist written at that
point (``5_stitch.v``) is the one that ``make tile-equivalence`` proves against
the RTL.

Setup margins
~~~~~~~~~~~~~

Setup is repaired at two stages of the tile, after the tree on placement
parasitics and after global route on its routes, and each repair keeps a
margin over the flow's own reading. A margin must cover the most that the
stage reads above sign-off at any endpoint, so that sign-off keeps +20 ps.
That gap was measured on the routed tile of release 1.1 against its sign-off
run at SS, endpoint by endpoint, with each stage's database timed on that
stage's parasitics (``flow/setup_slacks.tcl``, ``scripts/setup_margin.py``).
The gap is the flow's slack less sign-off's, over all 4,018 endpoints:

==========  ==============  ========  ==========  =========
Stage       Parasitics      Median    p99 gap     Max gap
==========  ==============  ========  ==========  =========
cts         placement       -1.7 ps   4.5 ps      23.0 ps
groute      global route    -3.0 ps   1.2 ps      5.9 ps
final       extracted       0.0 ps    0.6 ps      0.7 ps
==========  ==============  ========  ==========  =========

On placement parasitics the flow reads some lane paths (``sine[2]`` of
lane 0, for example) up to 23 ps better than sign-off, because their wires
come out longer once routed. On global routes the largest gap is 5.9 ps,
on scan links far from a miss, and every endpoint within 200 ps of a miss
reads at least 4.9 ps worse than at sign-off. The flow has no clock
reconvergence credit, which sign-off gives (5.8 ps on the worst path).

Global route is the last stage that repairs setup, so its margin is the one
that sign-off depends on: 20 ps, plus the 5.9 ps gap, plus 4 ps of reserve
for another layout, which gives 30 ps. The tree's repair only has to leave
global route little to do, and it uses the same 30 ps. Where its reading
was optimistic, global route repairs the path again. Note that the repair
aims about 1% of the period past the margin on global routes and 1 to 1.5%
on a placement, which the figures above already contain.

Power recovery follows each setup repair on the tile and keeps the same
margin, so only paths that meet it give back their sizes. Hold repair
comes after it. Setup repair also gives the slack beyond its margin for
area and power (``spend_slack_on_power`` in the layout hooks). The runs
are in ``runs/power_sizing.rst``.

Tile
----

The tile's core is sized from its own cell area at 60% utilization and a
3:1 aspect. The plan's estimate of 26,000 cells at about 0.14 um2 needs
3,640 um2 of cells, a core of 6,070 um2 and so about 135 x 45 um. The
floorplan script measures the synthesized netlist instead, with each
register counted at its scan size, and rounds the height to an even number
of 0.27 um rows. The die adds four rows and twenty sites of margin on every
side, which keeps the first rows clear of the pins. The first synthesis gave
18,020 cells of 2,334 um2 (0.13 um2 a cell), 2,472 um2 with the scan flops,
so the core is 111.19 x 37.26 um and the die 113.35 x 39.42 um
(``runs/placement_trial.rst``).

The lanes run west to east. ``in_data`` is spread evenly over the west edge
on M4, bit 0 at the south, and every ``out_data`` bit sits on the east edge
on the same M4 track as its input. The control pins sit on M5 at the middle
of the north edge, ``clk`` at the centre, the control inputs and scan pins
to its west and the estimator outputs to its east.

The grid has M1 and M2 rails under the rows and M5 straps of 0.12 um at
4.32 um pitch, which are also the supply pins. The top's M6 straps cross
them at 4.32 um, and the tile's drop is taken with its supply fed at those
crossings alone (``flow/tile_feeds.py`` finds them from the top's grid with
tile 0 as placed, 208 feeds on VDD and 234 on VSS). Signals are routed on
M2 to M5, with M1 for pin access only.

The tile has two scan chains. The registers are split into a west and an
east half of equal count, and each half is linked in strips of 5.4 um from
the south edge up, turning at each strip's end, so that the last register
sits next to the scan pins. Its ``scan_out`` is timed in ``func`` too, and
the top carries it to the south edge. ``SDFH`` has only QN, so each link
inverts. Every tile output leaves through a ``BUFx4``, because the top's
wires from the tile pins are long.

``scan_en`` gets a tree of its own after stitching: the sinks are taken in
the same strip order, a ``BUFx4`` drives each group of 24 at its centre, and
the step repeats on the buffers until the port drives 24 pins or fewer. The
placer's repair is kept off the net until then. Inputs that meet logic
rather than a register (``in_valid`` and ``est_en``, which meet the enable
gates) get a ``BUFx2`` of their own.

The clock tree is a balanced tree of three levels of ``BUFx6f`` to
``BUFx24`` cells from the pin, built with the clock wires priced as M5
(about 19 ohm/um, against the platform's 51), with 20 ps of skew allowed
and the leaves aimed at 50 ps of slew, which is what gives three levels in
place of four. The root is built as a ``BUFx24`` and then changed to a
``BUFx16f``, which drives its six branch buffers about 2 ps sooner. The six
clock gates are sinks of the tree, driven from the branch buffers, and
their branches are balanced with the free ones. Setup is repaired to a
30 ps margin after the tree and after global route (Setup margins above).
The tile's views are written from the routed
and extracted database, one corner a session, from constraints without the
``set_driving_cell`` lines.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets are not part of the specification's locked limits.
They follow from what drives the tile in the top: every tile port is
registered next to its pin, and the top's registers on the other side face
it with no logic between, so the budget of a port is the time that the top
needs to reach it.

==============================================  ====  =======  ==================================================
Ports                                           Dir   Budget   Top side
==============================================  ====  =======  ==================================================
``in_data``                                     in    330 ps   west strip register beside the tile edge
``out_data``                                    out   330 ps   east strip register beside the tile edge
``in_valid``, ``tile_phase``, ``freq``,         in    560 ps   band registers up to 300 um away
``est_en``, ``est_last``, ``rst_n``
``est_p``, ``est_d``                            out   560 ps   band registers up to 300 um away
``scan_en``, ``scan_in``, ``scan_out``          both  376 ps   as the macro's own scan ports in ``func``
every port in ``shift``                         both  35%      of the 10 ns period, as at the macro
==============================================  ====  =======  ==================================================

All minimum delays are 0. The strip registers are a few microns from the
tile's pins, so clock-to-Q at SS (about 60 ps), the wire and the hold
buffers that the channels may need fit in 330 ps, which is the budget of the
macro's own data ports. A band register 300 um away needs about 60 ps of
clock-to-Q, about 180 ps of repeated wire and some margin for detours and
derates, so we give those ports 560 ps. That leaves the tile 941 - 28 - 560
= 353 ps from the pin to its register, which sits next to the pin. The
drivers and loads are those of the macro's ports (``BUFx4_ASAP7_75t_R``,
4 fF).

The tile's sign-off configuration needs these as ``[[timing.port]]``
entries, since its limits file gives none.

Top
---

The top is a column. From south to north it holds a 15 um south margin for
the clock, reset, scan and packet-input registers, tiles 0 to 3, the 55 um
estimator band, tiles 4 to 7 and a 10 um north margin with the
packet-output registers. Neighbouring blocks are 10 um apart. The tiles all
stand R0 at the same x, so their west pins keep the lane order, and a 10 um
strip on each side of every tile, 2.5 um from the die edge, holds the port
registers at that tile's height. With the plan's 135 x 45 um tile this
gives the column of about 160 x 520 um::

    width  = 10 + 135 + 10 + 2 x 2.5                       = 160 um
    height = 15 + 8 x 45 + 6 x 10 + 2 x 10 + 55 + 10       = 520 um

The floorplan script takes the tile's size from its abstract, so the column
follows the tile: with the tile of the first synthesis it is 138.35 x
477.09 um. The blocks stand on a grid of 0.432 um in x and 2.16 um in y,
which is common to the sites and rows and to the M4 and M5 tracks
(0.048 um), so that their pins lie on the top's tracks. Each tile is placed
from the one below it and rounded to that grid, which leaves every channel
between 10.06 and 10.26 um.

The SRAMs stand at the east side of the band, where the spectrum logic sits,
found by their masters. Every fakeram has its pins on its west edge, so
they form mirrored pairs around shared 8 um pin channels: ``u_cap0`` MY
beside ``u_cap1`` R0 (16.72 + 8 + 16.72 um), and ``u_fft0`` and ``u_fft1``
stacked MY beside ``u_pow`` R0 (16.72 + 8 + 8.36 um). The pairs are 10 um
apart and 6 um from the east edge, and are centred in the band's height.
The two FFT banks stand one grid step (2.16 um) apart, since abutted, a pin
at the seam lay too near the other bank's obstruction for the router.
Rows are cut one row around every block.

Pins follow the tiles. Symbol ``k`` of ``in_data`` enters on the west edge
on the M4 track of its tile's own pin, so the wire to the strip register and
on to the tile runs straight, and ``out_data`` leaves on the east edge on
the same track. ``in_valid`` and ``out_valid`` sit at the band's height.
``clk`` is at the middle of the south edge, with the reset and scan pins to
its west and the packet inputs to its east, all on M5, and every
``pkt_out`` pin is on the north edge above its input.

The strips, channels and margins are rows far shorter than the stock tap
rule fills, so ``flow/taps.tcl`` walks every row segment and places a tap at
both ends and at most 20 um apart (the kit allows 30 um).

The grid has M1 and M2 rails, M5 straps at 4.32 um in the logic and over the
SRAMs (whose M4 supply pins they meet), M6 straps at 4.32 um across the
whole column, tiles included, where they meet the tiles' M5 pins, then M7 at
10.8 um and M8 and M9 at 21.6 um, with the supply pins on M9. Because the
tiles stand on the 2.16 um grid, their north edges fall at 0.54 or 2.7 um
in every 4.32 um, and the M6 pairs sit midway between these (offset
0.888 um): a VSS strap lying over the edge of tiles 0 and 6 shut in their
control pins. The M8 and M9 straps are 1.6 um wide with 1 um between VDD
and VSS, which the kit asks of such widths. The vias between M6 and M7 and
between M8 and M9 use wider cut pitches (0.078 and 0.114 um), because
pdngen's default arrays break the kit's spacing there. Signals are routed
on M2 to M7. The top's drop is taken with its supply fed under bumps of
about 16 um centred on the crossings of M9 and M8 straps of the bump's
net, in a checkerboard of the two rails, so that each rail's bumps are
43.2 um apart in x and y (``flow/top_feeds.py``). With M7 at 21.6 um and
M8 and M9 at 43.2 um the drop was 9.2% against the top's 1.7%
(``runs/alpheratz_cfo_route.rst``).

There are sixteen chains. The top's registers are split by height into
eight groups of equal count, one for each tile in the order of the tiles,
and each group into a west and an east half. Chain ``c`` runs from
``scan_in[c]`` into tile ``c/2``'s chain ``c mod 2``, as the RTL connects
them, and from that tile's ``scan_out`` through the half ``c mod 2`` of
group ``c/2``, from its north end down, to the macro's ``scan_out[c]``. No
tile input is rewired by the stitching, so the equivalence of the layout
with the RTL holds at the tile pins too.

Clock budget and the top's tree
-------------------------------

The budget is 595 ps from ``clk`` to any register at SS: 200 ps for the
tile's own tree, 350 ps for the top's path to the tile clock pin and 45 ps
for derates. The tile's models carry its insertion delay, so the top's tree
can wait for it. The split was re-derived from the routed tree of the
release candidate 1582a3b, where flat timing on sign-off's parasitics at SS
read 124.1 to 130.9 ps in the tile trees and 275.4 to 282.5 ps on the top's
path to the tile pins. The first split, 280 ps for the tile and 270 ps for
the top, came before any tree and left the top short, because each tile
section carries delay buffers ahead of its tap to meet the band's gated
registers. The whole insertion (443.6 ps in that run) is still well inside
595 ps.

The top's tree is built by ``flow/clock_tree_top.tcl`` in three parts. A
``BUFx24`` at the south pin drives an M7 trunk north. Halfway to the middle
of the column the trunk ends on two ``BUFx24`` repeaters, each of which
carries it on to the middle and there drives the legs of one half of the
column: one ``BUFx16f`` leg for each tile, the south and north margins, and
the taps of the band and of the clock gates. Each leg runs on M7 to the
section's tap, a ``BUFx12f``, and a leg longer than 180 um (tiles 0 and 7
and the margins) gets a ``BUFx16f`` repeater halfway. The sections are the
eight tiles, each with its strip registers and the channel below it, the
south margin, the band, the north margin and the twelve clock gates. The
tile taps stand 2 um above the tile's clock pin in the channel. The band's
tap and the gates' tap, at the centre of the gates, lie within 60 um of
the middle and hang on the trunk without a leg. The trunk and the legs run
at the least M7 width with a non-default spacing of 0.072 um. A wider
trunk or leg gains nothing at sign-off, whose extraction reads a wide M7
wire as one of the least width (2.8 kOhm for the 207 um leg to tile 7,
against 0.70 kOhm in the router's at 0.16 um).

Each buffer on the way costs about 30 ps at SS, so the trunk gets no more
stages than it had with one centre buffer: root, repeaters, legs and taps.
Unrepeated, the 262 um trunk reached the centre with a slew of 141 to
151 ps and the centre buffer that drove all the legs took 55 ps. Repeated
twice with a splitter behind the centre, the trunk was 6 ps later than
that (``runs/alpheratz_cfo_tree.rst``). The far legs are repeated for the
corners rather than for speed: their 47 ps of wire is the same at FF as at
SS, where a buffer takes 15 and 28 ps, so without the repeater the
sections padded with cells came early at FF against the wire-heavy ones.

Below the taps the tree builder makes the subtrees, first those behind the
twelve clock gates and then those of the taps, so that a tap's tree counts
the delay behind each gate. The gates' tap drives the gates' clock pins as
wired. Within a tile's section the tile pin is a sink with the insertion
delay of the tile's model, and the strip registers are delayed to meet the
tile's own registers. A register belongs to the tap and the gate that its
clock passes through. The gates' registers are evened out first: a
``BUFx4`` goes ahead of every gate whose registers are more than 5 ps
earlier at SS than those of the latest gate, and is taken back where it
overshoots by more than it gains. The sections are then evened out the
same way by ``BUFx4`` cells ahead of their taps, with 10 ps left to the
trim. Three trim passes follow against the mean of all registers (the
reference of the port budgets), judged on each section's port registers:
each tap is sized between ``BUFx2`` and ``BUFx24``, and a delay buffer is
added or taken off only where the tap then comes closer. The gates' section
is left alone, since its registers set the mean.

The setup and hold repairs that close the tree stage read the tree on
placement estimates that follow the extraction rules (the extraction hook
run on the unrouted design, ahead of ``estimate_parasitics -placement``),
and the constraints are read again on the finished tree, so that the port
budgets count from a register at the mean of the finished tree and not
from the one nearest the mean of the bare tree. On the plain estimates the
far tiles' sections read up to 16 ps late against the mean at FF (4 ps
routed), and their input registers took a third hold cell that the routed
layout does not need (``runs/top_hold_cells.rst``).

Those passes time the tree on placement estimates, and routed the gated
registers came 15 to 30 ps after the tiles' at SS, though only 3 ps at
FF. So after routing the top takes one more stage, ``9_trim``
(``flow/clock_trim.tcl``), on the extracted wires at SS. Each group, a
tap's section or a clock gate, is judged once against the mean of all
registers. For a late group the delay buffer nearest its pin, or else
its tap, is sized to the master that brings it nearest the mean (a new
size keeps the nets, so each master is timed on the extracted wires), and
whole delay buffers are taken out where it stays more than 0.6 of one
late. No move may leave the group's own paths under 35 ps of setup at SS,
and early groups are left as they are. The touched nets are routed again
and the ECO reads the result. The SRAMs' clock pins are taken off before the
tree. Afterwards each gets a buffer of its own beside its pin, of the same
cell as the nearest leaf buffer of its clock that drives registers and
driven from that buffer's input net, so that it has the leaf's latency
without loading the leaf: ``u_cap0`` and ``u_cap1`` on the band's tree, the
FFT and power SRAMs on the tree behind the spectrum's clock gate. A leaf
that feeds clock gates is passed over, since it comes earlier by the delay
of the gated trees (70 ps for ``u_cap0`` when it was not), and an SRAM pin
hung on a leaf itself slowed that leaf's registers to 74.7 ps of slew. The trunk and legs are held as built through the repairs and
freed for the router.

``flow/clock_report.tcl`` gives the arrivals of the routed design at SS, TT
and FF; ``runs/alpheratz_cfo_route.rst`` has the figures.

Hand-off and sign-off
---------------------

``make handoff`` fills ``build/handoff/`` from the routed top: the merged
GDS, the LEF abstract, Liberty models at SS, TT and FF (each written in a
session of its own from constraints without the port drivers), the routed
netlist and its SPEF, the tile's netlist, SPEF, Liberty models and abstract,
which the top's netlist instantiates, a stand-alone SDC for each of the
modes ``func`` and ``shift``, and the pin order files. The SDCs are written
by OpenSTA from the hand-off netlist and SPEF with the three corners loaded
(``flow/handoff_sdc.tcl``). Their port budgets are plain ``set_input_delay``
and ``set_output_delay`` figures against the clock pin of the register
nearest the mean clock arrival at all three corners, so they need no helper
from outside the hand-off. ``make check-handoff-sdc`` times the hand-off
netlist with them and with the project's constraints, and holds every
port within 5 ps. The router's own ``write_sdc`` was not used, because in
mode ``shift`` it picked a reference register behind a clock gate, which
OpenSTA does not clock with ``scan_en`` high, and every port came out
unconstrained.

The pin order files in ``doc/pins/`` are generated from the routed DEF by
``scripts/pin_order.py`` (``make pin-order``) and committed. The west file
is for the equalizer and the east file for carrier-phase recovery, each in
lane order with the edge, layer, track and offset of every bit, and the
packets file holds the south and north pins with every ``pkt_out`` pin
above its ``pkt_in`` pin. ``make check-pin-order`` holds the committed files
to the routed DEF, and ``make handoff`` runs it first. ``make
test-pin-order-check`` sees it fail on a file with ``out_data[17]`` on M3, on
a DEF with ``out_data[17]`` two tracks off and ``pkt_out_data[5]`` one track
east, and on a folder without the files.

``make signoff`` builds the tile to GDS with its views and runs its
sign-off, then builds the top, its views and the hand-off files and runs
the top's. The top's check of levels reads the tile's run from
``build/cfo_tile/signoff/report.json``. The target fails at the end if
either run did not pass, and it is not part of CI. ``make tile-image-routed``
and ``make top-image-routed`` draw the routed DEFs into ``runs/`` with the
supply nets and fill hidden.

Checks
------

The report stage after placement fails on what must never reach routing:
a ``check_setup`` finding (an unconstrained or unclocked endpoint), a macro
that is unplaced, off the die, off the manufacturing grid or on another
macro, and a supply pin without a net. It was seen to fail on a copy of the
placed top with ``u_tile1`` moved onto ``u_tile0`` and one cell's ``VDD``
disconnected (``FAIL  macro u_tile1 overlaps u_tile0``, ``FAIL  supply pin
_31494_/VDD is not connected``). CI runs it at both levels; a constraint that
matches nothing fails the early sign-off run that follows.

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on both placed
DEFs. It checks the utilization of the tile, the keep-out around every
block, the side and layer of every pin, each output on its input's track
and the lane order, the orientation and channels of the SRAM pairs, a tap in
every row segment and every cell within 30 um of one, the scan chains from
``scan_in`` to ``scan_out`` with their register counts, and the routing
layers of the settings in ``flow/NAME.mk``. ``make test-floorplan-check``
runs it on ``tests/cases/floorplan_bad_tile.def``, whose ``out_data[1]`` is
two tracks off its input, and passes only if the check fails there.
