Power split of release 1.1
==========================

The macro takes 128.15 mW at TT on the sign-off workload, and two thirds of
it is in the eight tiles. Before any change to the design, the power of each
level was split by unit, by kind (internal, switching, leakage) and by cell
class, so that a change can be aimed at the largest items. ``make
power-split`` does this for the tile and the top. The figures below come
from the clean-clone release run of 0e1139d (build folder
``/var/cache/alpheratz/release_0e1139d_build``), measured with the scripts of
e758cba::

    make power-split POWER_SPLIT_BUILD=/var/cache/alpheratz/release_0e1139d_build \
        POWER_SPLIT_OUT=/var/cache/alpheratz/b_split/r11

The run took 1 min 10 s on one thread, 17 s for the tile and 55 s for the
top. Both levels passed every check (tile 15, top 17).

How it is measured
------------------

The power of every cell is read from the sign-off run's
``signoff/power/instances.tsv`` as data, so no power is computed here. The
script reads ``final.v`` for the connections and the TT Liberty of the LVT
cells, the SRAMs and the tile for the pin directions, the clock pins, the
buffer functions and the storage cells. The activity file is read only to
report the clock gates' enables and the SRAMs' ``ce_in`` duty, with every
line checked as ``make clock-power`` does.

Registers, clock gates and SRAMs are given a unit by their RTL names, by
ordered patterns in ``scripts/power_split.py`` (the first match wins). The
tile's lane registers are split by stage (``symbol_input`` and
``symbol_delay``, ``table_phase``, ``sine`` and ``cosine``, the four products,
``result``, ``out_data``). In the fourth-power unit, ``square_real``,
``square_imaginary`` and the gate ``g_gate[8]`` form stage 8. In the top, the
FFT holds ``u_fft0`` and ``u_fft1``, the butterfly, the twiddle and Hann
tables and the spectrum engine's point and result registers, and the rest of
``u_spectrum`` (``u_pow``, ``u_peak_search``, the step control) is the
spectrum and peak search.

A combinational cell is charged to the units of the endpoints it reaches. The
script walks forward from the cell through other combinational cells until a
register, a clock-gate enable, an SRAM input, a tile input pin or an output
port is reached. SRAM inputs count for the unit that holds the SRAM's
wrapper, tile pins and output ports by their names (for example ``in_data``
of a tile for the feeders, ``tile_phase`` for the NCO, ``est_p`` of the tile
for stages 9 and 10). A cell that reaches more than one unit is shared and
its power is split equally among those units. The shared part is given in
each table. For example, the sample mux in front of stage 8 reaches only the
stage-8 registers and is counted there, while the buffers on a lane's
``result`` that feed both ``out_data`` and the mux are shared.

The cells on the clock network (found from the ``clk`` port through buffers,
inverters and clock gates) form the clock tree unit. The registers' own
clock-pin power stays with the registers' units, and the clock nets'
switching, which the table charges to their drivers, stays with the tree.
A cell whose cone ends in no load at all is counted as unloaded logic. The
tile has one, a spare ``TIELO`` cell.

Cell classes are the registers by cell, the clock gates, the clock tree, the
repair classes by the names the flow gives them (as in
``runs/clock_power.rst``), the SRAMs, fill and tap cells, and the remaining
logic.

The run fails when a file is missing, a line of the netlist, the table or the
activity cannot be read, a cell type has no Liberty, a pin has no direction,
the clock network has any other load, the logic has a loop, an endpoint or
an instance is in no unit, the table and the netlist do not hold the same
cells, the units and classes do not add up to the level, or the level differs
from sign-off's own figures by more than 0.1%.

The tile
--------

Power in mW at TT. The macro column is eight tiles.

================================  =====  ====  ========  =========  =======  ======  =====  ======  ======
Unit                              cells  regs  internal  switching  leakage  total   share  shared  macro
================================  =====  ====  ========  =========  =======  ======  =====  ======  ======
lane symbol delay                 1145   512   1.212     0.239      0.0018   1.453   13.6%  0.007   11.62
lane phase                        580    80    0.208     0.100      0.0007   0.308   2.9%   0.000   2.47
lane sine and cosine table        4498   160   0.920     1.050      0.0035   1.974   18.4%  0.003   15.79
lane products                     5543   544   2.246     1.779      0.0050   4.030   37.6%  0.011   32.24
lane sums, rounding, saturation   1539   128   0.520     0.283      0.0013   0.804   7.5%   0.000   6.43
lane output register              522    128   0.313     0.251      0.0005   0.564   5.3%   0.003   4.51
fourth power, stage 8             353    32    0.093     0.113      0.0004   0.206   1.9%   0.002   1.65
fourth power, stages 9 and 10     1315   79    0.062     0.055      0.0013   0.119   1.1%   0.007   0.95
differential product sums         3261   160   0.117     0.128      0.0035   0.248   2.3%   0.006   1.99
port and control registers        170    52    0.089     0.014      0.0003   0.104   1.0%   0.000   0.83
window tags                       62     26    0.034     0.000      0.0001   0.034   0.3%   0.000   0.27
clock tree                        48     0     0.246     0.626      0.0002   0.873   8.1%   0.000   6.98
scan ports, unloaded, fill, tap   55560  0     0.000     0.000      0.0000   0.000   0.0%   0.000   0.00
level                             74596  1901  6.059     4.638      0.0187   10.716  100%   0.040   85.73
sign-off                                       6.059     4.638      0.0187   10.716
================================  =====  ====  ========  =========  =======  ======  =====  ======  ======

The lanes take 85% of the tile, and the products alone 38%. Stage 8 of the
fourth power costs 0.206 mW, of which 0.176 mW is its squaring logic. Its
registers are clocked only on window beats (the enable of ``g_gate[8]`` is
high 12.46% of the time), but the logic follows the ``sample`` mux every
cycle. Stages 9 and 10 sit behind the held stage-8 registers and cost little.

================  =====  ========  =========  =======  =====  =====
Class             cells  internal  switching  leakage  total  share
================  =====  ========  =========  =======  =====  =====
register SDFHx1   1465   2.615     0.410      0.0039   3.029  28.3%
register SDFHx2   204    0.391     0.205      0.0006   0.597  5.6%
register SDFHx3   35     0.028     0.006      0.0001   0.034  0.3%
register SDFHx4   197    0.426     0.105      0.0012   0.532  5.0%
clock gates       6      0.007     0.004      0.0000   0.012  0.1%
clock tree        42     0.239     0.622      0.0002   0.861  8.0%
logic             16014  2.226     3.092      0.0116   5.330  49.7%
hold              389    0.062     0.023      0.0002   0.086  0.8%
setup repair      391    0.025     0.089      0.0004   0.114  1.1%
port buffers      212    0.040     0.081      0.0002   0.122  1.1%
scan-enable tree  84     0.000     0.000      0.0002   0.000  0.0%
fill and tap      55557  0.000     0.000      0.0000   0.000  0.0%
================  =====  ========  =========  =======  =====  =====

The top
-------

Power in mW at TT, the top's own cells with the five SRAMs' Liberty power.

==================================  ======  ====  ========  =========  =======  ======  =====  ======
Unit                                cells   regs  internal  switching  leakage  total   share  shared
==================================  ======  ====  ========  =========  =======  ======  =====  ======
feeders                             6691    2057  4.652     2.225      0.0072   6.884   21.2%  0.000
reset tree                          54      15    0.022     0.000      0.0001   0.022   0.1%   0.000
NCO                                 2473    417   0.952     0.510      0.0041   1.466   4.5%   0.000
window                              165     40    0.063     0.005      0.0003   0.069   0.2%   0.002
capture                             8838    902   0.633     0.377      0.0099   1.019   3.1%   0.006
FFT                                 11378   1206  2.687     1.610      0.0139   4.311   13.3%  0.013
spectrum and peak search            2216    259   0.333     0.069      0.0027   0.405   1.3%   0.011
estimator sums                      3831    304   0.081     0.113      0.0048   0.199   0.6%   0.005
CORDIC                              1424    93    0.016     0.004      0.0016   0.021   0.1%   0.000
loop filter                         1085    189   0.008     0.000      0.0015   0.010   0.0%   0.000
estimator control                   1233    223   0.304     0.002      0.0017   0.308   0.9%   0.002
packet chain                        1203    121   0.421     0.375      0.0015   0.798   2.5%   0.113
register file                       225     40    0.090     0.081      0.0003   0.172   0.5%   0.113
scan ports                          215     0     0.018     0.031      0.0006   0.049   0.2%   0.001
clock tree                          446     0     1.618     2.231      0.0016   3.851   11.9%  0.000
SRAM u_est.u_cap0.u_ram             1       0     2.859     0.001      0.1289   2.989   9.2%   0.000
SRAM u_est.u_cap1.u_ram             1       0     2.859     0.001      0.1289   2.989   9.2%   0.000
SRAM u_est.u_spectrum.u_fft0.u_ram  1       0     2.150     0.006      0.1289   2.285   7.0%   0.000
SRAM u_est.u_spectrum.u_fft1.u_ram  1       0     2.149     0.013      0.1289   2.291   7.1%   0.000
SRAM u_est.u_spectrum.u_pow.u_ram   1       0     2.149     0.004      0.1289   2.281   7.0%   0.000
tiles, fill and tap                 663988  0     0.000     0.000      0.0000   0.000   0.0%   0.000
level                               705471  5866  24.064    7.659      0.6962   32.419  100%   0.269
sign-off                                          24.064    7.659      0.6962   32.419
==================================  ======  ====  ========  =========  =======  ======  =====  ======

The feeders are the west and east strips (1024 registers each) with the
valid pipeline, and nearly all of their power is in those registers. The
shared 0.226 mW between the packet chain and the register file is the logic
between the two, which reaches both. The scan ports row holds setup-repair
buffers on scan paths that run to ``scan_out`` and to the tiles' scan inputs.

==========================  ======  ========  =========  =======  =====  =====
Class                       cells   internal  switching  leakage  total  share
==========================  ======  ========  =========  =======  =====  =====
register SDFHx1             4275    6.208     0.682      0.0114   6.902  21.3%
register SDFHx2             885     0.707     0.108      0.0029   0.818  2.5%
register SDFHx3             111     0.109     0.016      0.0004   0.126  0.4%
register SDFHx4             595     0.987     0.141      0.0037   1.132  3.5%
SRAM fakeram_256x64         2       5.717     0.003      0.2578   5.978  18.4%
SRAM fakeram7_128x64        2       4.299     0.019      0.2578   4.576  14.1%
SRAM fakeram7_256x32        1       2.149     0.004      0.1289   2.281  7.0%
clock gates                 12      0.006     0.001      0.0000   0.008  0.0%
clock tree                  434     1.612     2.230      0.0016   3.843  11.9%
logic                       22547   1.090     2.675      0.0189   3.784  11.7%
hold                        2976    0.402     0.257      0.0007   0.660  2.0%
setup repair                4423    0.317     0.554      0.0055   0.877  2.7%
slew, load, length repair   4931    0.453     0.961      0.0060   1.420  4.4%
port buffers                41      0.007     0.008      0.0001   0.014  0.0%
scan-enable tree            248     0.000     0.000      0.0006   0.001  0.0%
tiles, fill and tap         663988  0.000     0.000      0.0000   0.000  0.0%
==========================  ======  ========  =========  =======  =====  =====

The top's clock tree here has 434 buffers, four more than the 430 that
``runs/clock_power.rst`` counts by name, because the four leg repeaters
(``clock_leg_repeater_*``) are classed by the network they are on.

Against sign-off
----------------

Both levels agree with sign-off exactly, as they must, since the figures are
sign-off's own instance table. Each kind of the tile and of the top's own
cells matches ``signoff/report.json`` to the last digit shown. The macro
comes to the sign-off figure as follows::

    PASS  macro: own 32.419 + 8 tiles x 10.716 + stated SRAM 10.000 = 128.148 mW,
          128.148 mW at sign-off (+0.0000%)

The tiles inside the top are counted with the tile's own run, as sign-off
does, so the eight tiles are taken as equal. The 10.0 mW that
``signoff/alpheratz_cfo.limits.toml`` states for the five SRAMs is a fixed
figure and no change to the logic can reach it.

What a change can reach
-----------------------

The five items below are the largest that a change of the design can reach,
in the order of what it could give in the macro. The figures are first-order
estimates from the tables above and have not been tried.

1. **SRAM clock pins, 12.17 mW internal in the five SRAMs.** Their Liberty
   power is charged on every clock edge whatever ``ce_in`` is (1.345 pJ per
   edge for ``fakeram_256x64``, 1.349 pJ for the other two). A clock gate in
   front of each SRAM's ``clk``, enabled by ``ce_in``, takes away the edges of
   idle cycles. The FFT and power SRAMs already sit behind the engine's gate,
   which runs 75.0% of the cycles, so only their clocked idle cycles count:

   ==============================  ========  =====  =====  =====  ======
   SRAM                            internal  clock  ce_in  idle   saving
   ==============================  ========  =====  =====  =====  ======
   u_est.u_cap0.u_ram              2.859     1.000  0.109  0.891  2.547
   u_est.u_cap1.u_ram              2.859     1.000  0.110  0.890  2.544
   u_est.u_spectrum.u_fft0.u_ram   2.150     0.750  0.468  0.377  0.810
   u_est.u_spectrum.u_fft1.u_ram   2.149     0.750  0.468  0.377  0.810
   u_est.u_spectrum.u_pow.u_ram    2.149     0.750  0.185  0.753  1.619
   ==============================  ========  =====  =====  =====  ======

   The columns are the clock's running share, the ``ce_in`` duty and the idle
   share of clocked cycles. In total about 8.3 mW could be saved. The gate
   must be timed like the other clock gates, and it adds a stage to the SRAMs'
   clock path.

2. **Lane symbol delay, 11.62 mW.** The 512 registers per tile shift every
   symbol through four stages, and 1.313 of its 1.453 mW is in the
   registers. An SDFHx1 that holds its data costs about 1.33 µW on the clock
   alone (the window tags, the register file and the reset tree all show
   1.30 to 1.33 µW a cell), so about 0.68 mW is clock and 0.63 mW data. With
   four slots written in turn behind four clock gates, each register would
   be clocked and written once in four cycles, so the registers would come
   to about 0.33 mW. A 4:1 read mux for each of the 128 bits will cost back
   some 0.05 to 0.1 mW, which leaves about 0.9 mW a tile, 7 mW in the macro.
   The mux then drives the four multipliers that 73 upsized registers drive
   now.

3. **Lane products, 32.24 mW.** The four 17-bit products of each lane are
   registered at edge 6 (544 registers, 1.283 mW a tile, 2.36 µW each).
   Adding them in the same stage and registering the two 18-bit sums
   instead needs 288 registers, which saves about 0.60 mW a tile, 4.8 mW in
   the macro. The adders move from edge 7 into edge 6, so the logic stays
   about the same, but that path must still close at SS.

4. **Fourth power, stage 8, 1.65 mW.** Its squaring logic (0.176 mW a tile)
   follows the ``sample`` mux every cycle, while its registers take a value
   only on window beats (12.46% of the time). Holding the multipliers'
   inputs outside the beats (for example by forcing ``sample`` to zero when
   ``window_beat[7]`` is low) saves about 0.176 × 0.875 = 0.154 mW a tile,
   1.2 mW in the macro.

5. **Clock tree, 10.83 mW** (6.98 in the tiles, 3.85 in the top). Most of
   it charges the registers' and macros' clock pins and cannot be reached by
   the tree. ``runs/clock_power.rst`` gives the buffers' own power and the
   wires for 1.1 as 0.239 and 0.135 mW in the tile and 1.613 and 0.736 mW in
   the top, 5.3 mW in the macro, which bounds what a tree change can give.
   The step from 1.0 to 1.1 took 0.65 mW off the tree buffers in the macro, and a further
   step of that size is what we would expect.

Two large units are left out. The sine and cosine tables (15.79 mW) follow
the lane phase every beat, and we know of no change that keeps their
precision. The feeders (6.88 mW) are the pin registers, and the tile's
``symbol_input`` and ``out_data`` registers stand back to back with them, but
removing either would shorten the latency of nine edges that the testbench
checks. The repair cells come next after the five, with 5.6 mW in the macro
(0.322 mW a tile and 2.97 mW in the top, of which 1.420 mW is the slew and
load repair).

Failing on bad input
--------------------

``make test-power-split`` runs the tile twice on bad input made in a scratch
folder. In the first run, one register (``estimate_last``) is renamed out of
every unit in both the netlist and the instance table. In the second, one row
of the table has lost its last field. Both fail, as the target expects (41 s,
run with ``POWER_SPLIT_BUILD=/var/cache/alpheratz/release_0e1139d_build``)::

    FAIL  every endpoint of the logic in a unit (2 not)
          stray_flop$_DFF_P_.D
    FAIL  every instance in a unit and a class (1 not)
          stray_flop$_DFF_P_: register in no unit

    FAIL  instance table: 74595 rows, every line read, each total the sum of its parts
          100: FILLER_0_1207	FILLER_ASAP7_75t_L	0.0	0.0	0.0
    FAIL  instance table and netlist hold the same 74596 cells (1 not in the table,
          0 not in the netlist, 0 of another cell)

Limits
------

- No power is computed here. A register's clock-pin power cannot be taken
  apart from its data power in the table, so it stays in the register's
  unit. ``runs/clock_power.rst`` gives it per level (2.125 mW in the tile,
  5.531 mW in the top for 1.1).
- A net's switching is charged to its driver, as in the table. A register's
  output wire therefore counts for the register's unit, not for the logic it
  feeds.
- Logic is charged forward, to the units it feeds. The adders after the
  products count for the sums, and the sample mux for stage 8. Shared cells
  are split equally, which is arbitrary but small (0.040 mW in the tile,
  0.269 mW in the top).
- Units are found by RTL names. A register that synthesis merged or renamed
  would be placed by its new name. None was seen, but that was not checked
  in any other way.
- The tile's figures come from its own sign-off run. The eight tiles inside
  the top see different data (``est_last`` differs, for instance), and that
  was not measured.
- The activity comes from a run without cell delays, so glitch power is not
  included. It is likely largest in the multipliers (products and stage 8),
  so those units are likely understated.
- Pin directions, clock pins and buffer functions come from the script's
  reading of the Liberty files, which is checked only in that every pin
  found a direction and the clock network had no other load.
- The savings above are estimates from the figures. None was tried, and
  none was timed.

Release 1.2 work
----------------

The tile of the 1.2 work (build of 9a2adbf in the working tree, its full
sign-off run) split with the same script, after the products unit was given
the lanes' new sum registers (``rotated_i``, ``rotated_q``). The top's own
cells are summed from the instance table of a ``power`` run on the same
build, whose verdict was not yet written, so the top was not split.

==================================  ========  ==========
Tile unit, mW at TT                 1.1       1.2 work
==================================  ========  ==========
lane products (1.2: with the sums)  4.030     4.258
lane sums, rounding, saturation     0.804     0.434
lane sine and cosine table          1.974     1.959
lane symbol delay                   1.453     1.391
lane output register                0.564     0.570
clock tree                          0.873     0.998
fourth power, stage 8               0.206     0.045
tile                                10.716    10.437
==================================  ========  ==========

The held sample took stage 8 from 0.206 to 0.045 mW, and registering the
sums took the lanes' products and sums together from 4.834 to 4.692 mW.
The tile's clock tree rose by 0.125 mW with the new synthesis and
placement. The five SRAMs came to 4.51 mW against 12.84 mW in 1.1, and the
top's own cells to 23.90 mW against 32.42 mW.

Release 1.2
-----------

The release layout split with ``make power-split`` on the build folder of
the release run of 72dd314, whose sign-off runs hold the instance tables
(``POWER_SPLIT_BUILD=/var/cache/alpheratz/release_72dd314_build``). The
working tree's build of the same commit gave the same tables to the last
digit. Both levels passed every check of the split (tile 15, top 17), and
the macro came to sign-off's figure::

    PASS  macro: own 23.661 + 8 tiles x 9.838 + stated SRAM 10.000 = 112.369 mW,
          112.369 mW at sign-off (-0.0000%)

The largest items, mW at TT:

====================================  ==========  ==========  ==========
Tile unit                             1.1         1.2 work    1.2
====================================  ==========  ==========  ==========
lane products (1.2: with the sums)    4.030       4.258       3.971
lane sine and cosine table            1.974       1.959       1.936
lane symbol delay                     1.453       1.391       1.284
lane sums, rounding, saturation       0.804       0.434       0.423
lane output register                  0.564       0.570       0.556
clock tree                            0.873       0.998       0.852
fourth power, stage 8                 0.206       0.045       0.046
tile                                  10.716      10.437      9.838
====================================  ==========  ==========  ==========

====================================  ==========  ==========
Top unit (own cells and SRAMs)        1.1         1.2
====================================  ==========  ==========
feeders                               6.884       6.639
FFT (SRAMs apart)                     4.311       4.240
clock tree                            3.851       3.853
NCO                                   1.466       1.400
capture (SRAMs apart)                 1.019       1.014
five SRAMs, Liberty power             12.835      4.508
top's own cells                       32.419      23.661
macro                                 128.148     112.369
====================================  ==========  ==========

In the tile the symbol delay fell by 0.107 mW from the 1.2 work and the
products by 0.287 mW with the registers that edge 6 no longer holds. The
tile's clock tree is back below 1.1's with the larger leaf clusters, though
it now drives two more gates. The top's hold cells take 0.689 mW
(2,811 cells) against 0.660 mW (2,976) in 1.1, so each draws more, a
mix of cells that was not compared with 1.1's. What is left is the lanes' products and tables, 60% of
the tile, and the top's feeder strips, whose 2,048 registers take the data
on every cycle.

Release 1.3 candidate
---------------------

``make power-split`` on the build folder of the release run of f0fe302
(the 1.3 base, 1 min 8 s) passed at both levels, 15 and 17 items, with the
macro at 112.722 mW as at sign-off. The spare cells are a unit of their
own, found by their names:

============================  =====  ====  ========  =========  =======
Spare cells, mW at TT         cells  regs  internal  switching  total
============================  =====  ====  ========  =========  =======
one tile                      357    25    0.034     0.000      0.034
top                           928    61    0.083     0.001      0.085
macro (eight tiles and top)                                     0.357
============================  =====  ====  ========  =========  =======

The spare gates' inputs are tied, so the spares' power is the clock of
their flops and a little leakage. Their 0.357 mW is about the whole rise of the
macro, by 0.353 mW from 112.37 mW in 1.2 to 112.72 mW. None of the units listed for
1.2 above moved by more than 0.03 mW (the feeders from 6.639 to 6.668 mW,
the tile's symbol delay from 1.284 to 1.294 mW and its clock tree from
0.852 to 0.844 mW). The ECO's own power (112.74 mW at sign-off) was not
split.
