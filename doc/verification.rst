Verification
============

Alpheratz-CFO is verified at the ports of the macro ``alpheratz_cfo``, with
the behaviour that :doc:`interface` gives them. The tile ``cfo_tile`` has no
bench of its own. It is verified where it stands, as the eight ``u_tile*``
instances inside the macro, and the tile's sign-off configuration runs the
macro's bench. The testbench is written from the specification,
independently of the RTL, and the reference model in ``model/``, also written from the
specification, gives the expected estimates.

Every figure below names the run or command that produced it. The sign-off
figures come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` at both levels, on the RTL as committed
with this document.

Testbench
---------

``tb/alpheratz_cfo_tb.sv`` instantiates the macro once, as ``dut``, and runs
one test per ``+test=NAME`` (``+seed=N`` picks the random sequence). The
sequencer works at the rising edge of ``clk``. Every input changes at the
falling edge, ``rst_n`` included, so that both simulators sample the same
values. A run prints ``BENCH PASS`` only if nothing failed and it checked at
least one beat or packet word, and a watchdog fails a run that passes its
cycle budget.

The bench holds its own reference of one copy, written from the
specification and independent of the model:

* the derotation of every beat, with the quarter-wave table, the lane phase
  ``phase + m * freq``, the products, rounding half to even and saturation,
* the NCO phase, which advances on valid beats only, with the word of the
  frame in which the beat passes the NCO stage,
* the frame counter, the capture window and the discard rule,
* the packet node with its framing, hop count, read substitution at the
  edge that the interface names, the five malformed causes and both counters,
* the register map with its reset values and writable fields, and the
  timing of ``FREQ_MANUAL``, ``MODE`` and ``RESTART``,
* the reset rule of the interface, which says which beats and words are
  taken, which are lost, and when ``out_valid`` and ``pkt_out_valid`` must
  be 0.

Every symbol of every beat is compared exactly, 9 cycles after its input.
``out_valid`` and every ``pkt_out_*`` signal are compared in every cycle, and
every read is judged against the register reference. A beat left unchecked
at the end of a run fails it.

In loop mode the word that the loop picks is not known in advance. The bench
then reads ``FREQ`` once a frame, derotates that frame's beats with the word
it read, and checks the loop separately. Its loop audit follows the
acquisition check and the periods window by window, as the plan's sections
Acquisition check and Loop filter give them, and judges every decision: a
held period keeps the stage, ``EST_ACQUIRE`` and ``INTEGRATOR`` and gives no
update, a period without a check outside acquisition goes to TRACK, a checked
one takes ACQUIRE at 2^15 when acquiring and 2^16 from COARSE or TRACK, and
``EST_COARSE`` lies on an alias of the peak bin nearest the check's estimate,
or nearest 0. Each update must follow from the estimates reported with it and
the word before it by the PI step, and nothing may change between decisions.

Estimates are checked exactly wherever the model has an expected-value file
(below). In the other runs they are compared with the residual offset that
the test signal carries, within these allowances (frequency-word units):

==================  =========  ==========================================
Quantity            Allowance  Reason
==================  =========  ==========================================
``EST_ACQUIRE``     2,048      a few CORDIC steps of 64 units
``EST_COARSE``      1,024      two bins of 512 units
``EST_FINE``        256        128 steps of 2 units of the fine angle
peak bin            1 bin      interpolation
stage               exact      follows from the estimates
settled ``FREQ``    256        half a bin, in each of the last three frames
==================  =========  ==========================================

The test signal is QPSK of amplitude 90, or 16-QAM at 30 and 90, turned by
the offset with the same quarter-wave table, from the hash that the model's
``stimulus.py`` uses, so that the bench and the model see the same symbols.
The offset can step to another value from a given beat on.

Runs
~~~~

These are the twelve runs of the design description (sign-off allows at most
twelve), which sign-off runs in
Verilator and ``make bench`` runs in the simulator. Runs that need estimates
quickly write a short check (``N`` of 0 or 1), and the model cases keep the
lengths of their files.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Drives
     - Checks
   * - ``test=workload``
     - Full-rate test signal (offset 200,000) for eight frames in manual
       mode, with a manual word of 180,000 written first and a check of one
       window. From window 4 the offset steps to 230,000, a residual of
       50,000 that lies between the two ACQUIRE thresholds while the stage is
       COARSE.
     - Every beat and word. Estimates from frame 3 against the residual, and
       the stage at the wider threshold. Output continuous, latency 9 on
       every beat. Prints the figures ``symbols_per_cycle`` and
       ``latency_cycles``.
   * - ``test=gaps``, seeds 1 and 2
     - Random valid patterns at a density from 3% to 100% per frame, with
       random reads (hop 0 to 2), writes of ``FREQ_MANUAL``, ``GAINS`` and
       ``ACCUM`` and gaps. Seed 2 adds stray words and packets cut by a gap.
       Then a window whose 256th beat is at frame cycle 2046 and one at
       2047.
     - Every beat and word, ``DISCARDS`` and ``FRAMES``. The first window is
       complete, the second is discarded.
   * - ``test=registers``
     - Reads of all sixteen registers back to back from the first cycle after
       reset. Four patterns written to each writable register. Writes to
       read-only and unknown addresses. Hop counts 0, 1, 3 and 15.
       Back-to-back and spaced packets across frame boundaries.
     - Reset values, writable fields, ``RESTART`` reading 0, ignored
       writes with their cause, packets passed on at hop counts other
       than 0.
   * - ``test=malformed``
     - Every malformed form at hop 0 and 1: lone words, a new first word
       before the last, a gap, one and three words, every unknown opcode, an
       unknown address, a write to a read-only register, and packets with
       several faults. Then 65,600 dropped words and 65,600 malformed packets.
     - That no malformed packet is applied, ``PKT_CAUSE`` (the lowest cause
       on several faults), and both counts of ``PKT_ERRORS`` stopping at
       65,535.
   * - ``test=manual_write``
     - ``FREQ_MANUAL`` written twice in a window, then a manual word that
       meets a loop update at frame 15. ``ACCUM``, ``GAINS`` and ``MODE``
       written during a period.
     - The last word applied, the period restarted, the update dropped, the
       integrator and the stage cleared with the estimates kept, and every
       update at the frame and with the setting that the interface gives
       (section Where requests meet).
   * - ``test=acquire``
     - Model case ``acquire``, then after a reset the model case
       ``false_lock``: 16-QAM from 3 Rs/128, stepped to 4 Rs/128 at frame
       140, once the loop tracks.
     - For both, all eight words of every frame exactly, loop audit and
       settling. For ``false_lock`` also TRACK near the first offset at the
       step, then a decision from COARSE or TRACK to ACQUIRE with
       ``EST_ACQUIRE`` of 2^16 or more (frame 198, 102,272), and the last
       three frames in TRACK within 4,096 of the new offset. The allowance is
       far inside the alias of 2^17 that a false lock would leave, and above
       the 2,615 units that the model's residuals in TRACK reach for this case
       over seeds 1 to 30.
   * - ``test=track``
     - Model case ``track_m2``.
     - As ``acquire``.
   * - ``test=period_m7``
     - Model case ``manual_m7``.
     - All eight words of every frame exactly, ``FREQ`` held at 0 in manual
       mode, the estimates of the one period.
   * - ``test=arithmetic``
     - Symbols at -128, 127 and on rounding ties, under four frequency
       words, then a window of zero symbols.
     - Every beat, and that each of the 64 symbols saw ties rounded up and
       down, a -128 input and saturation at both ends. The zero window gives
       bin 0, no power, the coarse alias nearest the acquisition estimate,
       and exact estimates from the bench's own CORDIC (``EST_ACQUIRE``
       1,163,648, ``EST_FINE`` 16,396, which shows the 1,020 that the window
       sum of ``d`` starts from).
   * - ``test=reset``
     - ``rst_n`` alone, for 16 and 17 cycles in full traffic, falling in each
       cycle from four before to six after a packet header, in the FFT, and
       after every register has left its reset value (below).
     - Lost beats and words by the reset rule, an access in the first cycle
       after each reset, the estimator clear after each one, and every
       register at its reset value in the first cycles after the last one.
       Two resets test the release (below). The loop part reaches a COARSE
       update and an offset step of 5,000, which shows that the window ending
       at a COARSE update is left out of the next check.
   * - ``test=restart``
     - ``CONTROL.RESTART`` in the FFT, in the capture window and in the
       cycle of a frame start, then together with ``rst_n`` (on the first
       edge in reset, and once more in the first cycle after it).
     - Estimates clear at once, the first window after each restart, and
       ``FREQ``, the configuration and the counters untouched. The residual
       of -50,000 must be taken as ACQUIRE by the first period after a
       restart (the 2^15 entry threshold).

The reset run also checks the release of reset at both ports. With ``r`` the
first edge at which ``rst_n`` is sampled high, the interface takes the first
beat and packet word at edge ``r + 3``. In the first trial a beat and a write
header arrive at edge ``r + 2`` and a second beat and the header's data word
at ``r + 3``: the first beat must give no ``out_valid``, the second must come
out derotated 9 cycles later, ``PKT_ERRORS.DROPPED`` must read 1 and
``GAINS`` must keep its reset value. In the second trial a stray word at
``r + 2`` is dropped and a read of ``ACCUM`` whose header arrives at ``r + 3``
is taken and returns ``0x60``. Copies of the bench that expected the release
one edge earlier or later failed on these messages alone, six each, while the
every-cycle scoreboard stayed quiet.

The last part of the reset run is the check of the whole register map. The
run switches to loop mode and runs until the three estimates, the peak power
and the integrator are all nonzero. Sparse beats
then keep the following windows incomplete, so that no period ends, the
estimates hold and ``DISCARDS`` counts one. ``GAINS``, ``ACCUM`` and
``FREQ_MANUAL`` are written, a stray word and a packet with an unknown opcode
set ``PKT_ERRORS`` and ``PKT_CAUSE``, and the run fails unless every register
but ``ID`` then reads other than its reset value. After a 16-cycle reset all
sixteen are read back to back from the first cycle that is taken, and each
must read its reset value (``FRAMES`` reads 1, since frame 0 starts in the
first cycle after reset).
On the bench as it was before the acquisition check, with the reset
assignment removed from any one of twelve registers (``MODE``,
``FREQ_MANUAL``, ``KP``, ``KI_EN``, ``ACCUM``, ``DISCARDS``, both packet
counts, ``PKT_CAUSE``, ``EST_COARSE``, ``EST_FINE`` and the stage), the run
failed every time, as the sign-off mutant on ``EST_ACQUIRE`` does.

All twelve runs pass in the simulator (``make bench``) and in sign-off's
bench check at both levels (figures below). The longest is ``test=acquire``
with both cases (809 us simulated, about 5 s in the simulator). Before the two
cases shared one run, the thirteen runs took 22.9 and 29.4 s in ``make
bench`` (two passes on a shared machine, builds included) and 23.6 s in
``make bench-verilator`` after a build of about 67 s.

The bench's checks of the new loop rules were each seen failing on a copy of
the RTL or the bench with one rule changed (not committed): the exit
threshold at 2^15 (workload), the entry threshold at 2^16 (restart), no check
restart after a COARSE update (reset), updates from held periods and a check
ending with a period's last window not taken (acquire), TRACK updates
restarting the check and TRACK never left on a check (``false_lock``), the alias
taken nearest the acquisition estimate without a check (acquire, reset), a
manual word keeping the stage or clearing the estimates (manual_write), and a
window sum of ``d`` from 0 (arithmetic). The audit follows runs with no restart or manual
word after frame 0, and fails rather than skips if it meets one.

Two audit messages, an ``INTEGRATOR`` change at a held or manual decision and
a zero ``PEAK_POWER`` at a decision, cannot fail on the design's own runs,
because the integrator is already 0 whenever the loop holds. A held decision
needs the stage at NONE or ACQUIRE, and in loop mode the stage gets there
only through a reset, a restart or an ACQUIRE update, each of which clears
the integrator. Both are seen failing on changed copies of the RTL, whose
patches are kept in ``tests/cases``. ``make test-bench-audit`` applies each
to a copy of the RTL under ``build/tb/audit`` with ``scripts/bench_mutant.sh``
and passes only if every run named with the patch fails with the patch's
message. In the first copy a decision without an update adds its step to the
integrator (``integrator_held_decision.patch``), and in the second the
estimator loads 0 into ``PEAK_POWER`` (``peak_power_zero.patch``).

The bench also judges ``INTEGRATOR`` at every manual-mode decision that a
run reads together with the frame before it. In manual mode no update is
applied, so the value must stay as it was (plan, Loop filter). These
decisions are frames 6 and 27 of ``test=manual_write`` (frame 27 comes after
``MODE`` was set to manual in frame 23, with the integrator at -49,024),
frames 3 to 7 of ``test=workload`` and the five decisions of
``test=restart``. The judgement was added because a copy in which the
integrator's step loses its update term (``stepping && update`` to
``stepping`` in ``cfo_loop_filter.sv``, ``integrator_step_without_update.patch``)
passed all twelve runs of the bench as it was. That copy clears an integrator
that is already 0 at a held decision, and takes a step at a manual-mode
decision in TRACK, which only ``test=manual_write`` makes. No run makes a
manual-mode decision that leaves TRACK.

``make test-bench-audit`` took 94 s with three simulator threads. The first
matching error of each run was as follows.

==================================  ============  =================================================================
Patch                               Run           First matching error
==================================  ============  =================================================================
``integrator_step_without_update``  manual_write  ``frame 6: INTEGRATOR 16064 changed from 0 at a decision in manual mode``
``integrator_held_decision``        acquire       ``acquire frame 3: INTEGRATOR -493440 changed from 0 in a period with no update``
\                                   period_m7     ``manual_m7 frame 130: INTEGRATOR 1599488 changed from 0 in a period with no update``
\                                   reset         ``reset frame 2: INTEGRATOR 320000 changed from 0 in a period with no update``
``peak_power_zero``                 acquire       ``acquire frame 3: PEAK_POWER 0 at a decision``
\                                   track         ``track_m2 frame 6: PEAK_POWER 0 at a decision``
\                                   period_m7     ``manual_m7 frame 130: PEAK_POWER 0 at a decision``
\                                   reset         ``reset frame 2: PEAK_POWER 0 at a decision``
==================================  ============  =================================================================

The first copy also fails at frame 27 of ``test=manual_write`` with
``INTEGRATOR -36736 changed from -49024 at a decision in manual mode``. The
held-decision copy passes ``test=track``, which has no held decision.

Assertions
~~~~~~~~~~

The RTL has six immediate assertions, three in the estimator and three in the
spectrum engine. They cover the capture reads, the handover of the period
sums and of the peak, the engine's start, the peak search and the FFT banks.
They describe states that a reset leads to, and a random start state is none
of them until the reset has reached every register. The bench therefore
turns them off at time 0 and back on once ``rst_n`` has
been sampled low at four edges in a row (the pin register, two tree levels
and the register itself), that is from the fifth edge of the first reset. In
every run they are live for several cycles before the reset ends. This was
checked with a copy of the estimator that carries an assertion that always
fails. It fired first at edge 24, the first edge after the 20-cycle start
reset, in both simulators, and an assertion that fails only in reset fired
first at edge 5.

Expected-value files
--------------------

The four files ``tests/cases/*.mem`` are written by ``model/make_cases.py``,
and ``make model-check`` fails when a committed file differs from its
generator. For every frame of a run they hold ``FREQ``, ``STATUS``, the three
estimates, ``PEAK_POWER`` and ``INTEGRATOR`` as read at frame cycle 1536, and
the bench compares all of them exactly.

==============  ========  ===  ===  =====  ======  ======  =============================================
File            Offset    M    N    GAINS  MODE    Frames  What it covers
==============  ========  ===  ===  =====  ======  ======  =============================================
``acquire``     493,448   0    6    0x141  loop    140     held periods up to the first check, ACQUIRE
                                                           from 1 GHz at 34 GBd, then TRACK with the
                                                           integrator and checks while tracking
``track_m2``    20,000    2    2    0x141  loop    30      COARSE and TRACK over periods of four windows,
                                                           with power added across windows
``manual_m7``   100,000   7    6    0x141  manual  131     the longest period, 128 windows, in manual
                                                           mode, where ``FREQ`` stays 0
``false_lock``  393,216   0    6    0x141  loop    280     16-QAM, a step of one alias in TRACK, which
                                                           only the check sees
==============  ========  ===  ===  =====  ======  ======  =============================================

The files carry the estimator and the loop only. The data path, the packet
node and the SRAM schedule are checked by the bench's own reference.

Figures and the workload
------------------------

==============================  ===============  ==============================================
Figure                          Value            Produced by
==============================  ===============  ==============================================
symbols per cycle               64               ``test=workload``, ``FIGURE symbols_per_cycle``,
                                                 sign-off ``bench_symbols_per_cycle``
latency, west to east           9 cycles         ``test=workload``, ``FIGURE latency_cycles``,
                                                 sign-off ``bench_latency_cycles``
thirteen runs in Verilator      23.6 s           ``make bench-verilator``, runs after the build,
                                                 before ``false_lock`` joined ``test=acquire``
==============================  ===============  ==============================================

The latency is measured on every beat of the workload run, and the run fails
if any beat leaves earlier or later than 9 cycles or if the output stream has
a gap. The specification allows 10.

The workload run also gives the activity for power, since sign-off takes the
run named ``workload`` when no other is configured. Every beat is valid for
eight frames and every symbol is a new QPSK point, so the lanes toggle as in
full traffic. The estimator captures every window, runs the FFT, accumulates
power, searches the peak and decides every frame. The word is set by a manual
write and the loop is in manual mode, so ``freq`` does not move during the
measurement.

Coverage and mutants
--------------------

=======================  ==========================  ==========================
Measure                  ``alpheratz_cfo``           ``cfo_tile``
=======================  ==========================  ==========================
lines                    99.41% (1,527 of 1,536)     100% (372 of 372)
branches                 99.43% (874 of 879)         100% (275 of 275)
mutants, all             29 of 30 caught             30 of 30 caught
mutants, control         19 of 20 caught             16 of 20 caught
=======================  ==========================  ==========================

The bars are 90% for lines and branches, 26 of 30 and 14 of 20 for mutants.
At the top one more mutant of the draw was proved to change no output and
was replaced, and at the tile one was set aside by sign-off's rule for RAM and
scan-only effects and redrawn.

The lines and branches that no run reaches are the default arm of the angle
state machine (no state code leads there), the default arm of the register
write (a write to an address that is not writable is never applied), the
two saturations of the FFT butterfly and the saturation of the power sum. The
power sum stays 8 times below 2^32 at the largest input that the capture
words can hold (the model's power headroom analysis). The butterfly's
saturation is not reached either, because the Hann weights of points ``n`` and
``n + 128`` add up to 1, so the first stage's difference stays within full
scale in magnitude and every later stage halves it.

Survivors
~~~~~~~~~

Seven mutants survive, three at the top and four in the tile, and none of
them can be seen at the macro's ports within the specification. For each of
the six that survived before the acquisition check was added, a mutated
copy of the RTL was run through the twelve runs of that bench in the
simulator, and the signals through which the mutated logic reaches the rest
of the design were compared cycle by cycle. The seventh, in the check, was run
the same way through the twelve runs of the bench as it stands (table after
the survivors). The copy for the SRAM wrapper changes both FFT banks, which
covers the drawn mutant in ``u_fft0``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run can see it
   * - ``cfo_clock_gate.sv:10``, the spectrum engine's clock enable stuck
       at 1 (top)
     - A power-saving enable. While it is low the engine is idle. Its step
       machine holds in ``STEP_IDLE``, the SRAM enables are low, the start
       registers load only on ``start`` and the pipeline registers hold words
       that the next window overwrites before it uses them. With the enable
       stuck, the engine clock ran on all 48,698 edges of ``test=acquire``
       instead of 16,447. The engine's outputs and every SRAM write were
       the same in every cycle of every run, and so were the butterfly's
       result registers in every cycle of ``test=acquire``. The 48,698 and
       16,447 edges were counted on a shorter form of ``test=acquire`` than
       the one that stands now.
       The gating test sees it (section Clock gating): forced high, the
       enable is high on all 859,228 edges of ``test=acquire`` that the test
       judges, 141,851 of them outside the engine's schedule, and
       ``make test-gating`` fails on it by the gate's name.
   * - ``cfo_sram_128x64.sv:27``, ``~write`` stuck at 1 in
       ``u_fft0.read_pending`` (top)
     - The wrapper's read register then also loads after a write. The engine
       never uses a bank's read data in the cycles that follow one of its
       writes. In the first three passes a bank is read for four cycles and
       written for four, in the last pass two and two, and in those cycles
       the point that arrives is taken from the other bank. The window load
       only writes and the accumulation only reads. The mutant changed the
       bank's read data in 7,316 cycles of ``test=acquire`` and the
       butterfly's result registers in 1,527, none of which reached a write.
       The engine's outputs and every SRAM write were the same in every
       cycle of every run.
   * - ``cfo_estimator.sv:226``, the next value of ``window_check_use``
       inverted below its reset (top)
     - Sign-off describes it as the value after ``else if (frame_end)``
       inverted, which we read as the register taking the inverse of its
       next value on every edge outside reset. It then toggles on every
       edge, and eleven edges after a frame end, at ``LAG_CYCLE``, it holds
       the right value again. That is the only cycle in which it is used. A
       restart in an even frame cycle from 0 to 10, or the first frame after
       a reset, leaves it at 1 there, and the check sum takes one window too
       many. A new check has started in both cases, its first window clears
       the sum, and no check is ready, so no period takes the wrong sum. In
       the runs, ``check_done`` took the wrong sum only in ``test=restart``,
       and the next check's end rewrote it before the CORDIC read it (below).
       All twelve runs pass with it in sign-off's mutant runs and in the
       simulator.
   * - ``cfo_tile.sv:34``, the tile's reset register stuck at 1 (tile)
     - The tile never enters reset. The top's band registers of ``in_valid``
       and ``est_en`` are reset three edges after ``rst_n`` is first sampled
       low, so the tile's valid and window tags are flushed 13 edges after it,
       while the shortest reset holds the design for 16. What remains is
       ``est_d``, which takes the partial sums of a window that the reset
       cut short, and the fourth-power registers. The top reads ``est_d``
       only in frame cycles 31 to 38 after a complete window, whose end has
       rewritten it in every tile, and takes
       ``est_p`` only for window beats.
   * - ``cfo_tile.sv:61``, the reset of ``window_open_tag`` and of
       ``window_beat`` stuck off (tile, two mutants)
     - The same flush during reset. ``window_open_tag`` left set gives a
       window end during the reset, so ``est_d`` takes the cut window's sums.
       ``window_beat`` left set clocks the fourth power and the sums for a
       few cycles into the reset, and the first beat of the next window
       restarts the sums.
   * - ``cfo_tile.sv:75``, ``window_open_tag[12]`` stuck at 1 in the window
       end (tile)
     - ``est_d`` is then copied from the sums in every cycle outside a
       window instead of once at its end. The sums change only on window
       beats, so ``est_d`` is the same as before, except after a reset that
       cut a window short, which is the case above.

For the four tile mutants, tile 0's ``est_p`` and ``est_d`` did differ, in
``test=reset`` only (313 to 2,635 cycles, after the two resets that fall in an
open window). The stuck reset register also changed them in 22 cycles at the
start of most runs, while the simulator's unknown start state was flushed. What the estimator took from the tiles (the
capture words, the loaded ``est_d`` of each tile and the window and period
sums) was the same in every cycle of every run. A bench cannot observe the
tile's ports, since sign-off's bench may not reach inside ``dut``, and a
reset shorter than 16 cycles, which might leave a tag set, is outside the
specification.

For the check mutant 44 signals were compared cycle by cycle with the design:
``window_check_use``, ``lag_add``, the check sum and ``check_done``, the
check's count, ready and end flags, the period sums' handover, the CORDIC and
its angles, the loop filter's alias, error and step, the estimate registers,
``freq``, the counters and every output port. The register was inverted as
read above (``!window_check`` at the frame end, 1 at a restart and its own
inverse otherwise). The first difference after the register is at cycle 34,
frame cycle 11 of frame 0 after the start reset, in every run that does not
restart in frame 0. The table gives the cycles in which each signal differed.

==============  =======  =====  ====================  ===========  =========  ==============
Run             Cycles   Bench  ``window_check_use``  ``lag_add``  Check sum  ``check_done``
==============  =======  =====  ====================  ===========  =========  ==============
workload        16,440   pass   8,209                 1            0          0
gaps/1          17,432   pass   8,705                 1            0          0
gaps/2          17,432   pass   8,705                 1            0          0
registers       3,598    pass   1,788                 1            0          0
malformed       131,733  pass   65,856                1            0          0
manual_write    56,890   pass   28,434                0            0          0
acquire         859,232  pass   429,596               0            0          0
track           60,986   pass   30,482                0            0          0
period_m7       267,834  pass   133,906               0            0          0
arithmetic      15,970   pass   7,974                 1            0          0
reset           22,317   pass   11,007                19           3,608      0
restart         40,028   pass   19,997                3            8,192      8,192
==============  =======  =====  ====================  ===========  =========  ==============

Every other signal, the CORDIC's angles, the estimates, the loop, ``freq``,
``out_valid``, ``out_data`` and every ``pkt_out_*`` signal, was the same in
every cycle of every run. The runs ``acquire``, ``track``, ``period_m7`` and
``manual_write`` show no extra add, because they write ``CONTROL.RESTART`` in
frame cycle 5 or 7 of frame 0, an odd cycle, which puts the register right
again before cycle 11. In ``test=restart`` ``check_done`` was wrong twice for
4,096 cycles, after the restart at a frame start in frame 12 and in the first
frame after one of its resets. Each time no period ended before the next
check's end rewrote it. The simulator's unknown start leaves the check sum
unknown in both copies in frame 0, so the add there showed in the check sum
only from random starts. From starts 1 to 3 of ``make bench-random-start``
the three runs also passed, and the check sum differed in 3,564 cycles
(registers), 6,865 (reset) and 12,288 (restart), ``check_done`` in 8,192
(restart), and nothing after it.

Sign-off's text can also be read as the value assigned at the frame end
inverted alone (``window_check_use <= !window_check``). That copy failed
eight of the twelve runs, first with ``frame 3: EST_ACQUIRE -1163648, residual
20000`` in ``test=workload``, and passed only ``gaps/1``, ``gaps/2``,
``registers`` and ``malformed``, in which it changed nothing beyond the check
sum. The monitor and the comparison script of these runs are not part of
the repository.

Four copies on one chain
------------------------

``make chain`` runs ``tests/chain_tb.sv``, which places four copies of the
macro on one packet chain, as the chip stacks them. It reads the reset values
of every copy, writes ``FREQ_MANUAL``, ``GAINS`` and ``ACCUM`` of each copy in
turn and reads all three back from every copy (three rounds), sends writes and
reads with hop counts 4 to 15 that no copy may take, and reads ``GAINS`` and
``PKT_ERRORS`` of every copy at the end. Every word leaving the north end of
the last copy is compared in its cycle, with two cycles a copy. The last run
checked 440 words in 813 cycles and passed. This bench is not among the
design description's runs, so sign-off's coverage and mutants do not count
it.

Six lanes
---------

``make lanes`` runs ``tests/lanes_tb.sv``, which builds the macro at
``LANES = 6`` with ``CFO_LANES`` also set to 6, so that the tiles take the
top's lane count. After a reset of 16 cycles every beat is valid, and a
write of 0 to ``ACCUM`` in frame 0 makes every complete window a period and a
check of its own. ``freq`` stays 0, so every output beat must equal its input,
and the bench compares each one. ``PEAK_POWER``, ``EST_ACQUIRE``, ``STATUS``
and ``FRAMES`` are read at frame cycle 1,700 of frames 2, 3 and 4, and the
expected values are worked out in the bench from the plan's arithmetic. The
symbols that are lit carry (100, 0) and the others 0.

=============  =======================================  ==============  ===============  =======
Run            Symbols lit                              ``PEAK_POWER``  ``EST_ACQUIRE``  Stage
=============  =======================================  ==============  ===============  =======
``uniform``    all 48                                   2,325,625       0                TRACK
``last_lane``  5, 17, 29 and 41 (even tiles, lane 5)    580,644         1,163,648        ACQUIRE
=============  =======================================  ==============  ===============  =======

The peak is bin 0 in both runs. In ``last_lane`` only the even tiles'
estimator lane carries a signal, so ``PEAK_POWER`` reads 0 if those tiles take
any other lane. The odd tiles give 0, so the lag-1 sum is 0, and its CORDIC
angle times 64 is the 1,163,648 of the zero window in ``test=arithmetic``.

``make test-lanes`` passes only if the bench fails on two bad inputs. With the
tile's ``LANES`` default set back to 8 (``tests/cases/tile_lanes_default.patch``)
both runs must end in ``BENCH FAIL`` with a ``PEAK_POWER`` error at the first
read. They failed with ``PEAK_POWER 580644, expected 2325625`` and
``PEAK_POWER 0, expected 580644``, and ``uniform`` also read an
``EST_ACQUIRE`` of 1,163,648 and the stage ACQUIRE. Without ``CFO_LANES`` the
top's own check must stop the build at elaboration with ``LANES is 6, but the
tiles take cfo_config::LANES = 8``, before the bench prints anything. Both
targets take under a second. The
runs also pass at ``LANES = 7`` (the bench's parameter and ``CFO_LANES`` both
set to 7), but that build was run by hand and is not a make target. This
bench is not among the design description's runs, so sign-off's coverage and
mutants do not count it.

Clock gating
------------

``make gating`` runs ``tests/gating_tb.sv``, a top that runs the bench's
``test=acquire`` as it stands and watches every ``cfo_clock_gate`` below the
macro. There are 76. The estimator has twelve: ``u_entry_gate``,
``u_write_gate`` and ``u_sum_gate`` of the capture writer, the two of its
pair products (``u_pair.g_gate[12]`` and ``[13]``, a generate loop), the
four of the sums (``u_entry_gate``, ``u_window_gate``, ``u_lag_gate``,
``u_differential_gate``) and one each in the spectrum engine, the CORDIC and
the loop filter. These are the twelve of the top level that the flow counts
(:doc:`flow`), since the tiles are macros of their own. Each tile has eight,
the three of the fourth power (``g_gate[8]`` to ``[10]``, a generate loop),
the product, sum and end gates of the differential product and the two
symbol slot gates (``g_slot[0]`` and ``[1]``), so the eight tiles add 64.

At every edge, from the fifth edge of the first reset (when the reset has
reached every register) to the end of the run, the test takes each gate's
enable as the gate's latch holds it at the rising edge and compares it with
the edges that the specification's schedule gives the gate's unit. The
schedule is worked out from the macro's pins and from the start, done and
abort handshakes at the ports of the spectrum engine, the CORDIC and the loop
filter, never from the enable logic. The test keeps its own frame counter
from ``rst_n`` by the reset rule of :doc:`interface` (and fails if the
design's differs in any cycle), its own capture window from ``in_valid``
(the first 256 valid beats at the NCO stage in frame cycles 0 to 2,046,
with ``est_en`` high up to the 256th), and each window beat through the
pipeline's edges, dropped by a reset. A run fails with ``$error`` and a last
line ``BENCH FAIL: gating: ...`` when a gate is enabled on an edge outside
its schedule, when a gate's gated clock does not pulse on exactly the edges
with its enable high, when an enable is unknown, when a gate is never enabled
for its work or the run gives it no work, and when the bench itself fails.
It prints each gate's enabled edges, the edges judged and the fraction.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Gates
     - Enabled only on
     - From
   * - each tile's ``g_gate[8]``, ``[9]``, ``[10]``
     - edge 8, 9 or 10 of a window beat
     - the output symbol at edge 7 and ``est_p`` from edge 10 (plan,
       Pipeline; interface, tile ports), which leaves three stages
   * - each tile's product and sum gates; the capture writer's entry
     - edge 11 of a window beat (the tile's sum at 12)
     - ``est_p`` holds a beat for one cycle when beats follow each other, so
       it is taken at edge 11
   * - the capture write, the pair products, the capture sum
     - edge 12, edges 12 and 13, edge 14 of a window beat
     - "for every window beat the top" writes the capture word and forms
       the lag-1 products (plan, Frames and the capture window)
   * - each tile's end gate
     - the 16 edges after ``est_en`` falls in the band
     - ``est_d`` is updated within 16 cycles after a window ends (interface)
   * - the sums' entry and window gates (``est_d`` read and window sum of
       ``d``), and the period sum of ``d``
     - the frame after a complete window, from the 17th edge after that
       window's end until the frame's own window ends; at most 8, 8 and 1
       edges a frame
     - the top reads ``est_d`` of all eight tiles and sums them in that
       frame, one period sum a window (plan, Frames and the capture window;
       Angles)
   * - the sums' lag gate (the check sum of ``a``)
     - the frame after a complete window, from the edge after its last beat's
       edge 14 until the next window's first beat reaches edge 14; once a
       frame
     - every complete window adds its ``a`` to the check (plan, Acquisition
       check)
   * - the spectrum engine
     - its start, which must come at frame cycle 16 after a complete window;
       then while busy in that frame; after a period's last window until the
       peak is given, before frame cycle 1,370 of the next frame; the edges
       in reset and of an abort
     - the spectrum schedule (plan, Spectrum), and the restart that stops
       the engine (interface)
   * - the CORDIC
     - from its start until its done
     - the angles of the period (plan, Angles)
   * - each tile's symbol slot gates
     - slot 0 at the edge after every edge in reset, then the two slots in
       turn, one at each edge
     - the symbol slots written in turn (plan, Pipeline)
   * - the loop filter
     - the edge of the peak, and from its start until its done; the edges in
       reset and of an abort
     - the loop filter (plan), and the estimates, stage and integrator that
       a restart or a manual word clears

Four conditions are chosen on purpose other than the specification words
them. The plan first said that the top reads ``est_d`` of all eight tiles at
frame cycle 32. The design reads one tile a cycle in frame cycles 31 to 38,
adds them in 32 to 39 and takes the period sum at 40 (the test prints these
ranges), and the plan now says so. The test allows the span in which the
interface holds ``est_d`` at the window's sums, since every read within it
takes the values that the plan names. Read as one cycle, the first wording
would have failed the design on seven read and seven sum edges of every
processed window. The stage edges after edge 11 are the
design's, which the specification leaves free, so a gate clocked one edge
off its stage fails. The spectrum engine, the CORDIC and the loop filter
end their runs at their own busy, done and peak handshakes, since the
specification gives those durations only as "about". The processing gates
also allow complete windows that join no period (after an update, a restart
or a manual word), because the test does not follow the period bookkeeping.

``make gating`` in a fresh clone at f3c203e, the commit that added the test,
on the RTL as it stands (unchanged since 8f81a04), judged 859,228 edges
(39 in reset) in 418 frames with 418 complete windows and 107,520 window
beats, 349 engine starts, 698 CORDIC starts and two aborts (the ``RESTART``
of each case's ``CONTROL`` write), and passed. No gate was enabled outside
its schedule. Each tile's six gates gave the same figures in all eight
tiles.

=============================================  =======  =======  ========
Gate                                           Enabled  Edges    Fraction
=============================================  =======  =======  ========
``u_est.u_capture.u_entry_gate``               107,520  859,228  12.514%
``u_est.u_capture.u_write_gate``               107,520  859,228  12.514%
``u_est.u_capture.u_pair.g_gate[12].u_gate``   107,520  859,228  12.514%
``u_est.u_capture.u_pair.g_gate[13].u_gate``   107,520  859,228  12.514%
``u_est.u_capture.u_sum_gate``                 107,520  859,228  12.514%
``u_est.u_sums.u_entry_gate``                  2,792    859,228  0.325%
``u_est.u_sums.u_window_gate``                 2,792    859,228  0.325%
``u_est.u_sums.u_lag_gate``                    411      859,228  0.048%
``u_est.u_sums.u_differential_gate``           349      859,228  0.041%
``u_est.u_spectrum.u_clock_gate``              717,377  859,228  83.491%
``u_est.u_cordic.u_gate``                      11,866   859,228  1.381%
``u_est.u_loop.u_gate``                        1,445    859,228  0.168%
``u_tileN.u_fourth_power.g_gate[8].u_gate``    107,520  859,228  12.514%
``u_tileN.u_fourth_power.g_gate[9].u_gate``    107,520  859,228  12.514%
``u_tileN.u_fourth_power.g_gate[10].u_gate``   107,520  859,228  12.514%
``u_tileN.u_diff_product.u_product_gate``      107,520  859,228  12.514%
``u_tileN.u_diff_product.u_sum_gate``          107,520  859,228  12.514%
``u_tileN.u_diff_product.u_end_gate``          420      859,228  0.049%
=============================================  =======  =======  ========

``N`` is each of 0 to 7. Every window-beat gate was enabled on exactly the
107,520 edges that its stage gives it. The 420 window ends include the two
windows of the frames that the second reset and the run's end cut short. The
spectrum engine's enable is high on 83.5% of the edges, 41 more than its
schedule's work, which are the reset and abort edges. At ``M = 0`` every
processed window ends a period, so its peak search runs into the next
frame's load. The engine rests for about a frame after each complete window
that is not processed (69 of 418 here, 141,851 edges in all).

With the symbol slots (a5eb17c, ``runs/symbol_delay.rst``) the same run
judged the same 859,228 edges, 39 of them in reset, and passed. In every
tile ``g_slot[0]`` was enabled on 429,634 edges and ``g_slot[1]`` on
429,594, each exactly the edges that its schedule gives it. The 40 edges
between them come from the resets, in which the pointer rests on slot 0.

``make test-gating`` runs ``test=arithmetic``, in which every gate has work
within 15,970 cycles, once as it stands and then with one enable at a time
forced high from the test (``+stuck=GATE``, no copy of the RTL). It passes
only if the plain run passes and each forced run fails with one gate outside
its schedule, names the forced gate and no other. With the spectrum engine's
enable forced, the run failed at edge 24, the first after the start reset,
in frame cycle 0 (lines wrapped here)::

    gating: u_est.u_spectrum.u_clock_gate enabled outside its schedule (frame 0, frame cycle 0):
    the engine is not between its start at frame cycle 16 and its return to idle
    BENCH FAIL: gating: 1 gate outside the schedule on 11771 edges, 0 without work or enable,
    5 errors, 0 bench mismatches

and with ``u_tile5.u_fourth_power.g_gate[9].u_gate`` forced it failed at the
first judged edge, ``no window beat at edge 9``, on 14,686 edges. The bench
passed in both runs, and so did it with the same two gates forced through
``test=acquire`` (``make test-gating GATING_NEGATIVE_TEST=acquire``), where
141,851 and 751,708 edges fell outside the schedules. With
``u_tile2.g_slot[1].u_gate`` forced (a5eb17c) the run failed at the first
judged edge, ``the tiles write slot 0 at this edge, not slot 1``, on 7,993
edges, and there the bench failed too, with 11,128 mismatches, since that
slot then takes every symbol. A stuck CORDIC enable,
which was also tried, is seen by the bench as well (1,239 mismatches): after
its 16 iterations the iteration count wraps to 0, and a running clock keeps
turning the angle that the loop filter reads later. With a second top beside
the test that forced an enable to a nearly right expression (not committed),
the test failed by the gate's name each time: a fourth-power stage one edge
late, the spectrum engine's enable with one more edge at frame cycle 2,000 of
every frame, a tile's end gate also enabled on its sum beats, and the CORDIC's
enable one edge past its done. The bench passed in the first three.

``make gating`` takes 37 to 60 s on a shared machine, its build included, and
``make test-gating`` about 5 s after it (65 s together in a fresh clone), so
CI runs both. This test is not among the design description's runs, so
sign-off's coverage and mutants do not count it.

Four-state run
--------------

``make xprop`` runs ``tests/xprop_tb.sv`` in the simulator with four states.
The design starts unknown, ``in_data`` and ``pkt_in_data`` are unknown
whenever they are not valid, and ``rst_n`` is low for the first 16 edges.
From the sixth edge on, when the reset has reached every register,
``out_valid`` and ``pkt_out_valid`` must never be unknown, and no valid beat
or packet word may carry an unknown bit. The run sends three frames of traffic with every register read, then idle cycles and
a last read of every register. The last run checked 7,853 cycles and passed.

Random start
------------

``make bench-random-start`` runs ``test=reset``, ``test=restart`` and
``test=registers`` with the design's registers drawn at random before the
first edge (the simulator's two-state random start, seeds 1 to 3), so that the
reset must bring a state of its own. All nine runs pass. Before the
assertions were held off until the reset had acted, the estimator's assertion
on capture reads fired at the first edge from start 2, because its guard is
the estimator's own reset register, which also starts random.

Sign-off's gate-level check (``gatesim``) runs every run from three random
starts and from all ones on the synthesized and the final netlist. It was not
part of the runs recorded here.

Reference model
---------------

``model/README.rst`` describes the model in full. In short, it is a bit-exact
Python description of the derotator and the estimator, run a frame at a time,
and ``make model-check`` runs all of the following:

* 23 checks of its parts against independent computations, among them the
  table against its formula, the lane against a scalar rotation, the fourth
  power over all 65,536 symbols, the FFT against a scalar radix-2 FFT and
  numpy's, and the CORDIC against ``atan2``,
* the table error budget: 1 LSB worst and 0.327 LSB RMS over 400,000 random
  symbols, against the budget of 1 LSB and 0.35 LSB,
* settling at ``M = 0`` from 179 offsets, in which every offset within
  +-(2^21 - 2^14) settles directly in at most 18 updates, to a residual of
  -3 to +21 units, and offsets beyond the range lock on the alias 2^22,
* step responses of all 64 gain settings, in which four settings keep a
  quantization cycle of +-3 to +-6 units and every other one ends on a fixed
  word,
* the power headroom at ``M = 7``, at least 8 times below the saturation.

The model has no cycle-level view of the packet node, the SRAM schedule or
``out_data``, and models restart, ``MODE`` and ``FREQ_MANUAL`` at frame
resolution only.

Scan shift
----------

The layout flow stitches the scan chains after global placement, and the
sign-off command does not trace them, so a shift simulation of the stitched
netlist proves them. ``scripts/scan_shift.py`` follows every chain from its
``scan_in`` bit through the SI pins and register outputs, across buffers and
inverters, to its ``scan_out`` bit, and reports its length and inversion
parity. It fails on an open or forked chain, a loop, a wrong end port, a scan
register on no chain, and a register or clock gate whose SE is not driven
from ``scan_en``. At the top, chain ``c`` must run through chain ``c mod 2``
of tile ``c/2``, with the tile's own stitched netlist linked in.

The generated testbench holds ``scan_en`` and ``rst_n`` high, clocks at
10 ns, and shifts a pseudo-random stream of four times the longest chain into
every chain at once. Every ``scan_out`` bit is compared with the bit shifted
in one chain length earlier, inverted for odd parity, except the first
length - 1 bits, which come from the unknown start state. The netlist runs
with the kit's cell models and no timing, and register outputs are delayed by
20 ps so that a zero-delay clock tree cannot race.

``make scan-shift-tile`` runs the tile, ``make scan-shift-top`` the top with
the tile linked in, and ``make test-scan-shift`` two broken copies of the
tile netlist, one with an SI moved three registers up its chain and one with
a clock gate's SE tied low. The negative test passes only if the trace names
the broken instance and the simulation finds wrong bits. All three pass on
the stitched netlists of both levels as they stand with this document:

=====  =======  ===========  ======  ================  =====
Level  Chains   Registers    Parity  Bits compared     Wrong
=====  =======  ===========  ======  ================  =====
tile   0        950          even    2,855             0
tile   1        951          odd     2,854             0
top    0 to 15  1,310-1,312  both    3,937-3,939 each  0
=====  =======  ===========  ======  ================  =====

At the top each chain holds 360 or 361 of the top's own registers besides its
tile chain (5,773 in all), and chain ``c`` runs through chain ``c mod 2`` of
``u_tile(c/2)`` as required. Both broken tile copies failed as they must:
the moved SI gave a fork, 477 registers on no chain and 1,401 of 2,855 wrong
bits on chain 0, and the tied SE was named by the trace and gave 2,854 of
2,854 wrong bits on chain 1. The shift timing is left to timing analysis in
mode ``shift``, and capture cycles are not simulated.

Equivalence
-----------

Each level is proved equal to its RTL in two steps by the equivalence
checker, with ``scan_en`` held at 0 and the scan outputs removed from both
sides. The stitched netlist (``5_stitch.v``, the last one through global
placement) is proved equal to the RTL with the registers free, so the checker
relates them itself. The routed netlist (``final.v``, the one in the GDS) is
then proved equal to the stitched one with every register paired with its
namesake, so every input pin of every register and clock gate is a compare
point. The clock tree's buffers and resized clock gates are read through
their Liberty functions. The fill and tap cells, which have no pins, are the
only cells left out, and they are counted.

``make tile-equivalence`` and ``make top-equivalence`` run the first step, and
``make tile-equivalence-routed`` and ``make top-equivalence-routed`` run both.
The top's reference keeps ``cfo_tile`` as a black box, as synthesis does, so
the eight tiles and the five SRAMs are compared at their pins, and the two
levels' proofs together cover the macro as built. A proof passes only when
every compare point is proved. An undecided point fails it. CI runs the
tile's first step, and ``make signoff`` runs all four proofs among its own
checks.

On the 1.2 work's build (9a2adbf, run at f1f99d1 on 3 threads) every compare
point was proved:

=====  ===============  ================  =========  ==========  ==========
Level  Stitched to RTL  Routed to         Registers  Stitched    Routed
                        stitched                     proof wall  proof wall
=====  ===============  ================  =========  ==========  ==========
tile   226              6,806             1,651      25.0 s      1.5 s
top    2,924            26,388            5,883      21.5 s      2.6 s
=====  ===============  ================  =========  ==========  ==========

The top's stitched points are 1,060 output bits, 1,813 box pins and 51 clock
gate pins. Its routed points add the other input pins of every register. The top's
chains are reordered after the clock tree, which is why ``scan_en`` must be
held low in the routed step.

The negative cases change one gate, picked by a rule on the current netlist.
The cone of a named register is searched back from its D pin, and the first
cell with a twin of the other function and the same pins is swapped. A case
fails if no such gate is found, and passes only if the proof fails at the
expected point. ``make test-equivalence`` changes a gate in the cone of the
NCO register ``u_nco.tile_phase[71]`` (tile 2's start phase, bit 23) in the
top's stitched netlist. It failed at ``u_tile2.tile_phase[23]``.
``make test-equivalence-routed`` does the same in the routed netlists, with
``g_lane[7].u_lane.table_phase[9]`` in the tile and the same NCO register at
the top, and each routed proof failed at the data pin of its register. A
changed gate in the pair product failed the stitched proof on release 1.1,
but with no answer after 657 s and no point named. ``runs/equivalence.rst``
holds the runs.

Own checks of the layout
------------------------

Sign-off judges the tile and the macro each on its own and times the macro
through the tile's Liberty view. Three scripts measure what that leaves out.
Each is a make target that prints a PASS or FAIL line with its figure for
every item, and fails when an input is missing, changes while it is read, or
a session stops early. ``make signoff`` runs them after the two sign-off runs,
with the scan shift of the final netlists and the four-state run.

=======================  ===============================  ==============================================
Target                   Script                           Judges
=======================  ===============================  ==============================================
``flat-timing``          ``scripts/flat_timing.tcl``      the routed macro with every tile flat, SS, TT, FF
``check-views``          ``scripts/check_views.*``        the tile's Liberty views and abstract
``check-handoff-views``  ``scripts/check_views.*``        the macro's hand-off views and abstract
``check-targets``        ``scripts/check_targets.py``     Vt mix, tile shape, outline, channels, cells, latency
=======================  ===============================  ==============================================

Flat timing reads the routed top and tile netlists, the top's SPEF and the
tile's SPEF under each instance, and the top's ``func`` constraints with
propagated clocks, one corner a session. Each SPEF is read once, because a
second read adds to the tiles' parasitics. A register's arrival is taken at
its clock pin on the rising edge. Insertion uses the late arrival, while skew,
the split between the levels and the register alignment use the mean of early
and late, which leaves the derates out. SRAMs and clock gates are not counted
as registers. The parasitics are the flow's, not sign-off's fresh
extraction.

==========================================================  ==========  ==========
Item                                                        Limit       Corners
==========================================================  ==========  ==========
setup and hold WNS                                          0 ps        all
timed or clock nets without full parasitics                 none        all
insertion from ``clk`` to any register                      595 ps      SS
top's path to each tile clock pin                           350 ps      SS
tile's own tree                                             200 ps      SS
skew over all registers                                     100 ps      all
top's port registers about their mean                       30 ps       all
each tile's boundary registers and the strip beside it      20 ps       all
hold slack of every boundary pair                           0 ps        all
==========================================================  ==========  ==========

The split of the insertion between the levels was re-derived from the
routed tree. The first bounds, 280 ps for the tile's tree and 270 ps for the
top's path to its pin, came before any tree existed. In the release
candidate 1582a3b the tile trees took 124.1 to 130.9 ps and the top's path
275.4 to 282.5 ps at SS, and those eight items failed. The bounds are now
200 ps and 350 ps, with 45 ps left for derates, and the same layout passes
them with those figures. On the bad case ``flat_split.tcl`` the check then
failed as it should, with ``u_tile3: top's path to the clock pin 361.5 ps at
most 350`` and ``u_tile5: own tree 210.3 ps at most 200``, and no other
tile failed a split item (``make test-flat-timing-split`` at 40eb393).

The boundary pairs are the registers at both ends of every timed path
through a tile pin other than ``clk`` and the scan pins. The 20 ps alignment
binds the tile's own boundary registers and the west and east strip
registers, which face them with no logic between. The band registers that
drive the control pins and take the estimator outputs sit up to 300 um away
behind repeated wires, so their spread is printed and only their hold is
judged.

The views check times every port of the routed layout and of a wrapper around
each corner's Liberty view under the same constraints (the ``func`` SDC
without port drivers, zero port delays, no uncertainty), at zero input slew
and a 4 fF load. Every setup, hold and clock-to-output time must agree within
10 ps. The abstract must match the layout's DEF in size, pin names,
directions, layers and shapes (rectangles only, no obstructions).

The targets check reads the final DEFs and the workload run of the
testbench. It requires SLVT at most 32% of the cells at each level and in
total, a tile aspect of 2.7 to 3.3, tile utilization of 55% to 68% (taps in,
fill out), a macro outline taller than wide, every tile R0 with channels of at
most 12 um, the macro's total of placed cells within 25% of the planned
227,000, and a latency of at most 10 cycles. Each level's own count is
printed beside it; sign-off's size check judges it against the planned
cells of the specification's limits. The tolerances on aspect, utilization
and the total are the project's reading of "about" in the requirements.

``make test-own-checks`` runs each check on a bad input and passes only if it
fails for the stated reason.

============================  ================================================
Case                          Expected failure
============================  ================================================
``flat_late_tile.tcl``        tile 3's clock 85 ps late: its alignment and hold
``flat_split.tcl``            tile 3's pin past 350 ps, tile 5's tree past 200 ps
SS layout, TT view            port times beyond 10 ps
``views_pin_layer.sed``       in_data[1] on M3 in the abstract
``targets_bad_tile.def``      aspect 2:1, SLVT 60%
``targets_slow_bench.log``    latency 11 cycles
============================  ================================================

Revision 2
----------

Revision 2 is verified on a patched copy of the sources. ``make
eco-sources`` copies ``rtl/`` and ``tb/`` into ``build/eco/`` and applies
``eco/rtl.patch`` and ``eco/tb.patch``, and a hunk that does not apply
exactly stops it. ``designs/alpheratz_cfo_eco.json`` names the copy, and
``signoff/alpheratz_cfo_eco.toml`` judges it with the base's limits.

The bench patch changes the bench's reference of one copy in two places
only: ``ID`` reads ``0xCF0A0208``, and ``PKT_ERRORS`` is writable, a write
clearing both counts and the cause at the edge at which it applies. It also
adds ``test=errors_clear``, which takes the place of ``test=malformed`` in
the design description because sign-off allows twelve runs. The new run is
the malformed run as it stands, which ends with both counts at 65,535 and
cause 3, followed by these steps:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Drives
     - Checks
   * - A read of ``PKT_ERRORS``, a write to it with hop 1 and a
       three-word write to it
     - ``PKT_ERRORS`` still ``0xFFFFFFFF``
   * - A write with random data
     - ``PKT_ERRORS`` and ``PKT_CAUSE`` read 0
   * - Three stray words, a read cut by a gap, and its last word, which is
       then stray
     - ``PKT_ERRORS`` ``0x00040001``, ``PKT_CAUSE`` 1
   * - A write of ``0xFFFFFFFF``, with a stray word in the cycle after its
       last word
     - ``PKT_ERRORS`` ``0x00010000``, ``PKT_CAUSE`` 0
   * - A write of 0, with a one-word write in the cycle after its last word
     - ``PKT_ERRORS`` ``0x00000001``, ``PKT_CAUSE`` 3
   * - A read of ``ID``
     - ``0xCF0A0208``

Each of these values is checked on its own as well as by the reference,
whose reads of ``PKT_ERRORS`` accept any of the last four values. The words
right behind the clearing write are the nearest errors that the pins can
give, and they reach the counters one edge after the clear. A count due at
the clear's edge itself cannot arise at the copy that takes the write
(interface, section Revisions), so the rule that such a count is lost is
not exercised.

``make test-eco-bench-base`` runs ``test=errors_clear`` of the patched bench
on the base RTL in the simulator. It passes only if the run was built, ran
to its end and failed at the clear. On the base RTL of b0d0c7a the run ended
with ``BENCH FAIL: 14 mismatches``, the first ``read of register 0x00 (tag
0x0012) gave 0xcf0a0108, expected 0xcf0a0208`` and, at the clear,
``PKT_ERRORS 0xffffffff after the clear, expected 0``.

=============================================  ============================  ===================================
Run                                            Sources                       Result
=============================================  ============================  ===================================
``signoff/alpheratz_cfo.toml``, bench          base RTL of b0d0c7a           12 runs pass, 34.7 s in all
``signoff/alpheratz_cfo_eco.toml``, bench      patches of a3fda62            12 runs pass, 36.0 s in all
``test=errors_clear`` in the ECO run           patches of a3fda62            131,809 cycles, 72 reads checked
``make test-eco-bench-base``                   base RTL, patched bench       run fails as required
=============================================  ============================  ===================================

The ECO's layout is proved against the patched RTL in two steps with
``scan_en`` held at 0 (``make eco-equivalence``): the patched RTL against
the ECO's synthesis, then that netlist against the routed ECO, register by
register, with the unused spare cells and the scan inputs taken out and the
15 spare cells in use kept. Both ended EQUIVALENT on the build of d808016,
the second with all 14,656 compare points proved. The spare flops sit in the
scan chains of the base, and the scan shift simulation shifts every chain
of both levels with them (``make own-scan-shift`` on the same build: the
tile's two chains of 780 registers, and the top's 16 chains of 1,150 and
1,151 through the tiles, with no mismatch).

What is not verified
--------------------

* Sign-off's gate-level runs (``gatesim``) were not part of this record.
* The tile's ports are not observed directly. ``est_p`` and ``est_d`` are
  checked only through what the estimator makes of them, and the four tile
  survivors above change ``est_d`` in cycles that the top never reads.
* Whether the clock gates save power is not measured. The gating test checks
  that each of the 60 gates is enabled only on the edges that the
  specification's schedule gives its unit, and at least once for its work,
  and counts its enabled edges (the spectrum engine's on 83.5% of the edges of
  ``test=acquire``). The power that this saves is still only in sign-off's
  power figure.
* Estimates outside the three expected-value files are checked within the
  allowances above, not exactly.
* Settling across the whole capture range, every gain setting and every
  ``M`` is shown by the model, not by the RTL. In the RTL the loop runs at
  ``M`` = 0, 1 and 2 with the default gains and with ``GAINS = 0x120``, and
  ``M = 7`` in manual mode.
* A write of ``RESTART``, ``MODE`` or ``FREQ_MANUAL`` near the decision in
  frame ``L + 2`` is not checked cycle by cycle. The bench keeps ``FREQ_MANUAL`` writes
  out of the last four and the first three cycles of a frame, and fails its
  own schedule otherwise.
* No run makes a manual-mode decision that takes the stage out of TRACK, so
  the integrator's hold there is judged only where the stage stays.
* Resets shorter than 16 cycles are not tested, since they are not
  supported.
* The random starts cover three runs from three starts each.
* The chain bench and the four-state run are not counted in coverage or
  mutants.
* Scan covers the shift path only, without shift timing or capture cycles.
* Revision 2 has had lock, design and bench only. Its coverage, mutants and
  gate-level runs, and ``make chain``, whose reference still expects
  ``0xCF0A0108`` from every copy, were not run on the patched copy.
