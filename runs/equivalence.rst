Equivalence of the stitched netlists
====================================

Both levels are now proved equal to their RTL by the equivalence checker,
each on its last netlist through global placement with the scan chains
stitched (``5_stitch.v``). The tile's proof existed already and runs in CI.
The top's proof is new, and both run in ``make signoff`` among the own
checks. Sign-off's own RTL check leaves 639 of the top's 20,472 compare
points (the pair products) and 623 of the tile's 5,911 (the lanes' sine and
cosine) to random cycles, and these proofs cover them.

The runs below were made in the build folder ``/var/cache/alpheratz/b_eq``,
which holds release 1.1's build, built at 0e1139d and released as b3be618.
The tile was run at b3be618 with the commands of ``make tile-equivalence``
and a copy of its job at 4 threads instead of 8. The top and the negative
case were run with ``make test-equivalence`` at 7c6a686. The reference that
7c6a686 writes for the tile is byte for byte the one of b3be618.

What is proved
--------------

Each proof reads the RTL as a flat word-level reference and the stitched
netlist with its scan outputs removed from both sides, since the RTL ties
them low. ``scan_en`` is held at 0, so the scan multiplexers and the clock
gates' test enable stand still. Registers are free, which means the checker
relates them itself instead of pairing them by name, and the netlist must
behave as the RTL does from some start state of the RTL for each of its own
start states. Tap cells are the only cells dropped (966 in the tile, 9,952 in
the top).

At the top, ``cfo_tile`` is a black box in the reference as it is in
synthesis. The eight tiles and the five SRAMs are compared at their pins. The
value of each output pin of a box is a free input on both sides, and each
input pin is a compare point. The synthesis stages of each level guide the
search. At the top, the stages instantiate the tile without declaring it, so
the job's copy of each stage gets the box's declaration. Without it the
stages were left out and the proof ended with no answer after 678 s.

Every compare point of both levels was proved, with none left open and none
resting on simulation:

=======================  ==========  ==============
Item                     Tile        Top
=======================  ==========  ==============
output port bits         208         1,060
box pins (tiles, SRAMs)  0           1,813
clock gate pins          18          36
compare points proved    226 of 226  2,909 of 2,909
undecided                0           0
registers, each side     1,907       5,878
proof wall time          54.4 s      18.0 s
CPU time                 94.9 s      41.2 s
peak memory              1,090 MB    848 MB
threads                  4           4
=======================  ==========  ==============

The register counts include the clock gates' latches (6 in the tile and 12 at
the top). The compare points are not counted as sign-off counts them, because
a free register is not a compare point of its own. The registers enter the
proof through the relation that the checker finds between the two sides.

How the levels compose
----------------------

The whole top proved in 18 s against a budget of 1,800 s, so no unit needed a
job of its own. The estimator, the NCO, the packet node, the register file and
the strips are proved together in the one flat job. The two proofs compose
at the tile's pins. The top's proof shows that the top netlist drives every
input pin of each ``u_tile*`` instance as the top RTL does, given the same
values on the tiles' outputs. The tile's proof shows that the tile netlist
gives the outputs of the tile RTL from the same inputs. Together they give the
macro with the tile's stitched netlist in every instance, equal to the RTL of
the whole macro with ``scan_en`` low. The tiles' ``scan_out`` pins feed only
scan inputs of the top's chains, which are not read while ``scan_en`` is low.

Negative case
-------------

``make test-equivalence`` copies the top's ``5_stitch.v``, changes the
``AND2x2`` instance ``_43962_`` into an ``OR2x2`` by ``sed``, and runs the same
job on the copy. The gate lies in the adder of the NCO's start phase for
tiles 2 and 6. The test passes only if the proof ends with exit 1 and names a
``tile_phase`` pin of tile 2 or 6 as the failing compare point. It failed
with exit 1 after 233 s, naming ``u_tile2.tile_phase[23]``. The runner
printed::

    PASS  the proof fails, at a compare point matching u_tile[26]\.tile_phase\[

The difference was found by a run of 4,252 cycles. The whole target took
262 s, with the top's own proof and reference first.

We tried a changed gate in the pair product first (``AND2x2`` ``_41721_`` in
the cone of ``u_est.u_capture.u_pair.product_ii[5]``). That proof failed too,
but with no answer (exit 2) after 657 s and no compare point named. The
checker found no relation between the registers once one of them was wrong,
and the difference cannot reach a port in a short run. With the reset named
it again ended with no answer after 811 s. A fault in the pair product
therefore fails the gate, but its report does not point at it.

Time and CI
-----------

The top's proof and its reference take about 19 s, and the tile's about 55 s
at 4 threads. The tile's committed job pins 8 threads, and ``make signoff``
runs it that way. It was not measured at 8 threads here. The top's proof was
not added to CI, because CI runs its steps one after another and would grow
by those 19 s.

What is not checked
-------------------

* The proofs stop at ``5_stitch.v``. The clock tree, the hold and setup
  repair, the trim and the ECO after it change the netlist again, and the
  routed ``final.v`` of either level is not proved.
* The scan path itself is not proved. The scan shift simulation covers it.
* The test-equivalence instance name belongs to release 1.1's netlist. After
  a new synthesis the test fails at its ``grep`` until another gate is named.
* The checker's guard against pulses on clocks is best effort, and no clock
  crossing is judged (the macro has one clock).
* The top's reference holds one x, in the estimator's update of ``freq``
  for the case of neither a manual nor a loop update, where ``freq`` holds
  instead. The netlist had to agree for every value of it.
* ``make signoff`` was not run end to end with the two proofs among its own
  checks. Each target was run on its own.
