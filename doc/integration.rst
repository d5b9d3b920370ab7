Integration notes
=================

Alpheratz-CFO removes the carrier frequency offset from one channel of the
receiver. It is delivered as one hard macro, ``alpheratz_cfo``, hardened on
ASAP7 for a clock of 941 ps (1.0625 GHz), with eight copies of the derotator
tile ``cfo_tile`` and five SRAMs inside. The chip places the macro four
times, once for each channel, abutted in a column between the equalizer on
the west and carrier-phase recovery on the east. The packet chains of the
four copies are joined south to north, with copy 0 at the south. The ports,
packets and registers are described in the interface description
(Alpheratz-CFO interface).

Revision and spare cells
------------------------

Release 1.3 hands off revision 2 of the macro, whose ``ID`` register reads
``0xCF0A0208``. Revision 2 is a metal-only change of the revision 1 base
layout, so the two have the same cells in the same places, the same
outline, pins and pin order, and differ only in the wiring of 59 nets of
the packet node and the register file. The register behaviour of both
revisions is given in the interface description (Alpheratz-CFO interface,
section Revisions). The revision 1 base is not handed off.

The base layers carry spare cells for later metal-only changes: 61 groups
in the top's own area and 25 in each tile, of 14 cells each (two NAND2, a
NOR2, an XOR2, two inverters, an AOI21, an OAI21, an AO21, a buffer, a hold
buffer, a scan flop and a tie-high and tie-low pair). They are named
``spare_<group>_<kind><n>`` (for example ``spare_07_nand2_0``), and their
inputs are tied to the group's ties. Revision 2 uses 15 of the top's spare
gates, so those carry logic. Every spare flop has ``D`` tied low and sits in
a scan chain with its scan enable on ``scan_en``, which is why the chains
are longer than in release 1.2. Scripts that count cells, registers or
power at the chip should treat the cells by their names. The revision is
set by 16 tie cells beside the register file, whose outputs the change
rewires.

Views
-----

``make handoff`` builds the top's views and fills ``build/handoff/``, and
``make handoff-files`` fills it from views that are already built. Both first
check the committed pin order files against the routed DEF and stop if they
differ. The folder is rebuilt from the repository and is not committed.

======================================================  ==================================================================
File                                                    Contents
======================================================  ==================================================================
``alpheratz_cfo.gds``                                   layout of the macro, with the routed tile's layout merged into the tile cell
``alpheratz_cfo.lef``                                   abstract for placement and routing
``alpheratz_cfo_ss.lib``, ``_tt``, ``_ff``              timing models at SS, TT and FF, each written in a session of its own corner
``alpheratz_cfo.v``, ``alpheratz_cfo.spef``             routed netlist of the top and its parasitics
``cfo_tile.v``, ``cfo_tile.spef``                       routed netlist of the tile and its parasitics
``cfo_tile_ss.lib``, ``_tt``, ``_ff``                   timing models of the tile, which the top netlist instantiates
``cfo_tile.lef``                                        abstract of the tile
``alpheratz_cfo.func.sdc``                              constraints of mode ``func``, plain SDC
``alpheratz_cfo.shift.sdc``                             constraints of mode ``shift``, plain SDC
``alpheratz_cfo_west.csv``, ``_east``, ``_packets``     pin order (see Placement and abutment)
======================================================  ==================================================================

At the chip the Liberty models and the LEF stand for the macro. The models
are written from constraints without the macro's own port drivers. The
netlists, SPEF files and SDC files are there to time the macro on its own
from its routed netlist. The SDC files stand alone and read with the routed
netlist and the kit's libraries. They were written by the timer with SS, TT
and FF loaded together, so the port budgets are ``set_input_delay`` and
``set_output_delay`` commands against the clock pin of the one register that
lies nearest the mean clock arrival at all three corners, and a single file
serves every corner. The SRAM derates sit on the five SRAM instances.

The kit's SRAM models are typical only. The constraints derate them by 10%
early and late at every corner, so every path into or out of the five SRAMs is
an estimate. These paths all lie inside the estimator. No arc at the macro's
ports passes through an SRAM, as the RTL shows. ``in_data`` and
``in_valid`` go straight into the west strip registers (``in_data_q``,
``in_valid_q``), ``out_data`` and ``out_valid`` come straight from the east
strip registers (``out_data_q``, ``out_valid_q``), the packet node registers
its inputs and outputs at the pins, and ``rst_n`` goes into the pin register
of the reset tree. A ``scan_in`` pin leads to the first scan register of a
tile's chain, and a ``scan_out`` pin is driven by the last register of the
top's share of the chain. The port arcs of the models therefore rest on the
standard cells, the tile's models and the clock tree, and not on the SRAM
views.

``make check-handoff-views`` compares the models with the routed design. It
requires every port's setup, hold and clock-to-output at SS, TT and FF to be
within 10 ps of the routed design in mode ``func``, and it compares the
LEF's size, pins, layers and shapes with the routed DEF. The release run
of f0fe302 (candidate of release 1.3) passed it on the views written from the
ECO's layout, with every port within 10 ps at all three corners. What the check does not cover is listed under What the views leave
out.

Placement and abutment
----------------------

The routed DEF gives a die of 138.348 x 477.090 um (``DIEAREA`` of
138348 x 477090 at 1000 units per um), and the LEF gives the same size. The
other documents round it to 138.35 x 477.09 um. The four copies are placed
R0 at the same x, each 477.09 um above the one below, so that they abut and
the column is 4 x 477.09 = 1,908.36 um tall. No mirrored placement was
built or checked.

=====  =====  =====================================================================
Edge   Layer  Pins
=====  =====  =====================================================================
west   M4     ``in_data`` (1,024 bits), ``in_valid``
east   M4     ``out_data`` (1,024 bits), ``out_valid``
south  M5     ``rst_n``, ``scan_en``, ``scan_out``, ``scan_in``, ``clk``, ``pkt_in_*``
north  M5     ``pkt_out_*``
=====  =====  =====================================================================

The pin order files are committed in ``doc/pins/``. They are generated from
the routed DEF by ``make pin-order`` and must not be edited by hand.

=============================  ==========================  ================================================================
File                           For                         Contents
=============================  ==========================  ================================================================
``alpheratz_cfo_west.csv``     equalizer                   ``in_data`` bits and ``in_valid``, sorted along the edge
``alpheratz_cfo_east.csv``     carrier-phase recovery      ``out_data`` bits and ``out_valid``, sorted along the edge
``alpheratz_cfo_packets.csv``  copies below and above      every pin of the south and north edges
=============================  ==========================  ================================================================

The west and east files have the columns ``port``, ``bit``, ``symbol``,
``edge``, ``layer``, ``track`` and ``offset_um``, and the packets file has
``port``, ``bit``, ``edge``, ``layer``, ``track``, ``offset_um`` and
``joins``. The offset is measured along the edge from the south-west corner
(y on the west and east edges, x on the south and north edges), the track is
the index on the layer's routing tracks, and ``joins`` names the pin of the
abutting copy that a packet pin meets.

The 16 bits of symbol ``k`` enter at the height of the tile that derotates
them, tile ``k/8``. For example, tile 0's bits lie between 16.332 and
53.292 um, tile 7's between 428.892 and 465.852 um, and ``in_valid`` sits at
241.116 um in the estimator band. Every ``out_data`` bit lies within one
track of its ``in_data`` bit, and in the committed files each one is on the
same track, so the neighbours meet the west and east pins at the same
offsets. Every ``pkt_out`` pin lies straight above its ``pkt_in`` pin, which
joins the chains of stacked copies by abutment. The south pins run from
``rst_n`` at 56.124 um to ``pkt_in_data[31]`` at 82.620 um.

``make check-pin-order`` holds the committed files to the routed DEF. It
checks that every pin is listed once with its edge, layer, track and offset,
that the files keep lane and edge order, that each output is within one
track of its input and that each ``pkt_out`` pin is straight above its
``pkt_in`` pin, and it fails on any difference or on a file that it cannot
read.

Clock
-----

``clk`` is the only clock, at 941 ps in mode ``func`` and 10 ns in mode
``shift``. The chip drives it at the middle of the south edge, on M5 at
x = 69.180 um. From the pin the macro's tree runs north on an M7 trunk,
which splits halfway into two repeaters that drive a leg to each tile and
to the margins, and the taps of the estimator band and of its clock gates.

The chip balances its tree against the mean clock arrival at the macro's
registers, which is the insertion delay that it sees at the ``clk`` pin.
Sign-off's arrivals include the delay of the ``BUFx4_ASAP7_75t_R`` that the
constraints put on the pin as its driver. The figures below are from the
ECO's sign-off in the release run of f0fe302 (candidate of release 1.3). The
mean arrival is 17.6 ps later at SS than in release 1.2 (364.2 ps), because
the base's tree was built again around the spare flops and the revision
cells, so a chip tree balanced to 1.2 must be balanced again.

==================================================  =====================
Figure                                              Value
==================================================  =====================
Mean clock arrival at the registers, SS             381.8 ps
Mean clock arrival at the registers, TT             299.8 ps
Mean clock arrival at the registers, FF             253.0 ps
Clock skew (sign-off's figure)                      36.9 ps
Port registers about their mean, SS / TT / FF       20.0 / 16.7 / 17.7 ps
==================================================  =====================

The port budgets are the share of the period that belongs to the chip. They
count from the mean clock arrival at the macro's registers, not from the
``clk`` pin.

===============================  =====  ====================
Ports                            Edge   Budget in ``func``
===============================  =====  ====================
``in_valid``, ``in_data``        west   330 ps
``out_valid``, ``out_data``      east   330 ps
``pkt_in_*``                     south  376 ps
``pkt_out_*``                    north  376 ps
``rst_n``, ``scan_in``           south  376 ps
``scan_out``                     south  376 ps
``scan_en``                      south  held at 0
===============================  =====  ====================

All minimum delays are 0. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

For the chip this means the following. If the equalizer's launch register is
clocked at the moment when the macro's registers are (the mean arrival in
the table, after the edge at ``clk``), its clock-to-Q and its wire to the
west pins must fit in 330 ps. Carrier-phase recovery likewise has 330 ps
from the east pins to the setup of its capture register, and the packet
chain has 376 ps on each side of the south and north pins. A neighbour
register clocked earlier or later than the mean arrival takes the difference
out of these budgets, and with minimum delays of 0 a launch that comes
earlier or a capture that comes later also cuts into hold. The models carry
the real arcs, so the chip's own timing shows any miss.

Reset
-----

``rst_n`` is synchronous and active low. The macro registers it at the pin
and sends it through a tree three edges deep, so a register updated at edge
``e`` is in reset when ``rst_n`` was sampled low at edge ``e - 3``. It must be
held low for at least 16 consecutive edges. Shorter pulses are not
supported. The exact behaviour is given in the interface description
(Alpheratz-CFO interface, section Reset), and ``r`` below is the first edge
at which ``rst_n`` is sampled high.

=============================  ====================================================
Ports                          First transfer taken after reset
=============================  ====================================================
``in_valid``, ``in_data``      the beat sampled at edge ``r + 3``
``pkt_in_*``                   the packet word sampled at edge ``r + 3``
``out_valid``                  0 until the first beat taken after reset arrives
``pkt_out_valid``              0 until the first word taken after reset arrives
=============================  ====================================================

The copies may be reset at different times. A packet that passes through a
copy in reset is cut short, and the copy above sees a gap and counts the
packet as malformed if it takes it (Alpheratz-CFO interface, section Where
requests meet).

Scan
----

The macro has 16 scan chains, from ``scan_in[c]`` to ``scan_out[c]``. Chain
``c`` enters tile ``c/2``'s chain ``c mod 2`` from its ``scan_in`` pin and
returns to ``scan_out[c]`` through a share of the top's registers near that
tile. The scan registers are mux-D ``SDFH`` cells, which have only QN, so
every link inverts and the data at ``scan_out`` follows the parity of the
chain's length.

Shift runs at 10 ns (100 MHz) with ``scan_en`` high, and every port has 35%
of the shift period on the chip's side. In mode ``func`` ``scan_en`` must be
held low. Sign-off holds it constant in both modes, so its own paths into the
5,952 cells on it are not timed. On the placed layout, with the pin's
376 ps budget, those paths missed the functional clock by 235 ps through the
buffer tree (Top clock tree, routing and sign-off, section Clock tree), so
``scan_en`` should change only while the clock runs at the shift rate or is
stopped.

The lengths were traced by ``make scan-shift-top`` on the ECO's routed
netlist in the release build of f0fe302, which also shifted 4,604 cycles
through all 16 chains with no mismatch. The base's netlist gave the same
chains.

============================  ======  ===============  ==============  ========================
Chains                        Length  Tile registers   Top registers   At ``scan_out``
============================  ======  ===============  ==============  ========================
0, 1, 2, 4, 6, 8, 10, 12, 14   1,150   780              370             the data as shifted in
3, 5, 7, 9, 11, 13, 15        1,151   780              371             the data inverted
============================  ======  ===============  ==============  ========================

The top's share of every chain is linked in the order of the registers'
clock leaves after the clock tree is built, which keeps most links within
one leaf and saves hold buffers. The order of the registers along a chain
therefore changes with every layout, and test patterns must be generated
from the netlist of the same hand-off.

Packet chain
------------

Configuration and status travel in two-word packets on a 32-bit chain with no
back-pressure. Packets address a copy by hop count, in bits 27 to 24 of the
header. Every copy decreases the hop count of each header that it passes,
and it takes a packet whose hop count arrives as 0 and sends it on with a
hop count of 15. A packet for copy ``c`` is therefore sent into the south
pins of copy 0 with hop count ``c``, and a packet with hop count 15 is taken
by none of the four copies.

Each copy delays the chain by two cycles, so a word that enters the column in
cycle ``n`` leaves the north pins of copy 3 in cycle ``n + 8``. For a read,
the taking copy replaces the data word with the register's value, and the
answer leaves the column in the place of that word. The framing rules, the
register map and the error counters are in the interface description
(Alpheratz-CFO interface, section Packets).

Supply
------

The supply pins are the M9 straps, on which the macro expects to be fed.
Every copy's straps line up with those of the copies above and below, since
all are placed R0 at the same x.

=======  ============================================  =========  =======
Layer    Use                                           Pitch      Width
=======  ============================================  =========  =======
M9       vertical straps, the supply pins              21.6 um    1.6 um
M8       horizontal straps                             21.6 um    1.6 um
M7       straps                                        10.8 um    0.544 um
M6       straps over the whole column, tiles included  4.32 um    0.288 um
M5       straps in the top's logic and over the SRAMs  4.32 um    0.12 um
M1, M2   rails under the rows
=======  ============================================  =========  =======

The pitch is that of one net's straps, and the M8 and M9 straps keep 1.0 um
between VDD and VSS. The LEF has six VDD straps (the first at x = 8.28 to
9.88 um) and seven VSS straps (the first at x = 5.68 to 7.28 um), each
running from y = 0.531 to 476.559 um. The M6 straps cross the tiles' M5
supply pins, which is where the tiles are fed.

The drop analysis feeds the top's grid under bumps of about 16 um, each
centred on a crossing of an M9 strap and an M8 strap of the bump's own net.
The bumps form a checkerboard of the two rails, so that each rail's bumps are
43.2 um apart in x and in y, and each bump feeds its M9 strap at points 2 um
apart over its width. The tile's analysis feeds its M5 pins only at the
crossings of the top's M6 straps. The chip must feed every copy's M9 straps
at least as densely as these bumps do, since no other feed has been
analysed.

The static drop limit is 2% of the supply per rail, shared as 1.7% at the
macro's top level and 0.3% in the tile. Each of the five SRAMs is counted at
2 mW. The measured figures are from the release run of f0fe302 (the ECO's
sign-off for the top, the tile's own for the tile).

======================================  =========  ===================
Figure                                  Limit      Release run
======================================  =========  ===================
Static drop, top level, worst rail      1.7%       1.32%
Static drop, tile, worst rail           0.3%       0.23%
Power at TT, workload                              112.7 mW
Power at TT, one tile                              9.87 mW
Power at TT, five SRAMs (Liberty)                  4.49 mW
======================================  =========  ===================

The power counts each tile at the figure of its own run and each SRAM at
2 mW on top of its Liberty power. In release 1.1 the macro took 128.1 mW
and in release 1.2 112.4 mW. The spare cells take 0.36 mW of the 1.3
figure, nearly all of it in their flops, whose clocks run.
Each SRAM's clock now runs behind a clock gate enabled by its access, and
each tile's lanes hold their symbols in two gated slots, so the power
follows the workload's access and symbol rates more closely than before.
A workload that accesses the SRAMs on more cycles than the sign-off
workload (11 to 47% of the cycles) will draw more.

Routing over the macro
----------------------

Inside the macro, signals are routed on M2 to M7 (in the tiles on M2 to M5),
M1 is used only for pin access, and M8 and M9 carry only the supply. Nothing
of the macro's signals is on M8 or M9. The LEF obstructs M1 to M9 (and the
LVTN and LVTP layers) over the whole outline, so a router that reads it routes
nothing over the macro, and the chip's signals must go around the column.
Routing across it on M8 or M9 between the supply straps, where the chip's own
grid allows, would need an abstract with those layers opened and a check of
its coupling into the macro. Neither has been done.

What the views leave out
------------------------

The views check covers the port timing of mode ``func`` and the LEF's
outline and pins. It does not compare the following with the routed design:

* mode ``shift``
* the capacitance and minimum pulse width of the ``clk`` pin
* the dependence of the tables on slew and load beyond the one operating
  point of the constraints (a ``BUFx4_ASAP7_75t_R`` driver, 4 fF)
* the pin capacitances, the design limits and the power in the models
* the LEF's obstructions and antenna data. The LEF holds no antenna data, so
  the chip's antenna check sees none for the macro's pins.

SRAM paths inside the macro remain estimates, as described under Views.
