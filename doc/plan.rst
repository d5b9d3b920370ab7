Alpheratz-CFO specification
===========================

Alpheratz-CFO removes the carrier frequency offset from one channel of a
dual-polarization coherent receiver. Every symbol is rotated by a phase that
advances with a frequency word, and the residual offset is estimated on the
block's own output to correct that word. The block is one ASAP7 macro with two
levels: the derotator tile ``cfo_tile``, hardened once and placed eight times,
and the top ``alpheratz_cfo``, which holds the feeder registers, the
numerically controlled oscillator (NCO), the estimator with its five SRAMs and
the configuration packet node. One clock, ``clk``, runs everything at
1.0625 GHz (941 ps).

The ports, registers and packets are specified in :doc:`interface`. This
document gives the data path, the arithmetic, the estimator, the floorplan and
the clocking.

Sizes
-----

``LANES`` is the number of lanes in one tile. The symbols per clock are
``S = 8 * LANES``, half per polarization, and the data buses are ``16 * S``
bits wide. ``LANES`` is a parameter of both levels with the legal range 6 to 8.
The top instantiates its hardened tiles with no parameter override, so both
levels take the value from the package ``cfo_config`` (8 unless the macro
``CFO_LANES`` is defined), and the top stops at elaboration when its own
``LANES`` differs from it. It is set once from the first synthesis of both
levels (runs/cell_counts.rst), to the value at which eight tiles plus the top come nearest the planned
227,000 cells. With ``LANES = 8`` the block carries 64 symbols per clock, 32 per
polarization, which is 34 GBd per polarization at 1.0625 GHz.

=========================  =========================================
Quantity                   Value at ``LANES = 8``
=========================  =========================================
Symbols per clock ``S``    64 (32 per polarization)
Data bus                   1,024 bits in, 1,024 bits out
Symbol rate                34 GBd per polarization
Latency                    9 cycles, west pins to east pins
Frame                      2,048 cycles
Capture window             256 valid beats per frame
=========================  =========================================

Data path
---------

Symbol ``k`` sits in ``in_data[16k+15:16k]`` with I in the low byte and Q in
the high byte, both two's complement. Symbols 0 to ``S/2-1`` are polarization X
in time order and the rest are polarization Y. Tile ``t`` takes symbols
``t*LANES`` to ``t*LANES+LANES-1``, so tiles 0 to 3 carry X and tiles 4 to 7
carry Y, and lane ``j`` of tile ``t`` is symbol ``t*LANES+j``. The stream has
no back-pressure. ``in_valid`` marks a beat, and ``out_valid`` repeats the
input's valid pattern 9 cycles later. Output data of a beat that was not valid
is not specified.

Pipeline
~~~~~~~~

The table counts rising edges of ``clk`` after the edge at which the west pins
are sampled (edge 1). A beat presented in cycle ``n`` leaves on the east pins
in cycle ``n + 9``, on every lane and in every configuration.

====  ===========================================================================
Edge  Stage
====  ===========================================================================
1     west input registers in the top's west strip; ``in_valid`` register beside the NCO
2     tile input registers (data); NCO: tile phases, ``freq``, ``in_valid`` and ``est_en`` registered in the band
3     tile control-pin registers (``tile_phase``, ``freq``, ``in_valid``, ``est_en``); data written into a symbol slot
4     lane phase ``tile_phase + j * freq``; data held in its slot
5     sine and cosine from the quarter-wave table; data read from its slot
6     sums of products per lane, ``I cos + Q sin`` and ``Q cos - I sin``, registered as whole part and rounding decision
7     rounding half-to-even, saturation
8     tile output registers
9     east output registers in the top's east strip, ``out_valid``
====  ===========================================================================

Symbol slots. Between the input register at edge 2 and the read register at
edge 5 the symbol waits in one of two slots per lane. The slots are written
in turn, one at each edge, and each slot has its own clock gate, so a slot
register is clocked on every other edge only. The read register takes the
slot that is written at the same edge, which still holds the symbol of two
edges before. The lanes of a tile move in lockstep, so the tile has one slot
pointer (two bits, one hot) and two gates for all its lanes. In reset the
pointer rests on slot 0, so beats that pass the slots during reset come out
with other data, which the reset rule already leaves unspecified. Every beat
that reaches its slot after the last edge in reset has latency 9.

No pipeline stage sits in the channels between tiles. The band's registers
drive the tile control pins directly, so every lane of one beat uses one
(``phase``, ``freq``) pair.

NCO
~~~

The NCO holds a 24-bit base phase ``phase`` (a full turn is 2^24) and the
24-bit two's complement frequency word ``freq`` in phase units per symbol. At
edge 2 the band registers, for every tile ``t``::

    tile_phase[t] = phase + (t mod 4) * LANES * freq      (mod 2^24)

and, if the beat is valid, advances ``phase`` by ``(S/2) * freq``. On a beat
that is not valid ``phase`` holds. Inside the tile, lane ``j`` uses
``lane_phase = tile_phase + j * freq``, so symbol ``m`` of a polarization in
valid beat ``n`` is rotated by ``phase(n) + m * freq``. Phase is continuous
when ``freq`` changes. ``freq`` changes only at a frame start (see Estimator).
``phase`` resets to 0.

Lane arithmetic
~~~~~~~~~~~~~~~

The quarter-wave table holds 256 entries of 9 bits::

    T[i] = round(256 * sin(pi/2 * (i + 0.5) / 256)),   i = 0..255

so ``T[0] = 1`` and ``T[255] = 256`` (rounding half away from zero). The table address comes from the top 10
bits of the lane phase, ``u = lane_phase[23:14]``, with quadrant
``q = u[9:8]`` and index ``i = u[7:0]``. The angle used is
``2*pi*(u + 0.5)/1024``, and sine and cosine are

=====  =============  =============
``q``  sine           cosine
=====  =============  =============
0      ``T[i]``       ``T[255-i]``
1      ``T[255-i]``   ``-T[i]``
2      ``-T[i]``      ``-T[255-i]``
3      ``-T[255-i]``  ``T[i]``
=====  =============  =============

The lane forms ``x = I*cos + Q*sin`` and ``y = Q*cos - I*sin`` exactly (18-bit
two's complement), which is ``(I + jQ) * exp(-j*angle)`` scaled by 256. Each
result is divided by 256 and rounded half-to-even: with ``v`` the 18-bit sum,
``r = v[7:0]`` and ``f = v >>> 8``, the result is ``f + 1`` if ``r > 128`` or
if ``r = 128`` and ``f`` is odd, else ``f``. It is then saturated to -128..127
and forms the output symbol, I in the low byte. The decision to round up
depends on ``r`` and the lowest bit of ``f`` only, so edge 6 registers ``f``
(10 bits) and that decision (1 bit) in place of the 18-bit sum, 14 registers
fewer a lane, and edge 7 adds the decision and saturates.

Error budget. The table trades area against the error that it adds to the
8-bit output. The reference model (``model/``) measures, over 400,000 random
symbols and phases, the output against the exact rotation by
``2*pi*lane_phase/2^24``. The budget is 1 LSB at most against the exact
rotation rounded to nearest, and 0.35 LSB RMS against the exact value, where
rounding alone gives 0.29 LSB. The measured figures are in
``model/README.rst``. A table of 10 phase bits and 9 amplitude bits is the
smallest that holds the budget: with 9 phase bits the RMS error rises to
0.40 LSB (the same measurement on 200,000 symbols).

Estimator
---------

The estimator works on the fourth power of the derotated symbols, which
removes QPSK and 16-QAM modulation. Three estimates are formed from it, with
different ranges of the residual offset ``f`` (``Rs`` is the symbol rate per
polarization).

==============  ===========================================  =================  ==============
Estimate        Formed from                                  Range              Use
==============  ===========================================  =================  ==============
acquisition     lag-1 product ``a`` of adjacent symbols,     +-Rs/8             large offsets,
                summed over a check of ``2^N`` windows                          lock check
coarse          FFT peak of the captured fourth powers       +-Rs/256, aliases  medium offsets
                                                             every Rs/128
fine            beat-spaced product ``d``                    +-Rs/256           tracking
==============  ===========================================  =================  ==============

All three are converted to frequency-word units (2^-24 turn per symbol), in
which ``Rs/256`` is 2^16, ``Rs/128`` is 2^17 and ``Rs/8`` is 2^21.

The coarse and fine estimates are blind to a residual of a whole multiple of
Rs/128 (266 MHz at 34 GBd). At such a residual the fourth power turns by 1/32
of a turn per symbol, so ``d``, which spans 32 symbols, has no angle, and in
each polarization's capture the symbols 7 and 8 cancel those at 23 and 24, so
the spectrum has no tone at all. Only the acquisition estimate sees such a
lock, and with 16-QAM it is noisy: one window of ``a`` reads with about 74,000
units RMS (model, noise-free 16-QAM at amplitude 90), which is more than the
half alias (2^16) that the coarse stage must be told apart by. The loop
therefore leaves acquisition only on a check of ``2^N`` windows (``N = 6``
after reset, about 8,700 units RMS, so 2^16 is 7.5 standard deviations), and
keeps taking checks while it tracks.

Fourth power in the tile
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile takes one output symbol of every beat: lane 0, or lane
``LANES-1`` when the tile's static input ``est_last`` is 1. The top ties
``est_last`` to 1 on even tiles and 0 on odd tiles, so tiles ``2i`` and
``2i+1`` give adjacent symbols. With ``(I, Q)`` the 8-bit output symbol::

    a = I*I - Q*Q          b = 2*I*Q                    (exact)
    p_I = sat16((a*a - b*b) >>> 15)
    p_Q = sat16((2*a*b) >>> 15)

where ``>>>`` is an arithmetic shift (floor) and ``sat16`` saturates to
-32768..32767. ``est_p = {p_Q, p_I}`` is presented every cycle.

The tile also forms the beat-spaced differential product of consecutive
window beats (see Capture window)::

    d_I = (p_I(n)*p_I(n-1) + p_Q(n)*p_Q(n-1)) >>> 17
    d_Q = (p_Q(n)*p_I(n-1) - p_I(n)*p_Q(n-1)) >>> 17

and sums it in two 24-bit accumulators over the window. A beat adds ``d`` only
if it and the previous valid beat are both in the window, so a window of 256
beats sums 255 products. When the window ends, the sums are copied to
``est_d = {dQ_sum, dI_sum}``, which then holds until the next window ends.
``|d|`` is below 2^15, so the sums cannot overflow.

Frames and the capture window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is 2,048 cycles, counted at the NCO stage (edge 2) by a free-running
counter that starts at 0 when reset ends. The capture window of a frame is
the first 256 valid beats at the NCO stage in frame cycles 0 to 2,046. The
band drives ``est_en`` high for every cycle from frame cycle 0 up to and
including the cycle of the window's 256th valid beat, and low otherwise;
frame cycle 2,047 is always low, so each window ends with a falling
``est_en``. A beat is in the window if ``in_valid`` and ``est_en`` are both
high. ``est_en`` travels with the beat through the tile. A window that has not
reached 256 beats when the frame ends is incomplete: it is discarded and
counted in ``DISCARDS``.

For every window beat the top:

* sums the fourth powers of each polarization,
  ``X = (p0 + p1 + p2 + p3) >>> 2`` and ``Y = (p4 + p5 + p6 + p7) >>> 2``
  for each of I and Q, and writes ``{Y_Q, Y_I, X_Q, X_I}`` to the capture SRAM
  at the beat's index in the window;
* forms the lag-1 product of the four tile pairs with each ``p`` reduced to
  10 bits, ``p' = p >>> 6``::

      a_I += sum over i of p'_I(2i+1)*p'_I(2i) + p'_Q(2i+1)*p'_Q(2i)
      a_Q += sum over i of p'_Q(2i+1)*p'_I(2i) - p'_I(2i+1)*p'_Q(2i)

  in two 32-bit window accumulators.

In frame cycles 31 to 38 the top reads ``est_d`` of the eight tiles, one a
cycle, and sums them into a 32-bit window sum of ``d``, which starts from
1,020 in each component. The period sum takes the window sum at frame
cycle 40.
The tiles floor each product, which costs half an LSB per product on average,
and 8 x 255 products lose 1,020. With 16-QAM ``d`` averages only about 21 at
amplitude 90, and without this term the fine estimate read about 385 units
low (model). The two capture SRAMs alternate between frames: frame ``g``
writes capture SRAM ``g mod 2`` and, if complete, the window is processed
during frame ``g+1``, starting at frame cycle 16.

Spectrum
~~~~~~~~

The spectrum engine processes one complete window in four steps.

Window load (256 cycles). Each captured word ``n`` is multiplied by the Hann
window ``w[n] = round(32768 * 0.5 * (1 - cos(2*pi*n/256)))`` (0 to 32768,
a table built as logic) as ``x * w[n] >>> 15`` for each of the four 16-bit
components, and written to the FFT SRAMs as point ``n``: bank ``n mod 2``,
address ``n >> 1``.

FFT (about 1,090 cycles). A 256-point radix-2 decimation-in-frequency FFT
runs in place on X and Y together. Stage ``s`` (0 to 7) has span
``h = 128 >> s``. For every pair of points ``(b + k, b + k + h)`` with ``b`` a
multiple of ``2h`` and ``0 <= k < h``, with ``u`` and ``v`` the two points and
``e = k << s``::

    top    = (u + v) >>> 1
    t      = (u - v) >>> 1
    bottom = sat16((t * W[e]) >>> 14)        per component

where ``W[e] = C[e] - j*S[e]`` with ``C[e] = round(16384*cos(2*pi*e/256))``
and ``S[e] = round(16384*sin(2*pi*e/256))``, ``0 <= e < 128``. The complex
product is ``(t_I*C + t_Q*S) + j*(t_Q*C - t_I*S)``, each part shifted and
saturated to 16 bits. Each stage halves the scale, so the output is the DFT
divided by 256, in bit-reversed order: point ``n`` holds bin
``bitrev8(n)``. Two stages are done for every pass through the memories
(groups of four points ``b, b+h/2, b+h, b+3h/2``), so the FFT takes four
passes of 256 cycles plus the pipeline's drain between passes. In the first
three passes a group lies in one bank and the two banks work on two groups at
once; in the last pass a group spans both banks. The order of operations
within a pass is free, the arithmetic above is exact.

Power accumulation (512 cycles). For each bin ``k``::

    P = (X_I^2 + X_Q^2 + Y_I^2 + Y_Q^2) >> (M + 1)
    pow[k] = P                      in the first frame of a period
    pow[k] = sat32(pow[k] + P)      otherwise (unsigned)

``M`` (0 to 7) sets the period to ``2^M`` complete windows. Each square is at
most 2^30, so ``P`` is below 2^(31-M) and a period of ``2^M`` frames stays
below 2^31. A full-scale tone never reaches the saturation, which stays as a
guard.

Peak search and interpolation. After the last window of a period the power
SRAM is read in bin order. The peak ``k`` is the largest ``pow[k]``, the
lowest bin on a tie. With neighbours taken modulo 256::

    num = pow[k-1] - pow[k+1]
    den = pow[k-1] - 2*pow[k] + pow[k+1]           (never positive)
    q   = 0 if den = 0, else trunc(256 * num / den)  (towards zero, |q| <= 256)

``q / 512`` is the interpolated fraction of a bin. The signed bin index is
``kb = k`` for ``k < 128`` and ``k - 256`` otherwise. The coarse estimate is::

    coarse = ((kb * 512 + q) * K_C) >>> 12,    K_C = round(2^12 * 8 / LANES)

(512 frequency units per bin at ``LANES = 8``). The spectrum is periodic in
``A = round(2^20 / LANES)`` units (2^17 at ``LANES = 8``, that is Rs/128),
and the coarse stage takes the alias ``coarse + n*A`` nearest the acquisition
estimate, the lower one on a tie.

Schedule in the frame after a window (cycles from frame start):

================================  =================
Step                              Cycles
================================  =================
start                             16
window load                       16 to about 280
FFT, four passes                  about 280 to 1,370
power accumulation                about 1,370 to 1,890
peak search and interpolation     about 1,890 to 2,200 (into the next frame)
================================  =================

The peak search runs only after the last window of a period and overlaps the
next frame's load and FFT, which do not use the power SRAM.

Angles
~~~~~~

The period sum of ``d`` is ``D_sum = sum(d_window >>> M)`` over the ``2^M``
windows of the period. The acquisition check sums ``C = sum(a_window >>> 6)``
over its ``2^N`` windows (see Acquisition check). Both are 32-bit, and ``C``
stays below 2^31 for up to 191 windows. A vectoring CORDIC turns each into
its angle ``theta`` in 16-bit two's complement, 2^16 to a turn: inputs with
``x < 0`` are first rotated by half a turn, then 16 iterations ``i = 0..15``
rotate towards ``y = 0`` with ``atan(2^-i)`` from a table of
``round(2^16 * atan(2^-i) / (2*pi))``. The internal width is 35 bits, so no
input overflows. Then::

    acquisition = theta_C * 64
    fine        = (theta_D * K_F) >>> 12,     K_F = round(2^12 * 16 / LANES)

because ``a`` spans one symbol at four times the phase (Rs/8 range), and ``d``
spans ``S/2`` symbols at four times the phase (Rs/256 range at
``LANES = 8``).

Acquisition check
~~~~~~~~~~~~~~~~~

``ACCUM.CHECK`` (``N``, 0 to 7, 6 after reset) sets the check to ``2^N``
complete windows, ``N`` being read at the frame start that ends the check's
first window. Every complete window counts, whether or not it joins a period,
so that in TRACK the two windows in flight to each update are not lost. A
check starts again, and a complete check not yet taken is dropped, at reset,
at a restart (without the window of the frame in which it is written), at a
frame start that applies a manual word or a loop update from an ACQUIRE or
COARSE decision (without the window that ends there), and after each complete
check. A TRACK update moves the angle of ``a`` by less than one unit of 2^16,
so it does not restart the check. At ``M = 0`` and ``N = 6`` the loop thus
sees a check every 64 frames (60 us at 1.0625 GHz) while it tracks.

When a period's last window ends, the period takes the last complete check if
one has ended since the previous period took one (``checked``), and notes
whether the stage in ``STATUS`` is then 0 or ACQUIRE (``acquiring``).

Loop filter
~~~~~~~~~~~

At the end of every period the stage and the error ``e`` are chosen from the
three estimates:

===================================================  ===========  ===========
Condition                                            Stage        Error ``e``
===================================================  ===========  ===========
acquiring and not checked                            held         none
not checked (stage COARSE or TRACK)                  TRACK        fine
checked, ``abs(acquisition) >= L``                   ACQUIRE      acquisition
checked, otherwise ``abs(coarse alias) >= 2^11``     COARSE       coarse alias
checked, otherwise                                   TRACK        fine
===================================================  ===========  ===========

``L`` is 2^15 when acquiring and 2^16 from COARSE or TRACK. The wider bar to
leave a lock keeps the noise of a check from throwing the loop back, while a
lock one alias (2^17) off still reads far beyond it. The coarse alias is taken
nearest the check's acquisition estimate, or nearest 0 without a check.
Without a check the spectrum cannot be trusted to the alias, because at a
lock one alias off it holds no tone and its peak is noise, so only the fine
estimate is used then.

A held period changes nothing but the coarse and fine estimates and the peak
registers: no update, and ``freq``, the stage, ``EST_ACQUIRE`` and the
integrator stay. In ACQUIRE and COARSE the whole error is applied,
``freq += e``. In TRACK a
proportional-integral update applies, with ``KP`` (0 to 3) and ``KI``
(0 to 7) from the ``GAINS`` register and the integrator ``acc`` held with 8
fraction bits in 32 bits::

    acc  = acc + ((e << 8) >>> KI)       if KI_EN, else acc is held at 0
    freq = freq + (e >>> KP) + (acc >>> 8)

``freq`` wraps modulo 2^24. The integrator tracks a drifting offset. An
update that leaves TRACK clears ``acc``. In manual mode no update is applied,
so ``acc`` holds at every decision, whichever stage the decision gives. The loop is stable for every setting: with the error
taken from a period at the current word, the residual obeys
``x' = (1-a-b) x - acc`` and ``acc' = acc + b x`` with ``a = 2^-KP`` and
``b = 2^-KI``, whose roots lie inside the unit circle for ``0 < a <= 1`` and
``0 < b <= 1``. The reference model steps every setting and every ``M`` from
offsets across the range (``model/README.rst``). With the quantization of
the shifts, four settings (``KP`` 2 or 3 with ``KI`` 0 or 1 and ``KI_EN`` set)
never rest on one word and cycle within +-3 to +-6 units (at most 12 kHz at
34 GBd) with periods of 6 to 11 updates. Every other setting ends on a fixed
word. The default ``GAINS`` (``KP = 1``, ``KI = 4``) is not among the four.

With the noise-free QPSK test signal the fine estimate reads 7 to 23 units
high near zero residual, where the products' floored fractions are not spread
evenly, and the settled residual in the model lies between -24 and -4 units
(-49 to -8 kHz at 34 GBd). With 16-QAM the fine estimate's own noise sets the
residual, about 960 units RMS at ``M = 0``, 520 at ``M = 2`` and 270 at
``M = 4`` (model, noise-free 16-QAM).

Loop delay. A new ``freq`` applies only at a frame start. The period's last
window is processed in the next frame, its peak search and angles end early in
the frame after, and the update applies at the start of the frame after that.
An update from windows ``f`` to ``f + 2^M - 1`` therefore applies at frame
``f + 2^M + 2``. Windows taken with an older ``freq`` are discarded, so the
next period starts with the window of the frame at which the update applies.
In loop mode every period that is not held ends in an update, and one update
takes ``2^M + 2`` frames. A held period is followed at once by the next one,
as in manual mode. From reset at ``M = 0`` and ``N = 6`` the first update
applies at frame 66, and from 1 GHz the loop reaches TRACK at frame 132
(model, ``acquire`` case).

In manual mode (``CONTROL.MODE = 0``) the loop computes and reports its
estimates and stage but never changes ``freq``. A write of ``FREQ_MANUAL`` is
applied at the next frame start in either mode, and wins over a loop update
due at the same frame start, which is then dropped. It restarts the period
and the check, clears the integrator and sets the stage to 0, so that the loop
acquires again from the new word.

Capture range. Offsets within +-Rs/8 (+-2^21 units) settle, except the last
2^14 units below +2^21, where the lag-1 phase of the fourth power reaches half
a turn and the CORDIC reads it as -2^21. Outside that
range the acquisition estimate aliases by Rs/4 (2^22 units), so the loop
settles at ``freq = f - 2^22`` (or ``+``) with the residual still rotating by
a quarter turn per symbol. This is undetectable in the fourth power and is
left to the outer receiver. The reference model shows the loop settling with
QPSK from offsets across the range, including every multiple of Rs/128, and
the alias just outside it. With 16-QAM it locks from every multiple of
Rs/128, and after a step of one to three aliases in TRACK it leaves the false
lock at the next check and locks again (``model/README.rst``).

Estimator restart
~~~~~~~~~~~~~~~~~

Writing 1 to ``CONTROL.RESTART`` restarts the estimator alone: the spectrum
engine stops, the period and window sums, the check, the integrator and the
stage are cleared, and the estimates, peak and stage registers read 0. ``freq``, the
configuration registers, the frame and discard counters and the data path are
not touched. The first window after a restart is that of the next frame start.

Reset
-----

``rst_n`` is active low and synchronous. It is registered at its pin and
sent through a register tree of equal depth to every unit and tile: a register
sees the reset three edges after ``rst_n`` is sampled low. The minimum
assertion is 16 cycles, which covers the tree (3), the data pipeline (9), the
packet chain (2) and the estimator's SRAM handshakes (1 cycle each). What a
reset does at the ports is in :doc:`interface`.

Clocks, scan and clock gating
-----------------------------

``clk`` is the only clock, in mode ``func`` at 941 ps and in mode ``shift`` at
10 ns with ``scan_en`` high. Scan is full mux-D with ``SDFHx*`` cells, which
have only QN, so the chains invert. No register has an asynchronous reset.
The tile has two chains and the macro sixteen; chain ``c`` of the macro runs
through tile ``c/2``'s chain ``c mod 2`` and a balanced share of the top's
registers near that tile. Scan ports are in the RTL of both levels; the RTL
ties ``scan_out`` low and the chains are stitched after placement.

The estimator units and the tile's fourth-power unit are clock gated through
``cfo_clock_gate``, which wraps an ``ICGx*`` cell with its test enable on
``scan_en``. The tile gates its fourth-power and ``d`` registers with the
window tag and its symbol slots with the slot pointer (Pipeline), and the top
gates the spectrum engine, the CORDIC and the loop filter when they are
idle. The slot pointer is reset and on the tile's chains like every other
register, and its gates are open in ``shift``. The fourth-power unit's sample is also held at
zero in cycles without a window beat. Its squares are fed from the lane
outputs, which change every cycle, and without the hold they drew about
0.18 mW of each tile's 10.72 mW in release 1.1 while their registers were
gated off.

Every SRAM wrapper also gates the macro's clock with the access enable that
drives ``ce_in``, so the macro is clocked only in cycles with an access. The
fakeram Liberty views put all of an SRAM's power in the internal power of its
clock pin, drawn on every rising and falling edge whatever ``ce_in`` is
(1.345 pJ an edge for ``fakeram_256x64``). In the release 1.1 sign-off run
(0e1139d) the five SRAMs took 12.8 mW of the macro's 128.15 mW at TT, while the
workload had ``ce_in`` high in about 11% of the cycles at ``u_cap0/1``, 47% at
``u_fft0/1`` and 18.5% at ``u_pow``. The ICG latches its enable while the
clock is low, so it opens for exactly the edge at which the macro samples
``ce_in``. The wrapper's ``read_pending`` and ``read_data`` registers stay on
the clock that the wrapper receives, and the read data behave as before. The FFT and power
SRAMs' gates sit behind the spectrum engine's gate.

SRAMs
-----

=================  ===================  ========  ==========================================
Instance           Macro                Words     Use
=================  ===================  ========  ==========================================
``u_cap0/1``       ``fakeram_256x64``   256 x 64  captures, ping-pong, ``{Y_Q, Y_I, X_Q, X_I}``
``u_fft0/1``       ``fakeram7_128x64``  128 x 64  FFT store, bank = parity of the point
``u_pow``          ``fakeram7_256x32``  256 x 32  accumulated power per bin, unsigned
=================  ===================  ========  ==========================================

Every SRAM is single-port and sits behind a wrapper (``cfo_sram_256x64``,
``cfo_sram_128x64``, ``cfo_sram_256x32``). A read returns the addressed word
after the next edge, and the wrapper registers it again before any logic, so
read data is used two cycles after the address. The enable is low on idle
cycles, and the wrapper's clock gate then holds the macro's clock low. The
SRAM Liberty views are typical only, so timing at SS and FF derates them by
10% and figures that rest on them are estimates. Synthesis
must keep the stores as these macros; the reference document "Yosys 数组展开成
寄存器：memory_map 后的 stat 排查" (section 三) shows how an inferred array
turns into flops and read muxes instead, which is why the RTL instantiates
the macros through the wrappers and infers no array.

Revisions
---------

The revision number in ``ID[15:8]`` sits in tie cells so that a later
revision can be made in metal alone. ``cfo_revision`` places a
``TIEHIx1_ASAP7_75t_L`` (``u_high``) and a ``TIELOx1_ASAP7_75t_L``
(``u_low``) for every bit in ``g_bit[i]``, and its ``REVISION`` parameter
wires each net ``revision[i]`` to one of the two. Synthesis keeps all sixteen
cells and the eight nets into the ID read, so a bit changes by moving its net
to the other cell of its pair.

========  ==============  ===================================================================
Revision  ``ID``          Write to ``PKT_ERRORS`` (0x0D)
========  ==============  ===================================================================
1         ``0xCF0A0108``  a write to a read-only register: malformed, cause 5, counted
2         ``0xCF0A0208``  clears ``MALFORMED``, ``DROPPED`` and ``PKT_CAUSE``; not malformed
========  ==============  ===================================================================

Revision 1 is the base layout. Revision 2 is a metal-only ECO on the routed
base, built from its spare cells, and its RTL is the base RTL with the
patches in ``eco/``. In revision 2 ``PKT_ERRORS`` is a writable address, and
the packet node clears the two counts and the cause through their existing
synchronous reset at the edge at which the write applies, whatever the data.
The clear wins over a count at that edge, but no count can fall there at the
copy that takes the write, because its last word holds the node's input
register (:doc:`interface`, Revisions). The writable addresses of revision 2
are 0x01 to 0x04 and 0x0D, and only 0x0D has address bit 3, so the node
takes the clear from the write enable and that bit.

RTL structure
-------------

One module per file in ``rtl/``.

=======================  ==================================================================
Module                   Contents
=======================  ==================================================================
``alpheratz_cfo``        top: west and east strips, ``in_valid``/``out_valid`` pipeline, tiles
``cfo_reset_tree``       reset pin register and tree
``cfo_nco``              phase accumulator, tile phase, ``freq``, ``in_valid`` and ``est_en`` band registers
``cfo_packet_node``      packet framing, hop count, read substitution, write apply, errors
``cfo_regfile``          configuration and status registers
``cfo_revision``         revision number in tie cells
``cfo_estimator``        frame counter, windows, capture writer, acquisition check, sums of ``a`` and ``d``, period control
``cfo_pair_product``     lag-1 products of the four tile pairs
``cfo_spectrum``         window load, FFT, power accumulation, peak search, interpolation
``cfo_hann_table``       Hann window table
``cfo_twiddle_table``    FFT twiddle table
``cfo_fft_butterfly``    radix-2 butterfly with twiddle multiply
``cfo_peak_search``      peak search and interpolation divider
``cfo_cordic``           vectoring CORDIC
``cfo_loop_filter``      stage choice, alias choice, PI update
``cfo_tile``             tile: control-pin registers, symbol slot pointer and gates, lanes, fourth power, ``d`` sum
``cfo_lane``             one lane: symbol slots, phase, table, products, rounding, saturation
``cfo_sincos_table``     quarter-wave sine and cosine
``cfo_fourth_power``     fourth power of the estimator sample
``cfo_diff_product``     beat-spaced product and its window sum
``cfo_sram_*``           SRAM wrappers with the macro's clock gate
``cfo_clock_gate``       ICG wrapper
=======================  ==================================================================

Floorplan
---------

The tile is about 3:1, wide, at 60% utilization, routed on M1 to M5 with its
supply pins on M5. At about 0.14 um2 a cell, 26,000 cells need about
3,640 um2, and at 60% a core of about 6,070 um2, that is roughly 135 x 45 um.
The floorplan script sizes the core from the synthesized netlist instead, with
every register at its scan size, which gives 113.35 x 39.42 um (2.88:1) for
the 18,020 cells of the first synthesis. The lanes run as horizontal bands from the west pins (M4) to the east pins
(M4) in lane order, with the fourth-power unit by lane 0 and the control pins
at the middle of the north edge.

The macro is a column of about 160 x 520 um with the planned tile. The
floorplan takes the tile's size from its abstract, so with the tile of the
first synthesis (18,020 cells, 113.35 x 39.42 um) the column is
138.35 x 477.09 um (``runs/alpheratz_cfo_route.rst``). From south to north it holds a
south margin with the clock, reset, scan and packet-input registers, tiles 0
to 3, the estimator band, tiles 4 to 7, and a north margin with the
packet-output registers. All tiles are placed R0, so the west pins stay in
lane order. The height adds up as 8 tiles of 45 um, 9 channels of 10 um and a
band of 55 um, with the margins taking the rest.

Channels between neighbouring blocks are 10 um (12 at most) and carry
routing, repeaters and hold buffers but no pipeline stage. A west strip of
10 um holds the input registers at the height of their tile and an east strip
the output registers at the same heights. The strips and channels are rows
shorter than the stock tap rule fills, so the floorplan script places well
taps in every row segment. The band holds the NCO and ``in_valid`` register at
its west end, the packet node at its middle and the FFT logic at its east side
among the SRAMs. Every fakeram has its pins on its west edge on M4, so the
SRAMs stand as mirrored pairs around shared pin channels of 8 um: ``u_cap0``
MY beside ``u_cap1`` R0 (16.72 + 8 + 16.72 um wide), and the stacked
``u_fft0`` and ``u_fft1`` MY beside ``u_pow`` R0 (16.72 + 8 + 8.36 um).
Macro pins on the west and east edges are on M4, on the south and north edges
on M5. Top signals use M2 to M7 and cross the tiles on M6 and M7.

Both levels carry spare cells in their base layers for metal-only changes.
A group holds 14 cells of the kinds synthesis uses most in the LVT library
(two NAND2, a NOR2, an XOR2, two inverters, AOI21, OAI21, AO21, a buffer, a
hold buffer, a scan flop, and a tie-high and a tie-low that hold every
spare input), and the groups take about 1.5% of each level's standard-cell
area. They are spread by standard-cell area, so the band's control logic
holds most of the top's and the channels few, and at the top every
standard cell lies within 40 um of a group. A spare flop sits in its scan
chain with ``SE`` on ``scan_en`` and only ``D`` tied, so an ECO that takes it
moves its ``D`` alone. The revision's 16 tie cells stand in pairs beside the
register file's read logic.

Power grid
----------

The tile uses M1 and M2 rails and M5 straps, the top M5 to M9, with M6 straps
crossing the tiles at 10 um pitch or less to reach the tiles' M5 pins and the
supply entering on M9. The static drop limit of 2% per rail is shared as 0.3%
in the tile and 1.7% at the top, each SRAM counted at 2 mW. The tile's own
analysis feeds its M5 pins only at the M6 crossing points, and the top's feeds
its M9 straps under bump-sized areas at 50 um pitch or less per rail.

Clock tree
----------

The clock enters at the middle of the south edge and runs north on a
non-default-rule M7 trunk up the column, with a tap for each tile and its strip
segments. Of the 595 ps allowed from ``clk`` to any register at SS, the tile's
own tree gets 200 ps and the top's path to the tile clock pin 350 ps, leaving
45 ps for derates. This split was re-derived from the routed design. The first
one (280 ps for the tile, 270 ps for the top) was set before any tree existed,
and the release candidate 1582a3b showed it wrong both ways: on sign-off's
parasitics at SS the tile trees took 124.1 to 130.9 ps and the top's path to
the tile pins 275.4 to 282.5 ps, because every section of the top's tree is
delayed to meet the band's gated registers. Skew is within 100 ps over both levels, the top's port
registers stay within 30 ps of their mean at every corner, and each tile's
boundary registers and the strip registers facing them stay within 20 ps of
each other. The top's tree allows for the tile's own insertion delay from its
timing view.

Timing budget
-------------

=================================================  ===============================
Budget                                             Value
=================================================  ===============================
Period, uncertainty                                941 ps, 28 ps setup, 8 ps hold
Derates                                            5% early and late; 10% on SRAMs
Logic per stage after clock-to-Q, setup and mux    about 750 ps
Logic after an SRAM read                           about 600 ps
Clock insertion at SS                              tile 200 ps, top 350 ps, at most 595 ps
SLVT share                                         at most 32% of cells (synthesis maps to LVT)
=================================================  ===============================
