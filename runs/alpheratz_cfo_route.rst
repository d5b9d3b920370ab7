Top clock tree, routing and sign-off
====================================

The top was rebuilt on the routed tile's views and taken through its own
clock tree, repair at SS and FF, routing, fill and a GDS with the tile's
layout merged in. The clock structure is described in the layout flow
document (Clock budget and the top's tree). These runs decided it.

Clock tree
----------

The first tries were made on the placed top in a scratch folder, with the
trunk, legs and taps built and the tree builder asked for the trees below
the taps and the twelve gated nets in one call. Each tap's tree came out
balanced in itself, with the tile pin a few ps after the tap and the strip
registers delayed by the tile's insertion delay, but the sections did not
meet each other, and the band's gated registers came far later than its
free ones, because the gates' own trees were built after the tap's:

==============================  ================  ==================
Mean arrival at SS              one call          gated trees first
==============================  ================  ==================
tile sections                   286 to 347 ps     286 to 342 ps
band, all registers             273 to 454 ps     273 to 360 ps
north margin (9 registers)      215 ps            215 ps
==============================  ================  ==================

So the gated trees are built first, and the sections are then evened out
at SS by ``BUFx4`` cells ahead of their taps (0 to 6 a section). The same
placed top also showed a setup miss that was none::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_reset.tile_rst_n[5]$_DFF_P_    -235.1 ps, 5,421 endpoints

With ``scan_en`` free in the layout's timing, its 376 ps input budget and
its buffer tree of some twenty levels were timed into the ``SE`` pins at
the functional clock. Sign-off holds the pin constant in both modes, so
``flow/scan_free.sdc`` makes the pin's own paths false in the layout's
constraints alone, and the worst slack after the tree became -35.5 ps
before repair and +2.6 ps after it.

The SRAMs' clock pins were first hung on the nearest leaf of the band's
tree. For ``u_cap0`` that leaf fed clock gates and so came 70 ps before
the registers (248.4 against 299 to 350 ps at SS); only leaves that clock
registers are taken now.

Routing
-------

==========================================  ================================================  ========================================
Run                                         What the router said                              Fix
==========================================  ================================================  ========================================
macros placed on the row grid               DRT-0073, no access point for 2,973 block pins    blocks on a 0.432 x 2.16 um grid
blocks on the grid                          56 violations: M6 at the north edges of tiles     M6 pairs at 4.32 um, midway between the
                                            0 and 6, M8 and M9 VDD to VSS at 0.4 um           tile edges; 1 um between M8 and M9 straps
M6 and M8 to M9 fixed                       1 violation, M4 at the seam of the FFT banks      the banks one grid step apart
FFT banks apart                             0 violations                                      
==========================================  ================================================  ========================================

Tile 1's position was 64.53 um, 1344.375 M4 pitches, so none of the tiles'
pins but tile 0's lay on a track. The edges of tiles 0 and 6 fell in the
middle of an M6 VSS strap (2.7 um in every 8.64), which shut in their
control pins on M5. Global routing ended without overflow in every run
(the congestion peak is 100 to 113% of the routable capacity in one gcell
at the east strip beside tile 3).

Sign-off runs
-------------

The first whole run stopped in every netlist check at the top's own clock
buffers, named like their nets (``clock_leg_band``), and was ended. The
buffers and nets are now named apart, and the final stage fails on any
such clash.

The second run (03f2a74) passed 25 checks and failed four::

    FAIL  equiv  fail macros: 16 of 1813 macro inputs differ from the synthesised netlist:
                 u_tile7/scan_in[0], u_tile7/scan_in[1], u_tile6/scan_in[0], ...
    FAIL  rtl    fail macros: 16 of 1813 macro inputs differ from the RTL: (the same pins)
                 error registers: 631 of 5774 registers' next states are undecided,
                 with differences elsewhere
    FAIL  ir     fail drop/VDD: 9.1551 % (at most 1.7), 64.1 mV at u_tile0 (68.88, 34.83)
                 fail drop/VSS: 8.5037 % (at most 1.7), 59.5 mV at u_est.u_spectrum.u_fft1.u_ram
    FAIL  drc    fail rule/V0.M1.AUX.3: 1 at (126.76, 273.64) in alpheratz_cfo

Setup slack was +13.5 ps, hold +11.0 ps and power 129.1 mW. The stitching
had put each chain through the top's registers first and then into the
tile, so every tile's ``scan_in`` was driven by a register where the RTL
has the macro's port; ``[[inserted]]`` names ports only. The chains now
enter the tiles from the ports and leave through the top's registers.

The drop rose at the grid above M6. With 3 M9 straps for each rail across
the 138 um column, M8 at 43.2 um and M7 at 21.6 um, every point of the
column was 6.5 to 64 mV down. M7 is now at 10.8 um and M8 and M9 at
21.6 um, and the bumps sit on the crossings of M9 and M8 straps of their
net as a checkerboard, 43.2 um apart for each rail.

The V0 marker was a router patch on M1 at the pin of an ``OAI21x1``, next
to the cell's own V0. At the top the router now starts at M2, which the
plan asks for anyway, and leaves no wire or patch on M1 (there were 459
patches and 10,757 wires on M1 before).

The third run (1723fd6) passed 27 checks, the drop, DRC, LVS and both
equivalence checks among them, and failed two by small margins::

    FAIL  slack   fail hold/func/FF: -8.8e-05 ns (at least 0), in_data[10] to in_data_q[10]$_DFF_P_/D;
                  1 of 13342 endpoints miss
    FAIL  clocks  fail slew/func/TT: 74.665 ps (at most 60), u_est.u_cordic.iteration[2]$_SDFFE_PP0P_/CLK;
                  7 of 5773 pins over
    PASS  ir      drop/VDD: 1.37 % (at most 1.7), 9.59 mV at u_est.u_spectrum.u_fft0.u_ram
                  drop/VSS: 1.0977 % (at most 1.7), 7.68 mV at u_est.u_spectrum.u_fft1.u_ram

The flow had passed that hold path by 10.6 ps. It times both corners in
one session, where the port budgets count from a mean arrival of both,
while sign-off reads the constraints at FF alone. The top now takes an ECO
stage that repairs hold at FF in a session of that corner alone, with the
flow's 15 ps margin. It added 3,688 hold buffers, since many ends sat
between 0 and 15 ps there. The seven slow clock pins shared a leaf net
with ``u_cap1``'s clock pin 40 um away. Each SRAM now has a buffer of its
own beside its pin, a twin of the nearest register leaf's buffer driven
from the same net, so that it keeps that leaf's latency without loading
it.

Final run (70b9c29)
-------------------

``SIGNOFF PASS alpheratz_cfo: 29 passed``, with the tile's own run (PASS on
the same GDS and RTL) read by the check of levels. Excerpts are in
``signoff_alpheratz_cfo.txt``.

===================================  ========================  ==========================
Figure                               Flow (extracted)          Sign-off
===================================  ========================  ==========================
Cells (no fill, no taps, no blocks)  54,303                    54,303; 172,184 all levels
Cell area                            6,792.6 um2               utilization 69.9% of rows
Setup WNS at SS, TNS                 +20.0 ps, 0               +22.1 ps
Hold WNS at FF                       +16.6 ps                  +9.3 ps
Hold WNS at SS                       +41.0 ps                  +41.0 ps
Tile clock pins at SS (late)         209 to 239 ps             
Registers at SS                      292.9 to 338.3 ps         mean 352.9 ps, skew 58.0 ps
Port registers about their mean      16.3 (SS), 11.7 (TT),     32.1 (SS), 24.4 (TT),
                                     10.2 (FF) ps              20.2 (FF) ps, limit 47.1
Clock slew at registers (TT)                                   28.5 ps
Tile boundary (estimate, see below)  at most 16.5 ps (SS)      not judged
Global route overflow, DRC           0, 0                      0 markers in 135 windows
Drop VDD, VSS                                                  1.371%, 1.097%
Power at TT (workload)                                         129.9 mW
===================================  ========================  ==========================

Sign-off's register arrivals include the clock port's driving cell, the
flow's do not, so the two columns differ by a constant there. The spread
of the port registers is the figure that matters: sign-off reads 32.1 ps
at SS (``out_data_q[918]`` late), which passes its 47.1 ps but misses the
plan's 30 ps by 2.1 ps. The flow's extraction saw 16.3 ps. The sections
are evened out on placement estimates with buffers of about 22 ps, and the
long M7 legs extract differently at sign-off, so a finer step at global
route would be the next thing to try.

The tile boundary figure is the tile pin's arrival plus the mean arrival
of the tile's own port registers in its run (124.0 ps at SS, 90.8 ps at
TT, 72.5 ps at FF), less the mean of the strip registers that face the
tile, worst over the eight tiles: 16.5 ps at SS (tile 1), 10.7 ps at TT
and 9.3 ps at FF (tile 7). It is an estimate, and the flat timing of both
levels is the check of record.

Hold repair left 14,982 hold buffers at the top, 3,688 of them from the ECO.
Their chains end at 3,118 scan inputs, 1,025 input-port registers, 1,004
output ports, 579 other data inputs and 180 SRAM pins, among others. The
port paths need them because the budgets count from the mean arrival and
the 5% derates on some 320 ps of clock open about 30 ps between the early
reference and a late register. The layout from the placed
database to the merged GDS, views and hand-off takes about 2.5 minutes,
the sign-off run 20 minutes.

The deck runs on 135 of the die's 672 windows. Two more draws of windows
(``signoff run --only drc --seed 2`` and ``--seed 3``) on the same GDS also
passed.

Not checked here: flat timing across both levels, the views against the
routed design, and DRC outside those three draws of windows.

Port registers about the mean
-----------------------------

The final run passed sign-off, but its clocks check read the port
registers up to 32.1 ps from the mean arrival at SS, against the plan's
30 ps::

    port_skew/func/SS/clk: 0.032054 ns (at most 0.04705), out_data_q[918]$_DFF_P_/CLK at 0.385, mean 0.3529

That mean is taken over all 5,773 registers, and the band holds 3,042 of
them. Sign-off's own arrivals at SS, grouped by section, showed whole
sections off rather than single leaves (port registers, in ps from the
mean of all registers):

==============  ==============  ==============
Section         Before          After
==============  ==============  ==============
tile 0          +4.7 to +6.4    -21.3 to -19.4
tile 1          -0.4 to +2.2    -4.0 to -1.2
tile 2          +8.9 to +14.4   +1.0 to +5.2
tile 3          -0.1 to +2.9    +3.1 to +6.3
tile 4          +0.6 to +11.1   -5.8 to +12.1
tile 5          +4.1 to +7.0    -3.2 to -0.9
tile 6          -8.8 to -3.1    -9.1 to -3.7
tile 7          +24.7 to +32.1  -8.6 to -2.4
band            -12.5 to +0.3   -5.0 to +9.6
north margin    +25.3           -2.8
==============  ==============  ==============

The sections had been evened out against the latest of them on
placement estimates, and the estimates and the flow's extraction both
read the long M7 legs faster than sign-off does. Sign-off's parasitics
give the 207 um leg of tile 7 2.8 kohm and 21 fF, the flow's extraction
0.70 kohm and 37 fF. That is about the ratio of the least width of M7 to
the rule's 0.16 um, and sign-off read the same 2.8 kohm again once the leg
was drawn at the least width. The error grows with the leg, so tiles 0 and 7
and the north margin, the farthest taps, came late at sign-off while the
flow read them within 16 ps.

The legs now keep the least width of M7, with the rule's 0.072 um
spacing, so that the layout, the flow and sign-off read the same wire.
The trunk keeps its 0.16 um. After the first evening out, the sections
are trimmed in three passes against the mean of every register (the band
is left as built, since it sets that mean): each tap is sized to the
buffer from ``BUFx2`` to ``BUFx24`` that brings its section's port
registers nearest the mean, and where more than 3 ps remain a delay
buffer is added or taken out if the tap can then do better. On placement
estimates the sections end within 4.6 ps of the mean.

======================================  ==================  ==================
Figure at sign-off                      Before              After
======================================  ==================  ==================
Port registers about the mean, SS       32.1 ps             21.3 ps
Same at TT, FF                          24.4 ps, 20.2 ps    13.7 ps, 12.1 ps
Mean register arrival at SS             352.9 ps            375.0 ps
Setup WNS at SS                         +22.1 ps            +10.2 ps
Hold WNS at FF                          +9.3 ps             +16.0 ps
Clock slew at registers (TT)            28.5 ps             29.2 ps
Worst slew (``clock_centre_buffer``)    141.5 ps (SS)       151.0 ps (SS)
Electrical                              PASS                PASS
Tile boundary estimate (flow, SS)       16.5 ps             13.8 ps
======================================  ==================  ==================

The figures are from ``signoff run --only clocks,slack,electrical`` on the
rebuilt layout, which passed those three checks::

    port_skew/func/SS/clk: 0.021317 ns (at most 0.04705), out_data_q[60]$_DFF_P_/CLK at 0.3536, mean 0.375
    port_skew/func/TT/clk: 0.013738 ns (at most 0.04705), in_data_q[62]$_DFF_P_/CLK at 0.2809, mean 0.2947

The worst setup path is the same in both runs and lies inside the band
(``u_est.u_capture.power[144]`` to ``write_data[62]``), whose own subtree
was not changed. Why it lost 12 ps was not looked into. Tile 0 is now the
earliest section at -21 ps although its trim left it 2 ps early on
estimates, so the placement estimate and sign-off still read the sections
up to about 19 ps apart. The sections are not trimmed again after global
or detailed routing.

Not checked on this layout: the other sign-off checks (DRC, LVS, drop,
equivalence and the rest), and the own checks.
