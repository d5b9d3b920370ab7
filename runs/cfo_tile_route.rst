Tile clock tree, routing and sign-off
=====================================

The tile was taken from its placed database through the clock tree,
repair at SS and FF, global and detailed routing, fill and GDS, and its
views were written from the routed database. The tree is a balanced tree
of ``BUFx4`` to ``BUFx12f`` cells from the pin at the middle of the north
edge, built with clock wires priced as M5 and bounded at 20 ps of skew.
The six clock gates sit in the tree as sinks, and their branches come out
within the bound. Three full sign-off runs were made, the last of which
passes.

First run (13ae749)
-------------------

The layout itself was clean: no overflow at global route, no router
violation, setup and hold met at every corner. Sign-off failed for three
reasons that had nothing to do with timing::

    ERROR rtl   yosys exited with 1: final.v:96037: ERROR: Cannot add cell `\scan_en_l1_1'
                because a signal with the same name was already created
    FAIL  electrical  fail port_buffers: 2 ports meet logic with no buffer or pad between: est_en, in_valid
    ERROR record      runs/signoff.csv has no row for cfo_tile

The scan stitching gave each ``scan_en`` buffer and its output net the same
name, which a Verilog module cannot hold, so every check that reads the
netlist (rtl, structure, crossings, equivalence, gate simulation, power,
drop and parasitics) stopped. The buffers are now ``scan_en_buffer_l1_N``
on nets ``scan_en_l1_N``, and the final stage fails if any instance shares
a net's name. ``in_valid`` and ``est_en`` meet the enable gates directly,
so detailed placement now puts a ``BUFx2`` on every input that meets
logic rather than a register. Runs are recorded with ``--record``.

Second run (46217b6)
--------------------

Everything but the drop passed. The tile is fed only where the top's M6
straps cross its M5 pins, and with those straps at 8.64 um each M5 pin had
four feeds, the last about 7 um below the end of the strap::

    fail drop/VDD: 0.43 % (at most 0.3), 3.01 mV at clkbuf_leaf_20_clk (6.264, 36.99)
    fail drop/VSS: 0.45571 % (at most 0.3), 3.19 mV at clkbuf_leaf_20_clk (6.264, 37.26)

The worst points were clock leaf buffers in that last stretch. The top's M6
pitch was halved to 4.32 um (8.64 um was already within the plan's
10 um), which gives 208 VDD and 234 VSS feeds and a feed within 4.2 um of
every strap end. ``flow/tile_feeds.py`` takes the feeds from the top's
grid with tile 0 as placed. A run of the drop check alone then gave
0.226% (VDD) and 0.217% (VSS).

Final run (15feecf)
-------------------

``SIGNOFF PASS cfo_tile: 26 passed`` (excerpt in ``signoff_cfo_tile.txt``).

=============================  =================  ================
Figure                         Flow (extracted)   Sign-off
=============================  =================  ================
Cells (no fill, no taps)       19,422             19,422
Cell area, utilization         2,606.1 um2        63.6% with taps
Setup WNS at SS, TNS           +34.4 ps, 0        +41.2 ps
Hold WNS at FF                 +10.4 ps           +10.6 ps
Hold WNS at SS                 +23.8 ps           +22.1 ps
Clock insertion at SS          119.5 to 127.4 ps  123.7 ps mean
Clock skew                     7.9 ps at SS       10.6 ps
Port registers about mean      3.6 ps at SS       5.1 ps (FF)
Clock slew at registers (TT)                      30.1 ps
Global route overflow          0                  
Router violations, DRC         0                  0, 0
Drop VDD, VSS                                     0.226%, 0.217%
Power at TT (workload)                            10.62 mW
=============================  =================  ================

The insertion is well inside the tile's 280 ps. Hold repair put in 973
buffers. Of the register pins at the ends of their chains, 399 are scan
inputs and 203 data inputs, so most serve the shift paths (``QN`` to
``SI``), which the flow times with ``scan_en`` free. The layout from the placed database to
GDS and the three views takes about 30 s, the sign-off run 8.5 minutes.

Not checked here: the tile inside the top (flat timing), and the views
against the routed tile.
