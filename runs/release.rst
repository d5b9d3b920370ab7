Release run
===========

``make signoff`` was run on a fresh clone of commit f3fb5c6 with an empty
``build/`` folder, after the estimator gained its acquisition check. It
synthesized and laid out the tile, ran the sign-off command on it, built the
top on the tile's routed views, wrote the hand-off views, ran the sign-off
command on the top and then the own checks (``make own-checks``), and ended
with exit status 0. The run took about 50 minutes, most of it in the two
sign-off runs (the top's mutants alone 21 minutes).

The clone stood outside the project's parent folder, so the sign-off command
found no locked copy to compare with and gave ``lock`` as not applicable. The
lock check was run at the same commit in the working checkout, and passed at
both levels (``signoff run ... --only lock``).

Verdicts::

    SIGNOFF PASS cfo_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS alpheratz_cfo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  ========================  ========================
Sign-off figure                        ``cfo_tile``              ``alpheratz_cfo``
=====================================  ========================  ========================
Setup slack, SS / TT / FF              +41.2 / +257 / +276 ps    +53.2 / +186 / +250 ps
Hold slack, SS / TT / FF               +22.1 / +14.6 / +10.6 ps  +41.3 / +24.5 / +16.1 ps
Clock latency (sign-off's figure)      123.7 ps                  359.4 ps
Clock skew                             within 10.6 ps            33.3 ps
Port registers about the mean          5.1 ps                    19.1 ps
Clock slew at TT                       30.1 ps                   29.1 ps
Static drop, worst rail                0.23% (0.3%)              1.54% (1.7%)
Power at TT, workload                  10.8 mW                   134.4 mW
Lines, branches                        100%, 100%                99.3%, 99.3%
Mutants, all and control               30 of 30, 16 of 20        29 of 30, 18 of 20
Bench runs in sign-off                 12, 21.6 s                12, 25.4 s
=====================================  ========================  ========================

The top's power counts each tile at its own run's power and each SRAM at
2 mW. The workload now runs eight frames with a signal step, which raised
the top's power from 129.9 to 134.4 mW and its drop from 1.37% to 1.54%.
Figures that rest on the SRAMs' timing come from their typical-only views
with a 10% derate and are estimates. The top's DRC ran on 135 of the die's
672 windows, as the sign-off command draws them.

Own checks, all passed:

==========================  ========================================================
Check                       Result
==========================  ========================================================
flat timing SS              39 passed: setup +35.0 ps, hold +32.0 ps, insertion 365.3 ps,
                            tile trees 115 to 120 ps, top to tile pins 193 to 222 ps,
                            skew 36.5 ps, port registers 16.9 ps, boundary at most 11.3 ps
flat timing TT, FF          22 passed each: hold +21.6 and +13.7 ps, skew 30.1 and
                            29.1 ps, port registers 13.2 and 14.3 ps
tile and hand-off views     every port within 10 ps at SS, TT and FF
targets                     SLVT 0%, tile 2.88:1 at 63.6%, channels 10.26 um,
                            208,966 cells in all, latency 9
scan shift, four-state run  passed
==========================  ========================================================

CI (``.ci/run``) on a clean clone of the same commit passed 12 of 12 steps
in 13 minutes.
