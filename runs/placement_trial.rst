Placement trial of both levels
==============================

The tile and the top were taken through synthesis, floorplan, scan swap,
global placement, scan stitching and detailed placement, and timed at SS in
``func`` with scan flops, clock gates, 5% derates and the 28 ps setup
uncertainty. Clocks are ideal, since no clock tree is built yet, and the top
times each tile by the tile's model written from its placed database. The
final figures come from a clean export of commit 84767e1 (``make
tile-report tile-views tile-equivalence top-report check-floorplan``).

=======================  ===============  ====================
Figure                   Tile             Top
=======================  ===============  ====================
Die                      113.35 x 39.42   138.35 x 475.47 um
Placed cells, no taps    18,367           38,486 and 8 tiles, 5 SRAMs
Taps                     966              9,900
Scan registers, chains   1,901 in 2       5,773 in 16
Utilization              60.9%            (column, not sized by it)
Setup WNS / TNS          +59.5 / 0 ps     +18.7 / 0 ps
Hold WNS, no repair      -7.3 ps          -6.7 ps
=======================  ===============  ====================

The first run missed at the top. Its worst paths were ripple adders, a
chain of ``FAx1`` cells with a repair buffer behind every carry, in the
capture writer and the NCO::

    u_est.u_capture.power[49]  -> u_est.u_capture.write_data[30]   -47.9 ps
    u_nco.phase[4]             -> u_nco.tile_phase[167]            -47.6 ps
    u_tile7 (scan_out[1])      -> scan_out[15]                     -20.2 ps

Synthesis judges such paths by its own estimate of the layout, so it was
told to aim at a late derate of 10% against the layout's 5%
(``tools/synth.tcl``). It then built faster adders for about 0.1% more
area, and the top's worst path
became the scan return from tile 7. That one started with 158 ps and a
210 ps slew at the tile's ``scan_out`` pin, because the tile's chain ended
at its far corner and a port register drove the pin unbuffered. The chains
now end in the strip next to the scan pins and the tile's outputs leave
through ``BUFx4`` cells.

=============================================  ============  ============
Run                                            Tile WNS      Top WNS
=============================================  ============  ============
first run (a7e4664)                            +49.2 ps      -47.9 ps
synthesis at a 10% late derate                 not run       -16.9 ps
chains end at the pins, tile outputs buffered  +65.3 ps      +11.1 ps
own ``scan_en`` tree (84767e1)                 +59.5 ps      +18.7 ps
=============================================  ============  ============

The worst paths of the final run, which the RTL owners may want to watch
once the clock tree and routing take their share::

    top   u_nco.phase[5]            -> u_nco.phase[23]                    +18.7 ps
    top   u_est.u_capture.power[224] -> u_est.u_capture.write_data[47]    +26.5 ps
    top   u_est.u_spectrum.u_butterfly.g_polarization[1].q_sine[7]
              -> u_est.u_spectrum.u_butterfly.power[32]                   +31.9 ps
    tile  g_lane[4].u_lane.symbol_delay[34] -> g_lane[4].u_lane.i_cosine[15]  +59.5 ps

Other results of the same export. The stitched tile netlist is equivalent to
its RTL with ``scan_en`` at 0 (the equivalence checker, exit 0). The floorplan check passes
on both levels and fails, as it must, on its bad case. The early sign-off
run passes its sdc, constrained, exceptions and placement (tap) checks at
the top. At the tile it fails sdc only because ``signoff/cfo_tile.toml``
gives no ``[[timing.port]]`` entries, and with the tile budgets of the
layout flow document added to a copy of it, all four pass.

Not checked here: the clock tree and its latency and skew budgets, hold
repair, routing and congestion, IR drop, the shift mode's timing, and the
tile's models at TT and FF beyond being written. Slack at this stage rests
on ideal clocks and placement parasitics, and the SRAM timing on their
typical-only views with a 10% derate, so the top's figures are estimates.
