Release 1.3 work: spare cells and the first metal-only ECO
==========================================================

Release 1.3 puts spare groups and revision cells into the base layers of
both levels, signs the base off, and then makes the first functional change
(a write to ``PKT_ERRORS`` clears the error counts, revision 2) as a
metal-only ECO on the routed top. Every figure below comes from the working
build of the commits named, rebuilt from synthesis at each level with the
thread count fixed in the settings (8). The clean-clone release runs are
in ``runs/release.rst``. The release run of f0fe302 rebuilt the same bases,
and gave the same patch, the same ECO layout and the same sign-off figures.

The base
--------

The spare stage (``flow/spares.tcl``, between global placement and scan
stitching) gives each level groups of 14 cells, at 1.5% of the standard-cell
area counted at global placement, shared over bins by cell area with the
largest remainder. The first top base of this kind (spare branch, 0cd0e45)
missed three targets, and two causes were found and fixed before the base
was signed off:

1. **The spectrum engine's clock gate.** The trim on the routed top read
   the spectrum engine's 1,464 registers 56.4 ps after the mean arrival::

       clock trim u_est.u_spectrum.u_clock_gate.u_cell/CLK   +56.4 ps, setup 37.8 ps, 0 delay buffers

   Its ``ICGx1`` took 86 ps from CLK to GCLK, because the tree stage had
   hung the two FFT SRAM gates (``u_fft0``, ``u_fft1``) straight on the
   gate's own output, 22 and 24 um away, as the feed whose arrival came
   nearest the SRAM pins' target. Release 1.2 had put them one level down.
   The revision cells changed the top's netlist, so its tree came out
   differently, and the search found that feed this time. The feeds behind
   another gate now stop below that gate's output
   (``flow/clock_tree_top.tcl``, af48c17).
2. **No spares at the south pins.** By cell area alone the south margin,
   which holds the packet node's input registers and header decode, got no
   group, and the mapper had to place 7 of 16 patch gates 80 to 120 um from
   their anchors. On one such base the ECO missed setup at SS by 5.2 ps
   (``u_packet.input_data[17]`` to ``pkt_out_data[17]``, 221 um of new
   wire). The top's stage now adds a group wherever a standard cell lies
   more than 40 um from every group (ec2b121): 11 groups more, 61 in all.

==================================  ===============  ===============  ===============
Top base                            0cd0e45          af48c17          ec2b121 (signed
                                                                      off)
==================================  ===============  ===============  ===============
Spectrum gate at the trim           +56.4 ps         +4.4 ps          +6.3 ps
Hold cells                          3,135            2,939            2,746
Flat insertion at SS                475.9 ps         409.1 ps         427.6 ps
Sign-off ``clocks``                 FAIL (port skew  not run          PASS
                                    55.8 of 47.05)
Spare groups, share at final        50, 1.26%        50               61, 1.55%
Largest distance, any cell          103.6 um         103.6 um         53.3 um
Patch gates' largest distance       119.7 um         119.1 um         71.0 um
==================================  ===============  ===============  ===============

Both levels were then signed off in full with ``--record``:

=====================================  ========================  ========================
Sign-off figure                        ``cfo_tile``              ``alpheratz_cfo``
=====================================  ========================  ========================
Verdict                                PASS, 27 passed           PASS, 29 passed
Setup at SS                            +51.6 ps                  +36.1 ps
Hold at SS, TT, FF (func)              +24.1, +13.5, +7.0 ps     +18.6, +10.0, +2.6 ps
Power at TT, workload                  9.870 mW                  112.72 mW
Hold cells                             327                       2,746
Cells without and with spares          19,187 and 19,537         41,711 and 42,565
Spare groups, share of cell area       25, 1.45%                 61, 1.55%
Largest distance to a complete group   12.5 um (limit 15)        20.7 um in the band (limit 25)
Scan chains, spare flops chained       2 of 780, 25 of 25        16 of 1,150 or 1,151 (through
                                                                 the tiles), 61 of 61
=====================================  ========================  ========================

The total is 195,207 cells without spares and 198,861 with them
(``make check-targets``). The revision cells are 16 tie cells in 8 pairs
beside the register file's read logic. ``ID`` reads ``0xCF0A0108`` on the
base in the locked testbench. ``make base-digest`` then wrote
``eco/base_digest_cfo_tile.json`` and ``eco/base_digest_alpheratz_cfo.json``
from this build.

The ECO
-------

``make eco-final`` runs the whole ECO on the base: the patched copy
(``make eco-sources``), synthesis with the spare kinds only, the patch, the
mapping, the digest check, the pin changes, the scratch routing and the
splice, and the base's final stage on the result.

====================================  =======================================================
Step                                  Result
====================================  =======================================================
ECO synthesis                         the patched RTL in NAND2x1, NOR2x1, XOR2x2, INVx1,
                                      AOI21x1, OAI21x1, AO21x1 and BUFx2 (with registers, clock
                                      gates and ties)
Compare points that differ            38 of 8,760 (16 ``malformed_count``, 16
                                      ``dropped_count``, 3 ``malformed_cause``,
                                      ``packet_writable``, ``ID`` bits 8 and 9)
Patch                                 16 gates (AO21 3, INV 4, NAND2 5, NOR2 3, XOR2 1) and 38
                                      pins reconnected, against 365 gates in the new netlist's
                                      fan-in cones of those points; 4 base gates cut out
Parts of the patch                    reset or clear: 4 gates and 35 pins; revision: two pin
                                      moves, no gate; ``header_writable`` with 0x0D: 12 gates
Check of the patch                    8,760 of 8,760 points equal on fresh words, 38 of 38 by
                                      SAT, patched base proved equal to the ECO synthesis
Mapping (limit 80 um, the largest     15 spares and one cut-out inverter in place; largest
spacing of neighbouring groups)       distance 71.0 um, mean 24.5 um
Base digests                          both levels equal to the committed digests
Pin changes                           103, on 59 patch nets
Scratch routing                       59 nets on M2 to M5, 5 s of detailed routing, no router
                                      violation
Wiring check (``make eco-wires``)     PASS: only the patch nets' wiring differs, no cell moved
Layers changed (``make eco-layers``)  M2 to M7 and V1 to V6 in the XOR; M1, V7, M8, V8, M9
                                      and every base layer unchanged
====================================  =======================================================

New wires stay on M2 to M5. M6, M7, V5 and V6 still change, because the old
wires of the patch nets come off wherever they ran. The XOR finds no M1
shape changed, since each new VIA12's M1 enclosure lies on its pin, but
sign-off's ``frozen`` counts the 59 new VIA12s as changes on M1. The first
ECO sign-off, with M1 in ``[frozen] layers``, failed on them::

    FAIL  frozen       10 of 11 items passed, 431 s
            fail layer/M1: 59 changes: _00367_ (VIA12 new at 131.247 90.027), ...

So the configuration keeps V7, M8, V8 and M9.

Timing before sign-off (``make eco-timing``, the flow's timer on each
layout's extraction, tiles by their views):

=============================  =================  =================
Mode, corner                   Base               ECO
=============================  =================  =================
func SS: setup, hold           +36.1, +18.6 ps    +36.1, +18.5 ps
func TT: hold                  +10.0 ps           +10.0 ps
func FF: hold                  +2.7 ps            +2.3 ps
shift FF: hold                 +4.7 ps            +4.3 ps
=============================  =================  =================

The own proofs (``make eco-equivalence``, ``scan_en`` held at 0):

- The patched RTL against the ECO synthesis: EQUIVALENT. Before stitching
  the tiles' scan outputs drive the top's, so the netlist's copy has those
  tile pins open, as the reference has.
- The ECO synthesis against the routed ECO netlist: EQUIVALENT, register by
  register. All 14,656 compare points were proved, with 5,883 registers
  paired, 1,060 outputs and 1,813 box pins. The routed copy keeps the 15
  spares in use and the tie cells, and takes out the unused spares and the
  scan inputs.

The ECO configuration (``signoff/alpheratz_cfo_eco.toml``: the base's
locked limits, the patched RTL and bench, and ``[frozen]`` against the base's
final DEF) was first signed off with ``files.synth`` set to the ECO's
synthesis in the spare kinds::

    PASS  frozen       10 of 10 items passed, 510 s
    ERROR equiv        5 of 6 items passed, 1114 s
            error registers: 352 of 5920 registers' next states are undecided:
            u_est.u_capture.u_pair.product_ii[10], ... and 347 more
    SIGNOFF FAIL alpheratz_cfo_eco (not signed off): 29 passed; failed: equiv

The undecided points were the pair products (132), the window sums (40),
four capture words and the FFT butterfly's multipliers (176), which that
synthesis builds from NAND2, NOR2, XOR2 and AO21 alone, while the routed ECO
keeps the base's full adders. A run of ``equiv`` alone with ``patience = 4``
took 2,612 s and left the same 352 points undecided. The patched RTL was
therefore synthesized a second time with the base's settings and cells
(``make eco-synth-full``), and ``files.synth`` names that netlist. Against
it, ``equiv`` alone passed all 6 items in 58 s. The patch still comes from
the spare-kind synthesis, and the own proofs cover that one.

The full sign-off with ``--record`` then gave
(``runs/signoff_alpheratz_cfo_eco.txt``)::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed, 226 s
    SIGNOFF PASS alpheratz_cfo_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` counted no cell added, removed, resized or moved and 59 nets
rerouted, which are exactly the patch nets. Ports, pins, pin order, outline,
base layers, clock tree and V7 to M9 are unchanged. Setup at SS was
+36.1 ps, hold +18.5, +10.0 and +2.2 ps at SS, TT and FF in both modes, and
power 112.74 mW. Flat timing of the ECO at SS gave 427.7 ps of insertion
(base 427.6 ps) and 37.0 ps of skew. The hand-off views, written from the
ECO's layout, matched it within 10 ps at every port and corner
(``make check-handoff-views``).

Rehearsal on the tile
---------------------

``make rehearsal`` rebuilds the next-state cone of
``g_lane[3].u_lane.cosine[1]`` on tile spares. The cone is the first
register's, in name order, whose three gates are all of spare kinds and each
drives only the next one (two AO21 and an INV). ``scripts/eco_map.py
--spares-only`` mapped them onto ``spare_04_inv_0``, ``spare_04_ao21_0``
and ``spare_03_ao21_0``, at 3.4, 4.3 and 9.4 um from their anchors. The
three old gates were cut out with their inputs tied to ``spare_04_tie_low``.
This gave 18 pin changes and 13 patch nets, and the wiring check passed.

``make rehearsal-signoff`` (``--only frozen,equiv,rtl,lvs,drc,slack``, its
own ``--out``) gave::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        30 of 30 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed

``frozen`` counted no cell added, removed, resized or moved, and 13 nets
rerouted. Setup at SS was +51.6 ps and hold at FF +7.0 ps, as on the base.
The deck ran on 36 of the tile's 48 windows. ``rtl`` left 392 of 4,837
compare points to random cycles, the rehearsal's register among them, so
that register rests on ``equiv`` against the base's synthesis netlist, which
proved it. The rehearsal is not released.

What failed or was not checked
------------------------------

- The release run of f0fe302 could not declare 1.3: on its build
  ``make clock-power`` failed on a script error, fixed in 7c47f8b, whose
  release run declared it (``runs/release.rst``).
- At the packet node's copy that takes a write, no dropped word or
  malformed packet can be counted at the clear's own edge, because the
  write's last word holds the input register then. The bench meets the
  nearest case (an error right behind the write, counted one edge later).
  That the clear wins at its own edge is shown only by the RTL's priority
  and the proofs, not by a run.
- Hold at FF stays thin: +2.6 ps on the base, +2.3 ps after the ECO.
- The patch's candidate cut points come from simulation. Only the final
  proofs make them sound, and a wrong cut point would show up as a failed
  proof, not as a smaller patch.
- The mapper's limit is derived from the largest spacing of neighbouring
  groups (80 um at the top). Gates near the south pins still travel 50 to
  71 um.
