Release run
===========

``make signoff`` was run on a fresh clone of commit 60d2e89 with an empty
``build/`` folder. It synthesized and laid out the tile, ran the sign-off
command on it, built the top on the tile's routed views, wrote the hand-off
views, ran the sign-off command on the top, and then ran the own checks
(``make own-checks``), and ended with exit status 0. The second invocation,
which reused the layout stages, took 39 minutes: 9 for the tile's sign-off,
19 for the top's and about 10 for the own checks.

The first attempt on that clone stopped at the tile's sign-off with ``SIGNOFF
ERROR: build/cfo_tile/signoff holds files that signoff did not write``. A
sign-off process of an earlier, cancelled attempt had written into the same
folder. The folder was emptied and ``make signoff`` started again on the same
clone, which reused the layout stages that had been built there, since their
inputs had not changed.

Verdicts::

    SIGNOFF PASS cfo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS alpheratz_cfo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ==================  ==================
Sign-off figure                        ``cfo_tile``        ``alpheratz_cfo``
=====================================  ==================  ==================
Setup slack, SS / TT / FF              +41.2 / +205 / +243 ps  +10.2 / +177 / +246 ps
Hold slack, SS / TT / FF               +22.1 / +14.6 / +10.6 ps  +40.5 / +25.0 / +16.0 ps
Clock latency (sign-off's figure)      123.7 ps            375.0 ps
Clock skew                             10.6 ps             34.6 ps
Port registers about the mean          5.1 ps              21.3 ps
Clock slew at TT                       30.1 ps             29.2 ps
Static drop, worst rail                0.23% (0.3%)        1.37% (1.7%)
Power at TT, workload                  10.6 mW             129.6 mW
Placed cells                           19,422              53,862 and 8 tiles
Utilization                            63.6%               69.8%
Die                                    113.35 x 39.42 um   138.35 x 477.09 um
=====================================  ==================  ==================

The top's power counts each tile at its own run's power and each SRAM at
2 mW. Figures that rest on the SRAMs' timing come from their typical-only
views with a 10% derate and are estimates. The top's DRC ran on 135 of the
die's 672 windows, as the sign-off command draws them.

Own checks, all passed:

==========================  ========================================================
Check                       Result
==========================  ========================================================
scan shift, tile            2 chains (950, 951), every bit as expected
scan shift, top             16 chains through the tiles, every bit as expected
flat timing SS              39 passed: setup +6.7 ps, hold +32.0 ps, insertion 377.7 ps,
                            tile trees 115 to 123 ps, top to tile pins 198 to 225 ps,
                            skew 37.5 ps, port registers 18.5 ps, boundary 6.0 to 12.4 ps
flat timing TT, FF          22 passed each: skew 31.9 and 31.6 ps, port registers
                            17.0 and 17.6 ps
tile views                  12 passed, every port within 10 ps at SS, TT and FF
hand-off views              12 passed
targets                     SLVT 0%, tile 2.88:1 at 63.6%, channels 10.26 um,
                            209,238 cells in all, latency 9
four-state run              passed
==========================  ========================================================

Global routing of the top ended with one track of overflow on one gcell edge,
and detailed routing then finished with no violation, as the router's and
sign-off's checks show.

Flat timing uses the flow's parasitics, not sign-off's fresh extraction, so
its setup slack at SS (+6.7 ps) differs from the top's sign-off figure
(+10.2 ps), which times each tile by its Liberty view.
