Alpheratz-CFO interface
=======================

This document gives what is seen at the ports and registers of both levels,
in enough detail to verify the block from it. The arithmetic behind the data
and the estimates is in :doc:`plan`. Cycle counts refer to rising edges of
``clk``: a value "sampled at edge e" is the value on the pin just before edge
``e``, and "cycle n" is the time between edges ``n`` and ``n + 1``.

Macro ports
-----------

``S = 8 * LANES`` (64). Every port is registered next to its pin.

=====================  =====  ======  =====  ========================================================
Port                   Dir    Width   Edge   Function
=====================  =====  ======  =====  ========================================================
``clk``                in     1       south  the only clock
``rst_n``              in     1       south  synchronous reset, active low
``in_valid``           in     1       west   beat valid
``in_data``            in     16*S    west   symbol k in bits 16k+15..16k, Q high byte, I low byte
``out_valid``          out    1       east   ``in_valid`` 9 cycles later
``out_data``           out    16*S    east   derotated symbols, same layout, each bit at its input's y
``pkt_in_valid``       in     1       south  packet word valid
``pkt_in_first``       in     1       south  first word of a packet (header)
``pkt_in_last``        in     1       south  last word of a packet
``pkt_in_data``        in     32      south  packet word
``pkt_out_*``          out    as in   north  the chain's output, each above its input
``scan_en``            in     1       south  scan shift enable, 0 in mode ``func``
``scan_in``            in     16      south  scan chain inputs
``scan_out``           out    16      south  chain outputs, inverted after an odd length
=====================  =====  ======  =====  ========================================================

Port budgets in ``func``: data in and out 330 ps each, packet chain and
``rst_n`` 376 ps, all counted from the mean clock arrival at the port
registers. In ``shift`` every port has 35% of the 10 ns period.

While ``scan_en`` is high every clock gate is open, the SRAMs' and the
tiles' symbol slot gates included, so in ``shift`` each SRAM and every slot
register is clocked on every edge. In ``func`` an SRAM is clocked only in the
cycles in which its enable is high, and a tile's two symbol slots on every
other edge, in turn.

Data stream
-----------

A beat presented with ``in_valid`` high in cycle ``n`` leaves with
``out_valid`` high in cycle ``n + 9``. The output repeats the input's valid
pattern exactly, with no gaps added or removed. ``out_data`` in a cycle with
``out_valid`` low is not specified. The stream has no back-pressure: every
beat presented outside reset is taken.

Symbol ``m`` of a polarization (``m = 0..S/2-1``; X is symbols 0 to
``S/2-1``, Y the rest) in valid beat ``n`` is rotated by
``phase(n) + m * freq``, where ``phase(n)`` is the NCO's phase when the beat
passes it. ``phase`` is 0 after reset and advances by ``(S/2) * freq`` on every
valid beat. The rotation is ``(I + jQ) * exp(-j * 2*pi * lane_phase / 2^24)``
with the table, rounding and saturation of :doc:`plan` (section Lane
arithmetic).

Reset
-----

``rst_n`` reaches every register through a tree three edges deep. A register
updated at edge ``e`` is in reset when ``rst_n`` was sampled low at edge
``e - 3``. The minimum assertion is 16 consecutive edges; shorter pulses are
not supported.

================================  ======================================================================
Item                              Behaviour
================================  ======================================================================
data stream                       A beat sampled at edge ``e`` is taken when ``rst_n`` was high at edge ``e - 3``. It reaches the east pins only if ``rst_n`` was high at every edge from ``e - 3`` to ``e + 5``; otherwise it is lost and no ``out_valid`` is given for it.
``out_valid``, ``pkt_out_valid``  0 in the cycle after every edge at which their register is in reset, and 0 until the first beat or word taken after reset arrives.
NCO                               ``phase`` and ``freq`` are 0; the frame counter is 0 in the first cycle after the last edge in reset.
estimator                         as a restart (below); counters are 0
registers                         the reset values of the register map
packet node                       drops its input until the next first word; a packet in flight is cut short and not sent on
================================  ======================================================================

The first beat or packet word that can be taken after reset is the one sampled
at edge ``r + 3``, where ``r`` is the first edge at which ``rst_n`` is sampled
high.

The estimator restart (``CONTROL.RESTART``) is a second, narrower reset: it
stops the spectrum engine and clears the period and window sums, the
acquisition check, the integrator, the stage and the estimate registers
(``EST_*``, ``PEAK_POWER``, and ``STATUS`` apart from bit 10). A pending
manual word stays pending and is applied at the next frame start (``STATUS``
reads ``0x00000400`` right after the restart). ``freq``, the configuration
registers, ``FRAMES``, ``DISCARDS``, the packet counters and the data stream
are untouched. Its clears take effect at the edge after the one at which the
write is applied, and the first window after it is that of the next frame
start. A restart while ``rst_n`` is low has no effect beyond the reset.

Packets
-------

Configuration and status travel in packets on a 32-bit chain that enters on
the south edge and leaves on the north edge, passing through the four stacked
copies of the macro. A word presented in cycle ``n`` leaves in cycle
``n + 2``, unless it is dropped, in which case ``pkt_out_valid`` is 0 in that
cycle. The chain has no back-pressure.

Every packet is two words, a header and a data word:

=========  =========  ==========================================================
Word       Bits       Content
=========  =========  ==========================================================
header     31..28     opcode: 1 read, 2 write, others unknown
header     27..24     hop count
header     23..16     register address
header     15..0      tag, passed on unchanged
data       31..0      write data; for a read, replaced by the register's value
=========  =========  ==========================================================

Hop count. Every copy decreases the hop count of every header it passes. A copy
takes a packet whose hop count arrives as 0, and sends it on with the hop
count 15 (all ones). A header arriving with a hop count of ``h > 0`` leaves
with ``h - 1``, so a packet for copy ``c`` is sent with hop count ``c``, and a
packet with a hop count of 15 is taken by none of the four copies.

Framing. A frame opens with a word that has ``pkt_in_first`` high and closes
with a word that has ``pkt_in_last`` high (a word with both is a one-word
frame). Only words inside a frame are passed on. A word outside a frame is
dropped and counted in ``PKT_ERRORS.DROPPED``. A frame also ends, as
malformed, when a cycle with ``pkt_in_valid`` low falls inside it (a gap), or
when a new first word arrives before its last word; the words already passed
on stay passed on, and the next copy sees the same gap or restart. A copy
that leaves reset is outside a frame.

Taking a packet. For a taken read, the copy replaces the data word by the
value of the addressed register at the edge at which the data word enters the
copy's output register. For a taken write, the copy applies the write at the
edge at which the last word enters its output register, and only if the packet
is well formed: first to last with no gap, exactly two words, a known opcode
and a writable address. A malformed taken packet is never applied, is counted
in ``PKT_ERRORS.MALFORMED``, and its cause is recorded in ``PKT_CAUSE``:

=====  ======================================  ======================================================================
Cause  Form                                    Outcome at the taking copy
=====  ======================================  ======================================================================
1      gap inside the packet                   frame ends; later words are dropped until the next first
2      new first word before the last          the old packet ends, the new one is framed normally
3      wrong length (one, or three or more)    not applied; a read's second word is still replaced
4      unknown opcode                          passed on unchanged apart from the hop count
5      bad address                             unknown address, or a write to a read-only register; a read returns 0
=====  ======================================  ======================================================================

In revision 2, ``PKT_ERRORS`` takes writes, so a write to it is not a bad
address (Revisions).

Where a packet has several faults, the lowest cause number is recorded.
Packets that a copy only passes on are not judged by it, apart from the
framing and the hop count.

Register map
------------

Registers are 32 bits; bits not listed read 0 and ignore writes.

=======  ===============  ======  ==============  ============================================================
Address  Name             Access  Reset           Fields
=======  ===============  ======  ==============  ============================================================
0x00     ``ID``           RO      by revision     [31:16] 0xCF0A, [15:8] revision, [7:0] ``LANES``: ``0xCF0A0108`` in revision 1, ``0xCF0A0208`` in revision 2
0x01     ``CONTROL``      RW      0               [0] ``MODE`` (0 manual, 1 loop), [1] ``RESTART`` (write 1; reads 0)
0x02     ``FREQ_MANUAL``  RW      0               [23:0] frequency word, applied at the next frame start
0x03     ``GAINS``        RW      ``0x00000141``  [1:0] ``KP``, [6:4] ``KI``, [8] ``KI_EN``
0x04     ``ACCUM``        RW      ``0x00000060``  [2:0] ``M``, period of ``2^M`` windows, [6:4] ``CHECK`` (``N``), check of ``2^N`` windows
0x05     ``FREQ``         RO      0               [23:0] frequency word in use
0x06     ``EST_ACQUIRE``  RO      0               acquisition estimate of the last check taken, two's complement, sign-extended
0x07     ``EST_COARSE``   RO      0               coarse estimate after the alias choice, sign-extended
0x08     ``EST_FINE``     RO      0               fine estimate, sign-extended
0x09     ``PEAK_POWER``   RO      0               accumulated power of the peak bin
0x0A     ``STATUS``       RO      0               [7:0] peak bin, [9:8] stage (0 none, 1 ACQUIRE, 2 COARSE, 3 TRACK), [10] manual word pending, [31:16] updates applied (wraps)
0x0B     ``FRAMES``       RO      0               frames started since reset (wraps)
0x0C     ``DISCARDS``     RO      0               incomplete windows since reset (wraps)
0x0D     ``PKT_ERRORS``   RO      0               [15:0] ``MALFORMED`` taken packets, [31:16] ``DROPPED`` words, both saturating; in revision 2 a write clears
0x0E     ``PKT_CAUSE``    RO      0               [2:0] cause of the last malformed packet
0x0F     ``INTEGRATOR``   RO      0               loop integrator ``acc``
=======  ===============  ======  ==============  ============================================================

The estimate registers are written at the end of every period, except
``EST_ACQUIRE``, which is written only by a period that takes a complete
check. ``EST_FINE`` and ``EST_ACQUIRE`` are in frequency-word units, and
``EST_COARSE`` is the alias that the loop would use. ``STATUS`` bits [9:0]
and the estimates are those of the last period. A held period (stage 0 or
ACQUIRE, no check) leaves the stage as it was. A manual word sets the stage to
0 at the frame start that applies it.

``CHECK`` below 6 shortens acquisition, at the cost of the margin against a
false lock with 16-QAM: at ``N = 6`` a check reads with about 8,700 units RMS
against the 2^16 that the loop must tell apart (plan, section Estimator), at
``N = 4`` with about 20,000, and at ``N = 0`` with 74,000, which makes a lock
one alias off likely (model analysis ``false_lock``). With QPSK the test signal reads within 64 units at any
``N``.

Revisions
---------

The revision is read in ``ID[15:8]``. Revision 1 is the base layout and
revision 2 its metal-only change, which differ in ``ID`` and in what a write
to ``PKT_ERRORS`` does:

========  ==============  ===========================================================================
Revision  ``ID``          Taken write to ``PKT_ERRORS`` (0x0D)
========  ==============  ===========================================================================
1         ``0xCF0A0108``  Malformed, cause 5 (a write to a read-only register). It is counted in ``MALFORMED`` and changes nothing else.
2         ``0xCF0A0208``  Clears ``MALFORMED``, ``DROPPED`` and ``PKT_CAUSE``, whatever the data. It is not malformed and is not counted.
========  ==============  ===========================================================================

In revision 2 the clear acts at the edge at which the write is applied (the
edge at which its last word enters the output register), so a read of
``PKT_ERRORS`` returns 0 from the next cycle on until the next error. A count
due at the clear's edge is lost. Such a count cannot arise at the copy that
takes the write, because the write's last word holds its input register at
that edge. A dropped word or a malformed packet that arrives right behind the
write is counted one edge after the clear, so that count reads 1. A write to
``PKT_ERRORS`` that is malformed itself (for example three words long) is
counted with its cause and clears nothing, and a write passed on to another
copy leaves this copy's counts alone.

Where requests meet
-------------------

A frame starts at the edge after which the frame counter reads 0, and
``freq`` and ``FREQ`` change at that edge. A write applied at an earlier edge
is taken by that frame start (a manual word is applied, ``MODE`` or ``ACCUM``
is read), and a write applied at that edge waits for the next one.

====================================================  ==========================================================
Case                                                  Outcome
====================================================  ==========================================================
``FREQ_MANUAL`` written; loop update due at the       The written word is applied and the loop update is
same frame start                                      dropped. The period and the check restart, the integrator clears and the stage is set to 0.
``FREQ_MANUAL`` written twice before a frame start    The last value is applied.
``MODE`` written during a period                      Read when the period's last window completes (the frame start after it); a later write acts from the next period.
``GAINS`` written during a period                     Read once, when the decision is made, at frame cycles 94 to 111 of the second frame after the period's last window (94 to 107 at ``LANES = 6``, 94 to 109 at ``LANES = 7``). A write applied within those cycles may or may not reach that decision.
``ACCUM.M`` written during a period                   Read at the frame start that opens the period, which is also the start of its first window unless that window is discarded. After a restart this is the next frame start, not the restart's edge. The running period keeps its ``M``.
``ACCUM.CHECK`` written during a check                Read at the frame start that ends the check's first window. The running check keeps its length.
``RESTART`` written in the cycle of a frame start     A restart applied before the frame start edge drops a loop update due there, and one applied at that edge leaves it applied. The first window is that of the next frame start after the restart.
``RESTART`` while the spectrum engine runs            The engine stops; SRAM contents are left and never used.
read of ``FREQ`` in the cycle the word changes        The value at the edge named above (before or after is exact by that rule).
a packet through a copy in reset                      Cut short; the next copy sees a gap and counts the packet malformed if taken.
``PKT_ERRORS`` cleared (revision 2); a count due at   The clear wins and the count is lost. An error in the word right behind the
the same edge                                         write comes one edge later and is counted (Revisions).
====================================================  ==========================================================

Tile ports
----------

The tile ``cfo_tile`` is verified where it stands, inside the macro. Its
ports are registered next to their pins. Edges are counted as in the plan's
pipeline (edge 1 is the macro's west register).

===============  =====  ===========  ======================================================
Port             Dir    Width        Function and timing
===============  =====  ===========  ======================================================
``clk``          in     1            clock
``rst_n``        in     1            reset from the top's tree (level 2), registered in the tile
``in_data``      in     16*LANES     lane data, sampled at edge 2, then held in a symbol slot until edge 5
``in_valid``     in     1            beat valid, sampled at edge 3 (one edge after the data)
``tile_phase``   in     24           start phase of lane 0, sampled at edge 3
``freq``         in     24           frequency word, sampled at edge 3
``est_en``       in     1            window tag, sampled at edge 3
``est_last``     in     1            static: 1 takes lane ``LANES-1`` for the estimator, 0 lane 0
``out_data``     out    16*LANES     derotated lanes, driven from edge 8
``est_p``        out    32           ``{p_Q, p_I}`` of the beat, driven from edge 10; valid for window beats
``est_d``        out    48           ``{dQ_sum, dI_sum}``, updated within 16 cycles after a window ends
``scan_en``      in     1            scan shift enable
``scan_in``      in     2            chain inputs
``scan_out``     out    2            chain outputs
===============  =====  ===========  ======================================================
