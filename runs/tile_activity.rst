Tile activity and registers
===========================

The power split of release 1.1 (``power_split.rst``) puts 37.6% of the
tile's 10.716 mW in the lanes' products and 1.9% in the fourth-power unit's
stage 8, whose squares were fed from the lane outputs every cycle although
their registers are clocked only on window beats (12.5% of the cycles).
Two RTL changes aim at these. Both keep the function, the latency and every
port's behaviour, and the locked bench passes 12 of 12 runs with each.

Fourth-power sample held between beats
--------------------------------------

``cfo_fourth_power`` now holds its sample at zero when ``window[7]`` is low
(aa9274c). Routed with the 1.1 flow settings and signed off for power,
slack, electrical and clocks (build ``/var/cache/alpheratz/b_iso``,
``so_tile_power``), the tile read 10.881 mW, higher than 1.1. The split of
that run showed why the hold gained nothing. Synthesis had folded the hold
into a synchronous reset of the square registers (``square_real[*]$_SDFF_PP0_``),
so the squares still followed the lane outputs, at 0.185 mW of logic against
0.180 mW in 1.1. The rest of the rise came with the new synthesis and
placement, the clock tree among them (79 cells at 1.095 mW against 48 cells
at 0.873 mW).

The hold net is now kept (``(* keep *)``, c192f0b, merged as 74b5f52), and
synthesis leaves the square registers as plain flops behind it. The tile's
lock, design, bench, coverage and mutants checks passed on both versions.

Lane sums at edge 6
-------------------

Each lane registered its four 17-bit products at edge 6 and summed them at
edge 7. It now registers the two 18-bit sums at edge 6, built by synthesis
as one adder tree each, and rounds and saturates at edge 7 (253321c). The
products and sums keep their widths, so the arithmetic is unchanged. A lane
keeps 36 registers there in place of 68, 256 fewer in a tile. Synthesis
reads the new sums at -40.6 ps with its 10% late derate, and the layout's
setup repair closes them.

Results
-------

Sign-off ``power``, ``slack``, ``electrical`` and ``clocks`` on the routed
tile, each run in the working tree's build folder. Hold is the worst over
SS, TT and FF. Hold cells are the ``hold*`` cells of the final netlist.

======================================  ========  ========  =======  ==========
Tile                                    Power     Setup SS  Hold     Hold cells
======================================  ========  ========  =======  ==========
release 1.1 (0e1139d)                   10.716    +65.6     +6.8     389
sample hold, 1.1 settings (aa9274c)     10.881    +56.4     +3.0     n/a
kept hold and sizing (74b5f52)          10.481    +54.1     +6.4     367
and lane sums at edge 6 (253321c)       10.221    +50.0     +5.7     360
======================================  ========  ========  =======  ==========

Power in mW at TT, slack in ps. The run of 253321c failed ``electrical``
on one item, ``port_buffers``: ``in_data[40]`` met its port register with
no buffer between. With the setup slack given back for power, that input
met hold without padding, and every other input of 1.1 had a hold cell in
front. The tile now gives every input a buffer of its own at detailed
placement (``flow/detail_place.tcl``), and the final tile's figures are in
the release table of the README.

What was not checked
--------------------

The separate effect of each change on a layout of its own was not measured
beyond the table, since each layout also moves with a new synthesis. The
kept hold was judged only by the netlist (plain square registers) and by
the power of the combined run, not by a split of that run.
