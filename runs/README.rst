Runs
====

Every layout run that decided something, with the stage it reached and its
figures. WNS and TNS are setup at SS, hold is the worst hold slack at FF,
both from the flow's own timing (placement or routed extraction) unless a
sign-off run is named. Overflow is that of global routing at its end, DRC
the router's count after detailed routing, and area the standard-cell area
without taps and fill (the top's leaves out its tiles and SRAMs).
Placement figures rest on ideal clocks. The top's figures rest on the
tile's models and on the SRAMs' typical-only views with a 10% derate, so
they are estimates.

==========================================  ===========  ===============  =======  ======  =======  ========  =====  ===========  ==========
Run                                         Level        Stage reached    WNS ps   TNS ps  Hold     Overflow  DRC    Area um2     Commit
==========================================  ===========  ===============  =======  ======  =======  ========  =====  ===========  ==========
placement trial (``placement_trial.rst``)   tile         placement        +59.5    0       -7.3 *                    2,521.5      84767e1
placement trial                             top          placement        +18.7    0       -6.7 *                    5,461.4      84767e1
first route and sign-off                    tile         sign-off FAIL    +33.9    0       +10.5    0         0      2,603.9      13ae749
second sign-off: drop 0.43%                 tile         sign-off FAIL    +39.7    0       +8.6     0         0      2,610.8      46217b6
final sign-off                              tile         sign-off PASS    +41.2 s  0       +10.6 s  0         0      2,606.1      15feecf
blocks off the tracks (DRT-0073)            top          detailed route   +23.6    0       +15.0    0         stop   6,486.5      b00950b ~
M6 over tile edges, M8 and M9 spacing       top          detailed route   +5.3     0       +15.0    0         56     6,453.2      b00950b ~
FFT banks abutted                           top          detailed route   +13.3    0       +15.0    1 edge †  1      6,454.9      b00950b ~
first routed top                            top          GDS              +24.8    0       +12.8    0         0      6,526.5      74bb213
routed top, first sign-off                  top          sign-off FAIL    +13.5 s  0       +11.0 s  0         0      6,540.5      03f2a74
denser grid, chains into the tiles          top          sign-off FAIL    +24.4 s  0       -0.09 s  0         0      6,465.8      1723fd6
SRAM clock buffers, ECO hold at FF          top          sign-off PASS    +22.1 s  0       +9.3 s   0         0      6,792.6      70b9c29
legs at least width, sections trimmed       top          sign-off PASS    +10.2 s  0       +16.0 s  1 edge    0      6,724.7      fd6836c
release of 60d2e89                          both         make signoff     +10.2 s  0       +16.0 s  1 edge    0      6,724.7      60d2e89
release, acquisition check                  both         make signoff     +53.2 s  0       +16.1 s  0         0      6,763.1      f3fb5c6
hold closure, chains by clock leaf          top          sign-off slack   +43.2 s  0       +14.7 s  n/a       0      6,041.0      f6d9fd4
hold closure, ECO on sign-off's extraction  top          sign-off slack   +35.0 s  0       +8.2 s   2 edges   0      5,985.8      33e77b2
release candidate of 1.0                    both         make signoff     +33.5 s  0       +9.9 s   2 edges   0      5,977.0      1582a3b
release 1.0, split of the insertion         both         make signoff     +33.5 s  0       +9.9 s   2 edges   0      5,977.0      92012e8
split trunk, gates' tap, far legs repeated  top          GDS              +33.6    0       +10.2              0      6,034.6      work
three-level tile tree (``cfo_tile_tree``)   tile         sign-off slack   +66.2 s  0       +8.7 s             0      2,605.7      91fd808
hold to each stage's margin alone           top          GDS              +40.2    0       +0.9               0      5,891.8      work
tile, hold to each stage's margin alone     tile         sign-off slack   +65.6 s  0       +6.8 s             0      2,600.4      9c8d806
clock trim on extracted wires               top          sign-off slack   +35.8 s  0       +1.9 s   8 edges   0      5,827.2      e06af88
release 1.1                                 both         make signoff     +35.8 s  0       +1.9 s   8 edges   0      5,827.2      0e1139d
tile sizing run 3 (``power_sizing.rst``)    tile         sign-off slack   +53.5 s  0       +9.0 s             0      2,570.8      987f4e9
SRAM clocks gated (``sram_clock_gating``)   top          sign-off slack   +27.5 s  0       +3.0 s             0      n/a          2d17f6c
sample hold, 1.1 settings                   tile         sign-off slack   +56.4 s  0       +3.0 s             0      n/a          aa9274c
kept hold and sizing                        tile         sign-off slack   +54.1 s  0       +6.4 s             0      n/a          74b5f52
lane sums at edge 6, port_buffers miss      tile         sign-off FAIL    +50.0 s  0       +5.7 s             0      n/a          253321c
1.2 work, outline frozen                    tile         sign-off PASS    +49.9 s  0       +9.3 s             0      2,558.0      9a2adbf
1.2 work, flat timing                       both         flat timing      +35.0    0       +3.5     n/a       0      n/a          9a2adbf
top: reference on the finished tree         top          sign-off slack   +38.3 s  0       +1.4 s             0      n/a          9bbb1e9
symbol slots and tree (``symbol_delay``)    tile         sign-off FAIL    +50.8 s  0       +6.5 s             0      n/a          05c71f2
tile chains by clock gate                   tile         sign-off PASS    +48.5 s  0       +5.0 s             0      2,518.7      b12d352
release layout, record                      top          sign-off PASS    +35.7 s  0       +1.2 s             0      5,762.5      72dd314
release 1.2                                 both         make signoff     +35.7 s  0       +1.2 s             0      5,762.5      72dd314
spare groups, first base with spares        top          sign-off FAIL    +24.5 s  0       +1.6 s                    n/a          0cd0e45
SRAM gates off the spectrum gate's output   top          GDS              +34.8 f  0       +4.0 f                    n/a          af48c17
1.3 base, spares within 40 um (record)      tile         sign-off PASS    +51.6 s  0       +7.0 s                    2,554.6      fcf1779
1.3 base, spares within 40 um (record)      top          sign-off PASS    +36.1 s  0       +2.6 s                    5,857.2      fcf1779
metal-only ECO on the 1.3 base              top          GDS              +36.1    0       +2.3               0      5,857.2      d808016
ECO sign-off, spare-kind reference          top          sign-off FAIL    +36.1 s  0       +2.2 s             0      5,857.2      6351984
ECO sign-off, full-cell reference (record)  top          sign-off PASS    +36.1 s  0       +2.2 s             0      5,857.2      334199a
rehearsal on the tile's spares              tile         sign-off --only  +51.6 s  0       +7.0 s             0      2,554.6      d5909b2
release run of 5b70b8b, ECO not reached     both         make signoff     +36.1 s  0       +2.6 s             0      5,857.2      5b70b8b
1.3 candidate, ECO signed off               both         make signoff     +36.1 s  0       +2.2 s             0      5,857.2      f0fe302
release 1.3                                 both         make signoff     +36.1 s  0       +2.2 s             0      5,857.2      7c47f8b
release 1.3.1, one LANES package            both         make signoff     +36.1 s  0       +2.2 s             0      5,857.2      4c9137a
==========================================  ===========  ===============  =======  ======  =======  ========  =====  ===========  ==========

``*`` hold at SS without repair, before the tree. ``s`` from the sign-off
run. ``~`` working tree of the commit's parent, before the fix that the
commit holds; the top's rows up to the first routed top give the figures
at global route. ``†`` one gcell edge was over before the router's extra
rounds, whose final report was not kept. ``work`` the working tree
between commits (``alpheratz_cfo_tree.rst`` runs d and h). ``n/a`` not
taken from that run. ``f`` from ``make flat-timing``.

Records: ``placement_trial.rst``, ``cfo_tile_route.rst``,
``alpheratz_cfo_route.rst``, ``hold_closure.rst``, ``clock_power.rst``,
``cfo_tile_tree.rst``, ``alpheratz_cfo_tree.rst``, ``release.rst``,
``power_split.rst``, ``power_sizing.rst``, ``sram_clock_gating.rst``,
``tile_activity.rst``, ``equivalence.rst``, ``top_hold_cells.rst``, ``release13.rst``,
``eco_patch.rst``, ``eco_route.rst``. Short excerpts of the sign-off reports of the
release run of 4c9137a (release 1.3.1) are in ``signoff_cfo_tile.txt``,
``signoff_alpheratz_cfo.txt`` and ``signoff_alpheratz_cfo_eco.txt``, and the
routed base layouts that it drew in ``cfo_tile_routed.png`` and
``alpheratz_cfo_routed.png``. The ECO's 59 rewired nets do not show at the
picture's scale.
