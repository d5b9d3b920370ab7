Metal-only ECO: layout stages
=============================

Release 1.3 changes the top by a metal-only ECO on the routed base. The
edit list only moves pins between nets (spare gates' inputs and outputs,
reconnected sinks, cut gates' inputs tied off), so the layout work is to
rewire the nets whose pins changed and to leave every other wire, cell and
base layer exactly as signed off. The steps and checks are make targets
of ``eco/eco_layout.mk``, and write to ``build/alpheratz_cfo_eco``:

=================  ===========================================  ==========================================================
Target             Reads                                        Writes
=================  ===========================================  ==========================================================
``eco-apply``      ``build/alpheratz_cfo/final.odb``, the edit  ``patched.def`` and ``patch_nets.txt`` (every net whose pin
                   list ``ECO_EDITS`` (``eco/edits.json``)      set changed, new nets included)
``eco-route``      ``patched.def``, ``patch_nets.txt``          ``scratch.def``, ``scratch_routed.def``, ``spliced.def``
``eco-final``      ``spliced.def``                              ``9_splice.odb``, ``final.odb``, ``final.def``, ``final.v``,
                                                                ``final.spef``, ``final.gds`` (tile merged), reports
``eco-wires``      base and ECO ``final.def``, patch nets       pass or fail, and the nets rerouted
``eco-timing``     base and ECO ``final.v`` and ``final.spef``  ``timing/{base,eco}/MODE_CORNER.txt`` and the worst paths
                                                                through each patch net
``eco-layers``     base and ECO ``final.gds``                   ``reports/layers_changed.tsv``
=================  ===========================================  ==========================================================

``flow/eco_apply.tcl`` disconnects and connects pins only. It stops when
a named pin is not on the net that the list says it comes from, when a new
net already exists, or when any cell was added, removed, moved or resized.

``scripts/eco_route.py scratch`` then writes a DEF in which every net but
the patch nets is a special net. Its regular wiring becomes special shapes
of the same geometry: each segment is a rectangle of the layer's LEF width
with both ends extended by half a width, as a regular wire's are, and the
router's patches and the vias stay as they are. The clock nets are held
the same way. The patch nets keep their pins and lose their old wiring.
The router never touches a special net, so a scratch session that reads
this DEF runs ``global_route`` and ``detailed_route`` on M2 to M7 and
routes the patch nets alone. The layout tool read the scratch DEF and
routed it without a crash, so no open tool had to stand in. ``splice`` copies the patch nets'
new wiring into ``patched.def`` and keeps every other line as it stood.
``eco-final`` reads that DEF into a fresh database and runs the base's own
``flow/final.tcl`` on it (``ROUTED=9_splice``), then the extraction and the
tile merge as the Makefile's final stage does. The scratch routing runs at
4 threads (``ECO_THREADS``), fixed because routing follows the count.

``scripts/eco_wires.py`` compares the ECO's DEF with the base's. Every
cell must keep its master, place and orientation, the supply nets and
pins must be the same, and every net that is not a patch net must have
exactly the same shapes (compared as sets, so the order of the statements
does not matter). It lists the nets rerouted. ``make test-eco-wires``
moves one segment of a held net by 36 nm and the check must fail.

Runs
----

The base of 1.3 was not built in this build (a copy of the 1.2 release
build), so none of the runs below is the release's ECO. The first two move
pins of the 1.2 top onto other or new nets. They break its function and
only try the machinery.

* Synthetic (``build/eco_synthetic``): two sinks in the packet node swapped
  between ``_00002_`` and ``_00003_``, and two sinks of ``_00010_`` moved to
  a new net ``eco_synthetic_0``.
* Rehearsal (``build/alpheratz_cfo_eco``): the 38 pin moves of a trial patch
  of the packet node, each to the net it names or, where it names a patch
  gate's output, to a new net ``eco_rehearsal_K`` with no driver, since the
  1.2 base has no spare gate to drive it.
* Mapped (``build/eco_mapped``): the mapper's edit list as it stood at
  00:39 (``map/edits.json`` of its ECO build, 20 spare gates, 38 pins
  moved, 4 gates cut out) on the spare base it was mapped to (its
  ``spare_base/final.def``, with 784 spare cells and no revision cells).
  This run used 1 thread (``ECO_THREADS=1``), since a sign-off run held
  the other three.
* Revision (``build/eco_rev``): the mapper's list of 00:58 (16 spare gates,
  38 pins moved, 4 gates cut out, the revision bits 0 and 1 moved between
  their tie cells) on its base with spare and revision cells
  (``base_rev/final.def``), at the fixed 4 threads. This list names
  flattened instances and nets with bare brackets, which the database
  escapes, so ``flow/eco_apply.tcl`` now tries the escaped name as well
  (44f5ef1).

Both mapped bases came as DEFs only. Each was read into a database first
(``flow/eco_final.tcl``) and its parasitics extracted for the timing. All
four runs ran in this worktree's build (``/var/cache/alpheratz/b_route``).

==================================  ==========  ============  ===============  ===============
Figure                              Synthetic   Rehearsal     Mapped           Revision
==================================  ==========  ============  ===============  ===============
pin changes                         4           38            109              103
patch nets (new)                    4 (1)       15 (6)        61 (20)          58 (16)
nets held as special                47,036      47,030        47,666           47,721
global route, wall                  0.97 s      1.31 s        3.18 s           1.37 s
detailed route, wall                6.82 s      9.46 s        14.85 s (1 th.)  8.03 s
router violations, last round       0           0 (2 first)   0 (6 first)      0 (6 first)
patch nets' wire, base to ECO       n/a         93 to 111 um  504 to 1,865 um  469 to 2,047 um
vias of the new wiring              32          266           1,366            1,128
``check_drc`` of the final stage    0           0             0                0
``eco-wires``                       PASS        PASS          PASS             PASS
nets rerouted                       4           15            61               58
cells moved or resized              0           0             0                0
whole ECO, edit list to GDS         1.8 min     3.0 min       3.0 min          2.3 min
==================================  ==========  ============  ===============  ===============

The mapped ECOs' new wiring lies mostly on M5 and M7 (1,085 and 523 um in
the revision run), because half of that run's 16 gates sit 33 to 120 um
from the logic they serve (the mapper's distances). The patch nets include
the tie nets of each spare group whose gates are taken (6 in the revision
run), each rerouted whole, and there the two revision nets. A net that
loses all its pins (``_31540_`` in the mapped run) keeps its name with no
wiring.

The revision run's wiring check printed::

    cells: 705643 in the base, 705643 in the ECO, 0 moved or resized
    held nets compared: 47719
    nets rerouted: 58
    PASS  only the patch nets' wiring differs from the base

and the negative case on the rehearsal::

    moved a segment of _00001_ in build/flowtest/eco_wires/moved.def
    FAIL  net _00001_ rewired (1 of its 21 shapes gone)
    PASS  the wiring check stops on a moved wire

Layers changed
--------------

``scripts/gds_layers_changed.py`` hashes each layer of both GDS files up
the hierarchy and XORs (hierarchically, in KLayout) the layers whose
hashes differ. On the synthetic ECO the full XOR of all 41 layers and the
hashed one gave the same 10 changed layers, in 8.3 and 6.3 minutes.

On the synthetic ECO (``build/eco_synthetic/reports/layers_changed.tsv``):

=========  ========  ==============
Layer      Polygons  XOR area (um2)
=========  ========  ==============
M2         15        0.0138
V1         1         0.0003
V2         13        0.0042
M3         32        0.0979
V3         7         0.0030
M4         26        0.0408
V4         9         0.0052
M5         24        0.8469
V5         4         0.0031
M6         6         0.0091
=========  ========  ==============

M1 hashes differently because the ECO's GDS places other via cells, but its
XOR is empty, since the rerouted nets reach the same pins through the same
V1 pads. Every other layer, the 16 base layers among them, has an empty XOR. On
the rehearsal (``build/alpheratz_cfo_eco/reports/layers_changed.tsv``, 5.5
minutes) 12 layers changed, M2 to M7 and V1 to V6, with 10 to 301 polygons
each and M1 again empty. The base digest of the ECO's DEF and GDS equals
that of the base for the synthetic and the rehearsal runs. The mapped bases came without a GDS, so
their layers were read from the DEFs instead: in both runs the patch nets'
old and new wiring lie on M2 to M7 and their vias run from V1
(``VIA12``, whose pads are on M1) to V6. New ``VIA12`` pads at the spare gates' pins change M1
too, so the ECO's ``[frozen] layers`` must name M1 to M7 and V1 to V6.

Timing
------

``make eco-timing`` times the base and the ECO in sta, one corner and mode
a session, with the tiles by their Liberty views and each level's routed
SPEF. On the base it reproduces the release's sign-off figures (setup
+35.7 ps at SS, hold +1.2 ps at FF).

The synthetic and rehearsal ECOs left every summary figure of the base
unchanged to 0.1 ps. The mapped ECO against its own spare base
(``build/eco_mapped/timing``), WNS and TNS of setup and hold in ps:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Setup WNS, base      Setup WNS, ECO       Hold WNS, base       Hold WNS, ECO
=====  ======  ===================  ===================  ===================  ===================
func   SS      +37.6                +37.6                +15.7                +15.7
func   TT      +191.1               +191.7               +7.3                 +7.3
func   FF      +257.8               +257.9               +1.8                 +1.8
shift  SS      +6,009.0             +6,008.8             +21.3                +21.3
shift  TT      +6,128.2             +6,128.6             +13.6                +13.6
shift  FF      +6,192.8             +6,192.8             +6.2                 +6.2
=====  ======  ===================  ===================  ===================  ===================

TNS is 0 in every case.

Its patch nets add no miss. Their worst paths in mode func:

======  ===========================================================  ============================================================
Corner  Worst setup through a patch net                              Worst hold through a patch net
======  ===========================================================  ============================================================
SS      +61.3 ps, ``_25119_`` to ``u_packet.packet_writable``          +41.9 ps, ``_05791_`` to ``u_packet.malformed_count[7]`` SI
TT      +306.3 ps, same path                                         +25.7 ps, same path
FF      +447.2 ps, same path                                         +16.6 ps, same path
======  ===========================================================  ============================================================

The worst hold through a patch net is a scan link (SI) in both modes, so
shift gives the same figures.

The revision run misses setup at SS. Against its base
(``build/eco_rev/timing``):

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup WNS, base  Setup WNS, ECO   Hold WNS, base   Hold WNS, ECO
=====  ======  ===============  ===============  ===============  ===============
func   SS      +24.5            -5.2 (TNS -5.2)  +24.5            +24.5
func   TT      +163.5           +163.5           +11.9            +11.9
func   FF      +237.3           +237.2           +1.6             +1.5
shift  SS      +5,987.6         +5,987.6         +29.3            +29.3
shift  TT      +6,113.2         +6,113.1         +15.3            +15.3
shift  FF      +6,178.7         +6,178.7         +2.4             +2.4
=====  ======  ===============  ===============  ===============  ===============

The one failing end is ``u_packet.pkt_out_data[17]``, from
``u_packet.input_data[17]`` through ``_00368_``, which fell from +160.5 to
-5.2 ps. That net is the register's ``QN`` ahead of a chain of ten
buffers, and the list hangs two spare gates on it, ``spare_01_ao21_0`` and
``spare_03_nand2_0``, 80 and 97 um from their anchors. Its wire grew from
0.3 to 221 um, all of it driven by the ``SDFHx1`` itself. The router only follows
the list here: the cure lies in the mapping, a nearer spare, a tap behind
the buffer chain, or a spare ``BUFx2`` ahead of the far gates. Hold loses
0.1 ps at FF, and the worst hold through a patch net is +14.2 ps at FF
(``_05791_`` to ``u_packet.input_valid``).

Sign-off's own slack check was not run on any of these layouts.

Sign-off of the rehearsal
-------------------------

``signoff run signoff/alpheratz_cfo_eco.toml --only frozen,lvs,drc -j 3
--out build/so_rehearsal`` ran on the rehearsal layout, since no layout of
the release's ECO existed. It took 59 minutes, 49 of them in drc::

    PASS  frozen       5 of 5 items passed, 413 s
    PASS  lvs          7 of 7 items passed, 656 s
    PASS  drc          3 of 3 items passed, 3529 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
            note: 88036 markers lie in 15 rules that stock blocks break too, and are not judged

That is 16 more than the release run of 1.2 reported (88,020). Those
rules are not judged, and the markers were not compared one by one. The
middle points of 224 of the rehearsal's 247 new segments on M2 to M7 lie
on shapes of a checked window, so the deck did not see the other 23.
``[frozen]`` kept ports, pins, pin order, outline and base layers. The
configuration names no ``layers`` yet, so the metal was not held to a list.

Base digest
-----------

``scripts/base_digest.py`` records each level's cells from ``final.def``
(a hash of every instance's name, master, place and orientation, and for
each master its count and a hash of its instances) and a hash of each base
layer of ``final.gds``. The base layers are the layers below M1, since the
router puts M1 pads under its V1 cuts: well, fin, P_SUB, Gate, Dummy, GCut,
Active, Nselect, Pselect, LIG, LISD, V0, SDT, the Vt layers, SRAMDRC,
BOUNDARY, TEXT and the die area. The script checks these names against the
kit's ``asap7.lyp`` and stops on a GDS layer it does not know. The shapes
are hashed cell by cell and the instances by their cell's hash and
transformation, so the kit's cells are read once. ``make base-digest``
writes ``eco/base_digest_cfo_tile.json`` and
``eco/base_digest_alpheratz_cfo.json``, ``make check-base-digest`` compares
the rebuilt base with them and names the masters whose cells moved and the
layers that differ. On the 1.2 build a digest took 31 s for the top (707,906
cells of 98 masters, 16 base layers) and the tile's 77,683 cells of 82
masters about as long.

``make test-base-digest`` writes a digest of the top, moves one logic cell
by a site in a copy of its DEF, and the check must stop::

    moved _31525_ by one site in build/flowtest/base_digest/moved.def
    FAIL  INVx1_ASAP7_75t_L: a cell moved, turned or renamed
    PASS  the digest check stops on a moved cell

No digest is committed yet. The base of 1.3 (spare and revision cells)
was not built in this build, and a digest of 1.2 would only stop the check
on the first rebuilt 1.3 base.

Not checked
-----------

* None of these layouts is the release's ECO. The base of 1.3 was not
  built here, and the mapped runs' bases came from the mapper's trial
  build as DEFs, without GDS.
* The scratch session holds the clock nets by the LEF's spacing. Their
  non-default rule (72 nm spacing on M7) does not bind the new wires.
* A net whose pins all move keeps its name with no wiring. Neither the
  checks here nor sign-off's frozen check flagged one.
* Sign-off ran only frozen, lvs and drc, on the rehearsal, and drc on a
  sample of windows. The mapped and revision ECOs had no sign-off run,
  and no GDS XOR against their bases.
* The revision run's SS miss was not repaired, since the layout stages
  change no cell.
* The base side of the synthetic and rehearsal timing is the release
  build's own, timed once with the synthetic run's patch nets.
* No digest is committed, so ``make check-base-digest`` fails until
  ``make base-digest`` is run on the signed-off 1.3 base.
