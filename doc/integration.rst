Integration notes
=================

Alpheratz-CFO is delivered as one hard macro, ``alpheratz_cfo``, for each of
the four channels. The copies are abutted in a column between the equalizer
to the west and carrier-phase recovery to the east, and their packet chains
are joined south to north. This note gives what the chip needs to place,
connect and time the macro. The ports and their behaviour are in
:doc:`interface`.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. None of them is
committed, since they are rebuilt from the repository.

================================  ============================================
View                              Use
================================  ============================================
``alpheratz_cfo.gds``             layout, with the tile's layout merged in
``alpheratz_cfo.lef``             abstract for placement and routing
``alpheratz_cfo_{ss,tt,ff}.lib``  timing models, one written per corner
``alpheratz_cfo.v``               netlist of the top level
``alpheratz_cfo.spef``            parasitics of the top level
``alpheratz_cfo.sdc``             the constraints of mode ``func``
``pin_order.csv``                 every port bit with its edge, layer and place
================================  ============================================

The Liberty models rest in part on the SRAMs' typical-only views, derated
by 10% at SS and FF, so their SRAM paths are estimates.

Placement and abutment
----------------------

The macro is a tall column, with its data pins on the west and east edges on
M4 and its control pins on the south and north edges on M5. Symbol ``k`` of
``in_data`` enters on the west edge at the height of the tile that
derotates it, and ``out_data`` bit ``b`` leaves on the east edge on the same
M4 track as ``in_data`` bit ``b``, so a neighbour that lines its buses up
with the west pins meets the east pins at the same offsets. The pin order
for both neighbours is the ``pin_order.csv`` of the hand-off.

The south edge carries ``clk`` at its middle, ``rst_n`` and the scan pins to
its west and the packet inputs to its east. Every ``pkt_out`` pin sits on the
north edge straight above its ``pkt_in`` pin, so stacked copies join their
chains by abutment, copy 0 at the south. The macro is placed R0; it has no
mirrored variant.

Supply enters on M9 straps. Inside the macro the grid runs from M9 down to
M5, and the tiles are fed by M6 straps at 8.64 um. Routing above the macro
may use M8 and M9 only where the chip's own grid allows.

Clock and reset
---------------

``clk`` is the only clock, at 941 ps in function and 10 ns in scan shift.
The chip drives it at the middle of the south edge. The macro's own tree
takes at most 595 ps at SS from that pin to any register, and the port
budgets of the timing models count from the mean arrival at the port
registers, so the chip balances its tree to the ``clk`` pin and takes the
macro's insertion from its model.

``rst_n`` is synchronous and active low, and must be held low for at least
16 cycles. It reaches every register three edges after the pin samples it.
The four copies may be reset together or one at a time. A copy in reset cuts
short any packet that passes through it, and the copy above counts the
truncated packet as malformed if it was addressed there.

Data and packets
----------------

The data stream has no back-pressure. A beat presented with ``in_valid`` in
cycle ``n`` leaves in cycle ``n + 9`` with ``out_valid``, so the neighbours
see a fixed latency of nine cycles on every lane. The west and east
neighbours each have 330 ps of the period on their side of the pins, and the
packet chain 376 ps.

Packets address a copy by hop count: a packet for copy ``c`` (``c = 0`` at
the south) is sent with hop count ``c``. Each copy delays the chain by two
cycles, so a packet leaves the north edge of the column eight cycles after
it enters the south edge, and a read's data word comes back in that slot.

Scan
----

The macro has sixteen scan chains, ``scan_in[c]`` to ``scan_out[c]``, each
through the registers of one tile half and a share of the top's registers.
The chains invert (``SDFH`` cells have only QN), and their lengths and
parities are printed by ``make scan-shift-top``. Shift runs at 10 ns with
``scan_en`` high, and every scan port has 35% of the period on the chip's
side.
