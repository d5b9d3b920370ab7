Sizing for power on the tile
============================

Release 1.1 repaired the tile's setup to a 50 ps margin on placement
parasitics after the tree. The repair aims about 1.5% of the period further
on a placement, so the tree stage left +60.6 ps at SS and sign-off read
+65.6 ps, three times the +20 ps that release 1.2 needs. The sizes that bought
this slack cost power. The registers' internal power rose from 3.30 mW in
1.0 to 3.46 mW, and the registers sized up to ``SDFHx2``, ``x3`` and ``x4``
numbered 436 of 1,901.

Margin
------

The gap between the flow's setup slack and sign-off's was measured on the
1.1 tile, each stage's database on that stage's parasitics at SS, against
``build/cfo_tile/signoff/timing/func/SS/sta.tsv`` (release 1.1 sign-off)::

    flow/setup_slacks.tcl with STAGE and PARASITICS, then
    python3 scripts/setup_margin.py --flow FILE --signoff .../SS/sta.tsv --near 1000

==========  ==============  ==========  ==========  ==========  =========
Database    Parasitics      Worst flow  Median gap  p99 gap     Max gap
==========  ==============  ==========  ==========  ==========  =========
7_cts       placement       +60.6 ps    -1.7 ps     4.5 ps      23.0 ps
8_groute    global route    +44.1 ps    -3.0 ps     1.2 ps      5.9 ps
final       router's own    +56.0 ps    -1.2 ps     0.6 ps      1.3 ps
final       extracted SPEF  +63.1 ps    0.0 ps      0.6 ps      0.7 ps
==========  ==============  ==========  ==========  ==========  =========

The worst gaps on placement are lane paths such as
``g_lane[0].u_lane.sine[2]`` (flow 23.0 ps above sign-off's 154.0 ps). On
global routes every endpoint within 200 ps of a miss reads at least 4.9 ps
worse than at sign-off, and the 5.9 ps is on a scan link at 776 ps. Global
route is the last setup repair, so its margin is 20 + 5.9 + 4 ps of reserve,
rounded to 30 ps. The tree uses the same 30 ps and leaves global route to
repair the paths that placement read too well (``doc/flow.rst``).

Runs
----

Every run starts from the 1.1 placement (``6_place.odb`` was the same to the
bit) with ``THREADS=8``. Power at a stage is ``flow/stage_power.tcl`` at TT
on the 1.1 sign-off activity, on the stage's parasitics. On the 1.1 final
database it gave 10.715 mW against sign-off's 10.716 mW.

=====  ==========================================  =========  =========  ==========
Run    Change                                      Groute     Groute     Groute
                                                   area um2   SS setup   power mW
=====  ==========================================  =========  =========  ==========
1.1    margin 50 after the tree, 0 at groute       2600.4     +46.7      10.975
1      margins 30 and 30, recovery at groute       2592.1     +42.3      10.909
2      run 1 and recovery after the tree           2580.5     +42.0      10.850
3      run 2 and slack spent for power             2570.8     +41.1      10.831
=====  ==========================================  =========  =========  ==========

Run 1 took the tree's repair to 30 ps. The cell area after the tree fell
from 2,600.4 to 2,576.0 um2, but global route read the worst path at
+33.7 ps, and its repair to 30 ps (aiming near 39 ps) resized 1,467 cells,
1,178 of them up. The power recovery after it changed nothing, since every
one of its rows was taken back.

Run 2 added recovery after the tree. Its table also shows no change, yet
global route then resized 709 cells in place of 1,467 and the power fell
by another 0.059 mW. Run 3 had setup repair give slack beyond its margin to
area and power at both stages (``spend_slack_on_power``), which resized
only 463 cells after the tree and gave 0.019 mW more. Run 3 was routed and
signed off (``signoff run signoff/cfo_tile.toml --only
power,slack,electrical,clocks --out build/so_tile_1``), and all four checks
passed.

Results
-------

=====================  ============================  ============================
Figure                 1.1 (``build/cfo_tile/        Run 3 (``build/so_tile_1``)
                       signoff``, b3be618)
=====================  ============================  ============================
Power at TT            10.716 mW                     10.562 mW
Internal, switching    6.059, 4.638 mW               5.936, 4.608 mW
Sequential (flow)      4.191 mW                      4.080 mW
Setup at SS            +65.6 ps                      +53.5 ps
Hold at SS, TT, FF     +19.6, +11.5, +6.8 ps         +26.3, +16.3, +9.0 ps
Hold cells             389                           399
Cell area              2,600.4 um2                   2,570.8 um2
Clock skew             12.1 ps                       12.3 ps
=====================  ============================  ============================

The hold cells are counted by ``flow/hold_cells.tcl`` on each final
database. Run 3 has 95 on scan links (87 in 1.1), 300 before input
registers (299) and 4 before other registers (3). The worst path at
sign-off is now ``g_lane[0].u_lane.symbol_delay[34]`` to ``i_cosine[16]``
at +53.5 ps, against a flow reading of +47.6 ps on the router's own
extraction.

Open points
-----------

The tile gains 0.154 mW (1.4%), far from the 0.65 mW that the 1.2 target of
10.07 mW asks for. Most of the tile's power is the registers' internal power
and the multipliers' switching, which sizing does not reach.

The hold cells rose from 389 to 399, above the bar, so these settings must
not be released as they are. Why the scan links took eight more cells was
not found. Setup still ends at +53.5 ps, because the repair's own aim past
its margin and global route's pessimism keep the worst paths far above
20 ps. A lower margin at global route was not tried, and neither were the
tile's TT and FF setup figures nor the shift mode beyond setup at SS
(+6.214 ns) and hold at FF (+9.0 ps). The top was not run.
