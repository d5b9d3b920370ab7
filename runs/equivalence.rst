Equivalence of the stitched and routed netlists
===============================================

Each level is now proved in two steps, so that the netlist in the GDS is
proved equal to the RTL. The stitched netlist (``5_stitch.v``, scan chains in
place after global placement) is proved equal to the RTL with the registers
free, as before. The routed netlist (``final.v``, after the clock tree, the
scan reorder, the timing and hold repairs, the clock trim and the ECO) is
then proved equal to the stitched one, with every register paired with the
register of the same name. Both steps hold ``scan_en`` at 0.
``make tile-equivalence-routed`` and ``make top-equivalence-routed`` run both
steps of their level, and ``make signoff`` runs them among its own checks.

In the tile's sign-off run on this build (``cfo_tile/signoff.txt`` in the
build folder), the RTL check leaves 444 of 5,143 compare points to 20,000
random cycles. These proofs cover them, on the netlist that is built.

Runs on the 1.2 work
--------------------

The runs below were made at f1f99d1 in the build folder
``/var/cache/alpheratz/b_eq2``, a copy of the build of 9a2adbf (the 1.2 work),
with ``THREADS=8`` given to make as that build was made, and every proof on
3 threads. The commands were::

    make tile-equivalence-routed THREADS=8
    make top-equivalence-routed THREADS=8
    make test-equivalence-routed THREADS=8
    make test-equivalence THREADS=8

Every compare point of both steps was proved at both levels, with none left
open and none resting on simulation:

=============================  ==============  ================
Item                           Tile            Top
=============================  ==============  ================
stitched to RTL, points        226 of 226      2,924 of 2,924
routed to stitched, points     6,806 of 6,806  26,388 of 26,388
of these, output bits          208             1,060
of these, box pins             0               1,813
of these, register inputs      6,598           23,515
registers paired by name       1,651           5,883
registers renamed or cloned    0               0
registers left unpaired        0               0
stitched proof wall time       25.0 s          21.5 s
routed proof wall time         1.5 s           2.6 s
routed step, with its copies   4.2 s           35.6 s
whole target                   36.5 s          79.8 s
=============================  ==============  ================

The register counts include the clock gates (6 in the tile, 17 at the top).
In the routed step every input pin of a register or clock gate is a compare
point of its own, which gives four for each scan register and three for each
clock gate. The wall time of the tile's stitched proof varied between runs
on the same inputs (57.7 s, 21.1 s and 25.0 s). The whole target includes
the RTL reference and the stitched proof, since the routed target depends on
the stitched one. The routed step alone was timed by running its command
from the target by hand. Most of the top's goes into copying its 31 MB
netlist without its fill cells.

Release run
-----------

The release run of 72dd314 (``runs/release.rst``, Release 1.2) ran all four
proofs among its own checks on the netlists of the slot tile and the top
built on it. Each ended ``EQUIVALENT`` with every compare point compared:

=============================  ==============  ================
Item                           Tile            Top
=============================  ==============  ================
stitched to RTL, points        232 of 232      2,924 of 2,924
routed to stitched, points     6,372 of 6,372  26,388 of 26,388
registers and gates paired     1,543           5,883
stitched proof wall time       19.6 s          18.7 s
routed proof wall time         1.0 s           2.1 s
=============================  ==============  ================

The counts come from each job's ``report.json`` in the release build
folder. The tile has 1,535 registers and 8 clock gates with the symbol
slots, where the 1.2 work had 1,645 and 6. The negative tests are not part
of the release run. Run afterwards on the working tree's build of the same
layout (``make test-equivalence-routed`` and ``make test-equivalence``),
the rule picked other gates than on the 1.2 work's netlists, and each proof
failed at its register::

    changed _26194_ from XNOR2x2_ASAP7_75t_L to XOR2x2_ASAP7_75t_L, in the cone of \g_lane[7].u_lane.table_phase[9]$_DFF_P_
    changed _43439_ from XOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_L, in the cone of \u_nco.tile_phase[71]$_DFF_P_
    PASS  the proof fails, at a compare point matching u_tile[26]\.tile_phase\[

What the layout changes
-----------------------

The routed netlists were compared with the stitched ones by instance name.
No register or clock gate was renamed, added or removed, and the clock tree
cloned no clock gate. The layout resized cells and added and removed buffers:

=====================================  ======  =======
Instances                              Tile    Top
=====================================  ======  =======
fill cells added                       56,127  654,648
hold buffers added (``hold*``)         330     3,161
repair buffers added (``rebuffer*``)   47      5,005
slew, load and length buffers added    1       848
clock tree buffers added               75      481
port buffers added                     212     50
buffers and inverters removed          79      681
cells resized, same name               1,122   6,251
scan registers resized                 309     1,484
clock gates resized                    6       5
=====================================  ======  =======

The tap cells (966 in the tile, 9,952 at the top) and the tie cells are the
same on both sides. The fill and tap cells have no pin connected, so the job
copies leave them out and count them. Every other cell is read through its
Liberty function, and the proof stops at anything it would otherwise drop or
guess. The clock tree's buffers and the resized clock gates are therefore
read through, and the clock pin of each register is compared like any other
input pin.

``scan_en`` must be held at 0 at the top. The clock tree stage reorders the
top's chains by clock leaf (1,977 links across leaves before, 419 after, and
82 link buffers taken out), so many SI pins are driven by another register
than in the stitched netlist. A run of the top's routed job without the
constant failed at the data pins of reordered registers (for example
``in_data_q[1018]``), as it must. The scan outputs are taken off both sides,
since the reorder may end a chain at another register. The scan shift
simulation of the final netlists covers the chains.

Negative cases
--------------

Each negative case copies a netlist, changes one gate and runs the same job on
the copy. The gate is picked by a rule on the current netlist: the cone of a
named register is searched back from its D pin, and the first cell that has
a twin of the other function with the same pins is swapped for that twin.
If the register or such a gate is not found, the target fails. A case passes
only if the proof ends with exit 1 and names the expected compare point.

=============  ===================================  =========================  ======================================  ======
Case           Register of the rule                 Gate changed               Failing points reported                 Proof
=============  ===================================  =========================  ======================================  ======
top, stitched  ``u_nco.tile_phase[71]``             ``_44630_`` XOR2 to XNOR2  ``u_tile2.tile_phase[23]``              84.3 s
tile, routed   ``g_lane[7].u_lane.table_phase[9]``  ``_25843_`` XNOR2 to XOR2  data pin of that register               1.0 s
top, routed    ``u_nco.tile_phase[71]``             ``_44630_`` XOR2 to XNOR2  data pins of ``u_nco.tile_phase[167]``  2.7 s
                                                                               and ``u_nco.tile_phase[71]``
=============  ===================================  =========================  ======================================  ======

``make test-equivalence`` runs the first case and ``make
test-equivalence-routed`` the other two. The gate ``_44630_`` drives both tile 2's and tile 6's copy
of bit 23 of the start phase, so the top's routed case names both registers.
The targets took 139 s (``test-equivalence-routed``, with both levels' positive proofs first)
and 120 s (``test-equivalence``, with the top's stitched proof first).

The guards were tried once each on the tile. With the register
``phase[0]``, whose D pin is reached through buffers alone, the picker
printed ``FAIL  no gate with a twin in the cone of \phase[0]$_DFF_P_ (2 cells
searched)`` and exited 1 without writing a netlist. The must-fail runner
given the unchanged routed tile printed ``FAIL  the proof ended with exit 0,
not 1`` and exited 1.

The former ``test-equivalence`` named the instance ``_43962_`` of release
1.1's netlist. In the 1.2 netlist that name belongs to an ``INVx3``, so the old
target failed at its check of the changed netlist.

Make and the layout stages
--------------------------

On the first make call in the new working tree, make extracted the top's
``9_route.spef`` again, because ``flow/extract.tcl`` had been checked out after
the SPEF was written. The new SPEF differs only in its ``*DATE`` line, but that
changed the stamp of the clock trim, so make redid the trim, its extraction
and the ECO (about three minutes). Their databases (``9_trim.odb``,
``9_eco.odb``) came out byte for byte equal to those of
``/var/cache/alpheratz/build``, and ``final.stamp`` did not change, so
``final.v``, ``final.odb`` and the GDS were not rebuilt. Later calls redid no
stage.

How the levels compose
----------------------

The top's two proofs show that the routed top drives every input pin of each
``u_tile*`` instance and each SRAM as the top RTL does, given the same values
on the boxes' outputs. The tile's two proofs show that the routed tile gives
the outputs of the tile RTL from the same inputs. Together they give the
macro as built, with the routed tile in every instance, equal to the RTL of
the whole macro with ``scan_en`` low. The tiles' ``scan_out`` pins feed only
scan inputs of the top's chains, which are not read while ``scan_en`` is low.

Stitched netlists of release 1.1
--------------------------------

The first proofs of the stitched netlists were made on release 1.1's build
(built at 0e1139d, released as b3be618) in ``/var/cache/alpheratz/b_eq``, on
4 threads. The tile's 226 compare points were proved in 54.4 s at b3be618 and
the top's 2,909 in 18.0 s at 7c6a686, with 1,907 and 5,878 registers. The
negative case of that build changed ``_43962_`` from AND2 into OR2 and failed
at ``u_tile2.tile_phase[23]`` after 233 s.

A changed gate in the pair product (``AND2x2`` ``_41721_`` in the cone of
``u_est.u_capture.u_pair.product_ii[5]``) also failed the stitched proof, but
with no answer (exit 2) after 657 s and no compare point named. The checker
found no relation between the registers once one of them was wrong, and the
difference cannot reach a port in a short run. With the reset named it again
ended with no answer after 811 s. A fault in the pair product therefore fails
the gate, but its report does not point at it. This case was not run again on
the 1.2 work.

What is not checked
-------------------

* The scan path itself is not proved. The scan outputs are off both sides and
  the SI pins are not read with ``scan_en`` low. The scan shift simulation
  covers the chains.
* A fault in the pair product ends the stitched proof with no answer, as
  above. The routed step pairs registers by name and would name such a fault
  at once, but only one that the layout brought in.
* The checker's guard against pulses on clocks is best effort, and no clock
  crossing is judged (the macro has one clock).
* The top's reference holds one x, in the estimator's update of ``freq`` for
  the case of neither a manual nor a loop update, where ``freq`` holds instead.
  The netlist had to agree for every value of it.
* The routed step reads the libraries at SS alone. A cell whose function
  differed between corners would not be seen.
* ``make signoff`` was not run end to end with the four proofs among its own
  checks. Each target was run on its own. CI runs the tile's stitched proof
  as before, now on 3 threads, and none of the routed proofs or negative
  cases, since CI builds only through placement.
