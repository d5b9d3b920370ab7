SRAM clock gating
=================

The fakeram Liberty views put all of an SRAM's power in the internal power of
its clock pin, on every rising and falling edge whatever ``ce_in`` is. In the
release 1.1 sign-off run (0e1139d) the five SRAMs took 12.8 mW of the macro's
128.15 mW at TT, although the workload has ``ce_in`` high in only 10.9% of the
cycles at ``u_cap0``, 11.0% at ``u_cap1``, 46.8% at ``u_fft0/1`` and 18.5% at
``u_pow``.

Change
------

Each SRAM wrapper now drives the macro's clock through a ``cfo_clock_gate``
whose enable is the wrapper's ``enable`` (the net on ``ce_in``), with
``scan_en`` as test enable (93511c6). ``read_pending`` and ``read_data`` stay
on the wrapper's clock. The ICG latches its enable while the clock is low, so
the macro gets exactly the edges at which it samples ``ce_in`` high. The FFT
and power SRAMs' gates sit behind the spectrum engine's gate.

In the layout each SRAM gate's clock pin is taken off before the tree and the
gate is placed beside its SRAM's clock pin (2d17f6c). The first try hung it on
a twin of the nearest register leaf buffer, as the SRAM pin had been. An
ICGx1 driving the pin's 25 fF then put the pin 129 to 135 ps after its leaf's
registers at SS, and the SRAMs' 50 ps hold time took 128 hold cells at the
SRAM pins (3,555 in all). The script now tries every feed from the twin up the
leaf's way to its root, and the gates' tap for the capture SRAMs, with ICGx1
to ICGx5, and keeps the one nearest the leaf's registers::

    clock sram u_est.u_cap0.u_clock_gate.u_cell         kept up2 ICGx2, 396.3 ps against 390.9 ps of its leaf's registers
    clock sram u_est.u_cap1.u_clock_gate.u_cell         kept up2 ICGx3, 382.7 ps against 388.3 ps of its leaf's registers
    clock sram u_est.u_spectrum.u_fft0.u_clock_gate.u_cell kept up2 ICGx3, 379.0 ps against 379.7 ps of its leaf's registers
    clock sram u_est.u_spectrum.u_fft1.u_clock_gate.u_cell kept up2 ICGx3, 382.3 ps against 381.8 ps of its leaf's registers
    clock sram u_est.u_spectrum.u_pow.u_clock_gate.u_cell kept up2 ICGx3, 385.5 ps against 384.8 ps of its leaf's registers

Results
-------

The top was rebuilt from synthesis (the RTL of 93511c6, the clock tree script
of 2d17f6c) in /var/cache/alpheratz/b_sram with the 1.1 tile unchanged (its stage hashes all matched, and make redid no tile
stage). Sign-off ran ``power,levels,slack,clocks,electrical`` into
``so_power`` there. Own cells are the top's cells without the tiles and SRAMs.

==================================  ========================  ========================
Figure (sign-off, TT unless named)  1.1 release               b_sram
==================================  ========================  ========================
Macro power                         128.15 mW                 119.77 mW
Top's own cells                     19.58 mW                  19.54 mW
``u_cap0`` / ``u_cap1``             2.99 / 2.99 mW            0.44 / 0.44 mW
``u_fft0`` / ``u_fft1``             2.28 / 2.29 mW            1.48 / 1.48 mW
``u_pow``                           2.28 mW                   0.66 mW
Five SRAMs                          12.84 mW                  4.50 mW
Setup slack at SS                   +35.8 ps                  +27.5 ps
Hold slack at SS / TT / FF          +22.3 / +10.3 / +1.9 ps   +12.8 / +5.5 / +3.0 ps
Hold cells                          2,976                     3,440
of these at SRAM pins               46                        38
of these at input registers         2,355                     2,859
Clock insertion at SS               373.8 ps                  369.0 ps
Clock skew / port skew              42.3 / 14.6 ps            28.0 / 11.9 ps
==================================  ========================  ========================

The SRAMs' power fell by 8.3 mW, and each SRAM's internal power now follows
its access share. The 2 mW per SRAM that the limits add is unchanged. Setup
at SS still ends on the capture's ``power`` to ``write_data`` path. Every item
of ``power``, ``slack``, ``clocks`` and ``electrical`` passed.

Verification on the RTL: ``make bench`` passed 12 of 12 runs, ``make xprop``
passed, and ``make gating`` passed with the five new gates held to their
accesses (each FFT bank 1,280 accesses in each of 349 completed engine runs).
``make test-gating`` failed as it must on each of its four stuck gates, the
capture and power SRAM gates among them. A copy of the test with 1,279
accesses a run failed on both banks.

Failed or unchecked
-------------------

* ``levels`` failed: the tile's sign-off report names the top's RTL files,
  so it reads as stale although the tile's RTL and layout are unchanged. The
  tile was not signed off again.
* The function sign-off (``lock,design,bench,coverage,mutants`` into
  ``so_function``) passed ``lock`` and ``design`` (14 of 14) and was stopped
  at the time limit, so the bench, coverage and mutant counts at sign-off are
  not known. ``equiv``, ``rtl``, ``gatesim``, ``structure`` and ``drc`` were
  not run on this layout, where the layout has resized the five gates.
* The input registers took 504 hold cells more. The 1.1 commit (b3be618)
  rebuilt the same way in a scratch folder gave exactly 2,976 cells, so the
  rise comes with this change's netlist and placement and is not run-to-run
  noise. Its cause was not found.
* In the simulator a forced gate enable also forces the macro's ``ce_in``,
  so the stuck capture gate is caught by its schedule and not by the
  comparison with the accesses.
* After the build only a comment in ``flow/clock_tree_top.tcl`` changed, but
  that changes the stage hash, so make will redo the top from the clock tree
  on.
