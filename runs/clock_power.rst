Clock power of releases 1.0 to 1.2
==================================

Before release 1.1 changes the clock tree, the cost of the clock network, the
hold cells and the timing repair in release 1.0 was measured.
``make clock-power`` runs one OpenSTA session per level on the routed layout
at TT with the activity of the sign-off workload, and writes a table per level
and a summary for the tile, the top's own cells and the whole macro. The
figures below come from the release run of 92012e8 (build folder
``/var/cache/alpheratz/release_92012e8_build``), measured with the scripts of
c89d3fd::

    make clock-power CLOCK_POWER_BUILD=/var/cache/alpheratz/release_92012e8_build \
        CLOCK_POWER_OUT=/var/cache/alpheratz/power_work/r10

The run took 6 min 20 s with three threads, about 2.5 min for the tile and
3.8 min for the top.

How it is measured
------------------

Each session reads the LVT, SLVT and RVT cells at TT, the SRAMs' Liberty and,
for the top, the tile's TT view, then ``final.v``, the level's functional
constraints with propagated clocks, and the sign-off run's
``signoff/parasitics/TT.spef``. The activity file is read as data. Every entry
names a pin or a port and is set on that pin with ``set_power_activity``. A
line that is neither an entry, a comment nor the file's own trailing loop
fails the run, and the loop is skipped, not executed.

The clock network is found by walking from the ``clk`` port through buffers,
inverters and clock gates to the clock pins of registers and macros. Any other
load on a clock net fails the run, and so does a clock-net pin without an
entry in the file or a clock pin whose density in the session differs from the
file by more than 1%. The clock power is split into five rows:

=========================  ==================================================
Row                        What it holds
=========================  ==================================================
tree buffers, inverters    internal and leakage power of the cells on the
                           network, clock gates excluded
clock gates                internal and leakage power of the ``ICG*`` cells
registers' clock pins      the registers' internal power that remains when
                           every pin and port off the clock network is set to
                           zero density with its duty kept
clock wires                0.5 C V² f for each clock net, with C the net's
                           capacitance less its pins' (the SPEF is written
                           with ``PIN_CAP NONE``, so this is its ``D_NET``
                           total), f its toggle rate and V = 0.7 V
clock pin loads            the rest of the clock nets' switching, which
                           charges the input pins of the tree, the gates, the
                           registers and the macros
=========================  ==================================================

The cells' own switching is left out of the first two rows because it is the
sum of the last two. The session's switching on every clock net was checked to
follow 0.5 C V² f at 0.7 V. The ``clk`` net itself is driven from outside the
level, so it is not in the session's total, and its wire (0.6 µW in the tile)
is reported apart.

The registers' clock-pin row comes from a second power update in the same
session, after every non-clock pin has been set to zero density. The
difference from the full run is the data-caused part. In the tile, 2.048 of
the registers' 3.300 mW internal power is caused by the clock, and in the top
5.370 of 7.596 mW.

Hold and repair cells are classed by the names the flow gives them, found in
the routed netlists and in ``5_stitch.v`` against the synthesized netlist:

=============================  ===========================================
Class                          Names
=============================  ===========================================
hold                           ``hold*``
setup repair                   ``rebuffer*`` (``split*`` and ``clone*`` are
                               also matched, and none are present)
slew, load and length repair   ``load_slew*``, ``max_length*``, ``wire*``
port buffers                   ``input*``, ``output*``
scan-enable tree               ``scan_en_buffer*``
clock tree                     ``clkbuf*``, ``clock_*buffer*``
=============================  ===========================================

In the top, 9,779 ``rebuffer`` cells are already present after global
placement (``5_stitch.v``). Most of the 9,288 left after routing therefore
come from the timing repair during global placement rather than from the
setup repair after detailed placement.

Results
-------

Power in mW at TT. The macro column is the top's own cells plus eight tiles.

=========================  ========  ========  ========
Row                        cfo_tile  top own   macro
=========================  ========  ========  ========
tree buffers, inverters    0.278     1.960     4.181
clock gates                0.007     0.015     0.075
registers' clock pins      2.048     5.370     21.754
clock wires                0.136     0.717     1.807
clock pin loads            0.499     1.537     5.527
clock network              2.968     9.600     33.343
level total                10.599    32.782    117.574
clock share                28.0%     29.3%     28.4%
=========================  ========  ========  ========

The tile's network has 80 nets, 73 buffers, 6 clock gates and 1,901
registers. The top's has 551 nets, 538 buffers and inverters, 12 clock gates,
5,866 registers and 13 macro clock pins (eight tiles and five SRAMs). Two of
the top's tree buffers are ``load_slew`` cells, so they are counted both on the
network and in their repair class.

Hold and repair cells in the tile, the top's own cells and the macro. Each
level's cell count stands under its name, followed by the cells' area and
power. The power includes the cells' switching.

==================  =====  ====  =====  =====  =====  =====  =====  =====  ======
Class               tile   µm²   mW     top    µm²    mW     macro  µm²    mW
==================  =====  ====  =====  =====  =====  =====  =====  =====  ======
hold                528    43.5  0.134  4330   379.9  1.028  8554   727.9  2.099
setup repair        152    10.1  0.038  9288   791.4  2.833  10504  871.8  3.140
slew, load, length  0      0.0   0.000  1279   102.6  0.327  1279   102.6  0.327
port buffers        212    15.5  0.121  50     4.6    0.026  1746   128.3  0.996
scan-enable tree    84     8.0   0.000  238    25.7   0.001  910    89.9   0.002
clock tree          73     14.9  0.909  536    115.4  4.196  1120   234.3  11.467
==================  =====  ====  =====  =====  =====  =====  =====  =====  ======

Against sign-off
----------------

The tile's session total is 10.599 mW, the same as sign-off's 10.60 mW, and
each instance agrees with the sign-off run's ``signoff/power/instances.tsv``.
A trial run on the same build folder with ideal clocks gave 10.630 mW, because the clock pins then
had zero slew. For this reason the script sets propagated clocks.

The macro comes to 117.574 mW here against 128.05 mW at sign-off. Most of the
gap is the SRAMs. Their Liberty power (12.810 mW for the five) is included
here in the top's own cells, and sign-off adds to it the 2.0 mW that
``signoff/alpheratz_cfo.limits.toml`` states for each SRAM. With those 10.0 mW
added, the macro comes to 127.574 mW, 0.476 mW (0.37%) below sign-off.

The remaining 0.476 mW is on the top's own cells, 32.782 mW here against
33.258 mW in sign-off's instance table. In this session, 8,748 annotated pins
that are fed only from SRAM and tile outputs do not take the file's activity
and are left with none. The script counts them and names a few in its log.
Compared instance by instance with sign-off's table, the shortfall is in 409
hold cells (0.169 mW), 1,280 registers (0.163 mW), 682 setup-repair buffers
(0.093 mW), the five SRAMs' output switching (0.023 mW) and 299 other cells
(0.027 mW). No clock pin is among them, because every clock pin was checked to
run at the file's density.

Failing on bad input
--------------------

``make test-clock-power`` runs the tile three times on bad activity. The
first file is made from the release run's file without the ``clk`` port, the
clock buffers' pins and every ``CLK`` and ``GCLK`` pin. The second has one
stray command line, and the third is missing. All three fail, as the target
expects (48 s, run with
``CLOCK_POWER_NEGATIVE=/var/cache/alpheratz/power_work/negative``)::

    FAIL  activity on every pin of the 80 clock nets (2060 pins on 80 nets without)
          not annotated: clkbuf_0_clk/A
    clock power cfo_tile: 5 passed, 1 failed

    FAIL  activity: 76398 entries, every line read, applier block from line 76400 skipped
          unparsed line 4: set_power_activity -global -density 0.1
    clock power cfo_tile: 0 passed, 1 failed

    FAIL  /var/cache/alpheratz/power_work/negative/absent.tcl is missing
    clock power cfo_tile: 0 passed, 1 failed

Release 1.1
-----------

The same measurement on the layout of 0e1139d, with the sign-off run's
activity and TT parasitics of that layout: the tile's from its full
sign-off run in the working tree, the top's from a run of ``power`` and
``levels`` there (power 10.716 and 128.148 mW, the figures that the
release run of 0e1139d repeated)::

    make clock-power CLOCK_POWER_BUILD=/var/cache/alpheratz/cp11 \
        CLOCK_POWER_OUT=/var/cache/alpheratz/power_work/r11

=========================  ========  ========  ========  ========  ========  ========
Row, mW at TT              tile 1.0  tile 1.1  top 1.0   top 1.1   macro     macro
                                                                   1.0       1.1
=========================  ========  ========  ========  ========  ========  ========
tree buffers, inverters    0.278     0.239     1.960     1.613     4.181     3.528
clock gates                0.007     0.007     0.015     0.006     0.075     0.064
registers' clock pins      2.048     2.125     5.370     5.531     21.754    22.532
clock wires                0.136     0.135     0.717     0.736     1.807     1.812
clock pin loads            0.499     0.492     1.537     1.496     5.527     5.428
clock network              2.968     2.998     9.600     9.382     33.343    33.365
level total                10.599    10.716    32.782    32.089    117.574   117.815
clock share                28.0%     28.0%     29.3%     29.2%     28.4%     28.3%
=========================  ========  ========  ========  ========  ========  ========

==================  =====================  =====================  =====================
Class, 1.1          tile: cells, µm², mW   top: cells, µm², mW    macro: cells, µm², mW
==================  =====================  =====================  =====================
hold                389, 32.6, 0.086       2976, 282.9, 0.660     6088, 543.4, 1.345
setup repair        391, 29.9, 0.114       4423, 368.0, 0.872     7551, 607.2, 1.781
slew, load, length  0                      4931, 416.7, 1.301     4931, 416.7, 1.301
port buffers        212, 15.5, 0.122       41, 3.6, 0.014         1737, 127.3, 0.991
scan-enable tree    84, 8.1, 0.000         248, 26.6, 0.001       920, 91.0, 0.002
clock tree          42, 11.3, 0.861        430, 87.3, 3.779       766, 177.8, 10.668
==================  =====================  =====================  =====================

The tile's tree costs less (42 buffers against 73), but its registers'
clock pins cost more, since the setup repair to a 50 ps margin after the
new tree upsized cells (the registers' internal power is 3.460 mW against
3.300). The top's own cells fell by 0.69 mW. Its tree and hold cells cost
less, and the setup-repair buffers fell from 9,288 to 4,423, but 4,931
buffers for slew and load now stand where the placer's repair had put
setup buffers. The four leg repeaters of the top's tree carry a name of
their own (``clock_leg_repeater_*``) and are counted on the network, not in
the clock-tree class by name. In this session 9,017 annotated pins of the
top fed from macro outputs are left without activity, as in 1.0.

Release 1.2
-----------

The same measurement on the release layout of 72dd314, with the activity and
TT parasitics of the release run's sign-off of each level::

    make clock-power CLOCK_POWER_BUILD=/var/cache/alpheratz/release_72dd314_build \
        CLOCK_POWER_OUT=/var/cache/alpheratz/cp12

It took 7 min 38 s with three threads. The tile's total equals sign-off's
9.838 mW, and the macro with the stated SRAM figure comes to 112.057 mW
against 112.370 mW at sign-off (-0.28%), with 8,578 pins of the top fed
from macro outputs left without activity.

=========================  ========  ========  ========  ========  ========  ========
Row, mW at TT              tile 1.1  tile 1.2  top 1.1   top 1.2   macro     macro
                                                                   1.1       1.2
=========================  ========  ========  ========  ========  ========  ========
tree buffers, inverters    0.239     0.330     1.613     1.639     3.528     4.277
clock gates                0.007     0.009     0.006     0.011     0.064     0.085
registers' clock pins      2.125     1.452     5.531     5.436     22.532    17.051
clock wires                0.135     0.133     0.736     0.753     1.812     1.821
clock pin loads            0.492     0.380     1.496     1.450     5.428     4.486
clock network              2.998     2.304     9.382     9.288     33.365    27.720
level total                10.716    9.838     32.089    23.351    117.815   102.057
clock share                28.0%     23.4%     29.2%     39.8%     28.3%     27.2%
=========================  ========  ========  ========  ========  ========  ========

==================  =====================  =====================  =====================
Class, 1.2          tile: cells, µm², mW   top: cells, µm², mW    macro: cells, µm², mW
==================  =====================  =====================  =====================
hold                302, 26.0, 0.066       2811, 272.8, 0.689     5227, 481.0, 1.219
setup repair        190, 13.3, 0.122       4910, 398.8, 0.903     6430, 505.3, 1.878
slew, load, length  0                      4831, 387.5, 1.284     4831, 387.5, 1.284
port buffers        212, 15.5, 0.120       49, 4.1, 0.022         1745, 127.8, 0.983
scan-enable tree    68, 6.8, 0.000         241, 24.5, 0.001       785, 78.6, 0.002
clock tree          66, 17.7, 0.837        506, 89.2, 3.758       1034, 230.5, 10.453
==================  =====================  =====================  =====================

The tile's registers' clock pins fell by 0.673 mW with the gated symbol
slots and the 112 registers fewer at edge 6, and its tree buffers rose by
0.091 mW against 1.1 with 66 buffers in place of 42. The top's network is
nearly unchanged, and its share rose because the SRAMs' power, which the
top's own total holds, fell from 12.8 to 4.5 mW with their clock gates.

Limits
------

- The 8,748 pins left without activity make the top's hold, setup-repair and
  register figures slightly low, by the amounts given above.
- The activity comes from a run without cell delays, so glitch power is not
  included, here or at sign-off.
- The registers' clock-pin row holds only what the clock costs when the data
  stands still. Any energy that the clock causes at a toggling output is
  counted with the data.
- The clock gates' row includes the small part caused by their enables.
- Cells are classed by name alone. Gates that the repair resized keep their
  synthesis names and are not counted as repair.
- The SRAMs are given only their Liberty power, and the tile's view carries no
  power, so the top's session total (32.782 mW) covers its own cells alone.

Release 1.3 candidate
---------------------

On the build folder of the release run of f0fe302 (the 1.3 base),
``make clock-power`` first stopped at both levels::

    Error 2204: clock_power.tcl line 1, get_property NULL is not an object.

The spare gates' outputs are open, and the timer gives such a pin's net as
``NULL`` where the script expected an empty list. With that case handled
(7c47f8b), the same command on the same folder passed at both levels
(7 min 45 s, three threads). The tile equals sign-off's 9.870 mW, and the
macro with the stated SRAM figure comes to 112.397 mW against 112.720 mW at
sign-off (-0.29%), with 9,016 pins of the top fed from macro outputs left
without activity.

=========================  ========  ========  ========  ========  ========  ========
Row, mW at TT              tile 1.2  tile 1.3  top 1.2   top 1.3   macro     macro
                                                                   1.2       1.3
=========================  ========  ========  ========  ========  ========  ========
tree buffers, inverters    0.330     0.318     1.639     1.604     4.277     4.148
clock gates                0.009     0.009     0.011     0.011     0.085     0.079
registers' clock pins      1.452     1.480     5.436     5.517     17.051    17.360
clock wires                0.133     0.138     0.753     0.757     1.821     1.861
clock pin loads            0.380     0.380     1.450     1.470     4.486     4.508
clock network              2.304     2.325     9.288     9.360     27.720    27.956
level total                9.838     9.869     23.351    23.442    102.057   102.397
clock share                23.4%     23.6%     39.8%     39.9%     27.2%     27.3%
=========================  ========  ========  ========  ========  ========  ========

The registers' clock pins rose by 0.31 mW in the macro, with 25 spare flops
in each tile and 61 at the top on the tree. The hold cells are 327 in the
tile and 2,746 at the top (0.084 and 0.647 mW), 5,362 in the macro.
