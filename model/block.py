"""Frame-level simulation of the block: NCO, lanes, windows, periods and the loop."""

from dataclasses import dataclass, field

import numpy as np

import cfo_model as cm
from stimulus import exact_symbols, test_symbols


@dataclass
class Scenario:
    offset: int
    seed: int = 1
    accum: int = 0
    # ACCUM.CHECK: the acquisition check spans 2^check complete windows
    check: int = 6
    gains: int = 0x141
    mode: int = 1
    frames: int = 16
    # frame -> word, written in that frame before the sample cycle
    manual_writes: dict = field(default_factory=dict)
    # frames in which RESTART is written; frame 0 holds the configuration write
    restarts: tuple = (0,)
    # valid flags per NCO-stage cycle, None for full rate from cycle 1
    valid: np.ndarray = None
    amplitude: int = 90
    # exact rotation instead of the table in the input, for analysis only
    exact_input: bool = False
    # "qpsk" or "qam16"
    modulation: str = "qpsk"
    # (beat, offset): the input's offset changes to offset from that beat on
    offset_steps: tuple = ()


@dataclass
class Period:
    start: int
    m: int
    windows: int = 0
    d_sum: tuple = (0, 0)
    power: np.ndarray = None
    loop: bool = False
    checked: bool = False
    acquiring: bool = True
    check_sum: tuple = (0, 0)


@dataclass
class Window:
    frame: int
    complete: bool
    words: np.ndarray = None
    a: tuple = (0, 0)
    d: tuple = (0, 0)


class Block:
    """One copy of the macro, stepped a frame at a time at the NCO stage."""

    def __init__(self, scenario, all_lanes=True):
        self.scenario = scenario
        self.all_lanes = all_lanes
        self.freq = 0
        self.phase = 0
        self.next_beat = 0
        self.acc = 0
        self.updates = 0
        self.discards = 0
        self.registers = dict(acquisition=0, coarse=0, fine=0, peak_power=0, peak=0, stage=0)
        # reset acts as a restart with M at its reset value
        self.period = Period(0, 0)
        self.pending_decisions = []
        self.pending_update = None
        self.pending_manual = None
        self.last_output = None
        self.decisions = []
        # acquisition check: windows since it began, their sum, and the last complete one
        self.check_count = 0
        self.check_length = 1
        self.check_sum = (0, 0)
        self.check_done = (0, 0)
        self.check_ready = False

    # Traffic

    def frame_cycles(self, frame):
        cycles = np.arange(frame * cm.FRAME, (frame + 1) * cm.FRAME)
        if self.scenario.valid is None:
            return cycles[cycles >= 1]
        valid = self.scenario.valid
        inside = cycles[cycles < len(valid)]
        return inside[valid[inside]]

    # Data path of one frame

    def run_frame_data(self, frame):
        cycles = self.frame_cycles(frame)
        count = len(cycles)
        beats = self.next_beat + np.arange(count)
        phases = (self.phase + cm.HALF * self.freq * np.arange(count)) % cm.TURN
        in_window = np.flatnonzero(cycles % cm.FRAME <= cm.FRAME - 2)[:cm.WINDOW]
        complete = len(in_window) == cm.WINDOW
        used = complete and frame >= self.period.start

        if self.all_lanes:
            i_in, q_in = self.source(beats)
            positions = np.arange(cm.SYMBOLS) % cm.HALF
            i_out, q_out = cm.derotate(i_in, q_in, cm.lane_phases(phases, self.freq, positions))
            self.last_output = (beats, i_out, q_out)
            i_est = i_out[in_window][:, cm.ESTIMATOR_SYMBOLS]
            q_est = q_out[in_window][:, cm.ESTIMATOR_SYMBOLS]
        elif complete:
            i_in, q_in = self.source(beats[in_window], cm.ESTIMATOR_SYMBOLS)
            positions = cm.ESTIMATOR_SYMBOLS % cm.HALF
            i_est, q_est = cm.derotate(i_in, q_in, cm.lane_phases(phases[in_window], self.freq, positions))

        self.phase = (self.phase + cm.HALF * self.freq * count) % cm.TURN
        self.next_beat += count

        if not complete:
            return Window(frame, False)
        p_i, p_q = cm.fourth_power(i_est, q_est)
        lag = cm.lag_product_sum(p_i, p_q)
        if not used:
            return Window(frame, True, a=lag)
        d_i, d_q = cm.diff_window_sum(p_i, p_q)
        return Window(frame, True, cm.capture_words(p_i, p_q), lag, cm.differential_window(d_i, d_q))

    def source(self, beats, symbols=None):
        """Input symbols of the given beats, with the offset steps applied by beat."""
        scenario = self.scenario
        generator = exact_symbols if scenario.exact_input else test_symbols
        offsets = np.full(len(beats), scenario.offset, dtype=np.int64)
        for first_beat, offset in scenario.offset_steps:
            offsets[beats >= first_beat] = offset
        i_in = np.zeros((len(beats), cm.SYMBOLS if symbols is None else len(symbols)), dtype=np.int64)
        q_in = np.zeros_like(i_in)
        for offset in np.unique(offsets):
            rows = offsets == offset
            i_part, q_part = generator(int(offset), scenario.seed, beats[rows], symbols,
                                       scenario.amplitude, scenario.modulation)
            i_in[rows] = i_part
            q_in[rows] = q_part
        return i_in, q_in

    # Estimator

    def restart(self, first_window):
        self.acc = 0
        self.updates = 0
        self.registers = dict(acquisition=0, coarse=0, fine=0, peak_power=0, peak=0, stage=0)
        self.pending_decisions = []
        self.pending_update = None
        self.period = Period(first_window, self.accum_m())
        self.clear_check()

    def accum_m(self):
        return self.scenario.accum & 7

    def clear_check(self):
        self.check_count = 0
        self.check_ready = False

    def take_check_window(self, window, blocked):
        """The check at the edge that ends the window's frame.

        A word applied at that edge by a manual write or by an ACQUIRE or
        COARSE update, or a restart in the frame, begins a new check without
        the window. Otherwise every complete window counts, in a period or not.
        """
        if blocked:
            self.clear_check()
            return
        if not window.complete:
            return
        if self.check_count == 0:
            self.check_length = 1 << (self.scenario.check & 7)
            self.check_sum = (0, 0)
        self.check_sum = cm.check_add(self.check_sum, window.a)
        self.check_count += 1
        if self.check_count == self.check_length:
            self.check_done = self.check_sum
            self.check_ready = True
            self.check_count = 0

    def add_window(self, window):
        period = self.period
        if window.frame < period.start or window.words is None:
            return
        m = period.m
        bins = cm.spectrum(window.words)
        power = cm.bin_power(bins, m)
        period.power = cm.accumulate_power(period.power, power, period.windows == 0)
        period.d_sum = tuple(int(cm.wrap(s + (w >> m), 32)) for s, w in zip(period.d_sum, window.d))
        period.windows += 1
        if period.windows == 1 << m:
            # The period takes the last complete check, and the stage as it
            # stands, when its last window ends. Acquiring without a check
            # holds: no update, and the next period follows at once.
            period.checked = self.check_ready
            period.check_sum = self.check_done
            self.check_ready = False
            period.acquiring = self.registers["stage"] in (cm.STAGE_NONE, cm.STAGE_ACQUIRE)
            held = period.acquiring and not period.checked
            period.loop = bool(self.scenario.mode & 1) and not held
            self.pending_decisions.append((window.frame + 2, period))
            # in loop mode the next two windows are taken with the word that the update replaces
            delay = 3 if period.loop else 1
            self.period = Period(window.frame + delay, self.accum_m())

    def decide(self, frame, period):
        peak, q, coarse = cm.peak_search(period.power)
        fine = cm.fine_estimate(period.d_sum)
        if period.checked:
            acquisition = cm.acquisition_estimate(period.check_sum)
            reference = acquisition
        else:
            acquisition = self.registers["acquisition"]
            reference = 0
        coarse_alias = cm.alias_choice(coarse, reference)
        if period.acquiring and not period.checked:
            stage, error = self.registers["stage"], None
        else:
            stage, error = cm.choose_stage(acquisition, coarse_alias, fine, period.checked, period.acquiring)
        self.registers = dict(acquisition=acquisition, coarse=coarse_alias, fine=fine,
                              peak_power=int(period.power[peak]), peak=peak, stage=stage)
        self.decisions.append(dict(frame=frame, period_start=period.start, m=period.m, peak=peak, q=q,
                                   peak_power=int(period.power[peak]), acquisition=acquisition,
                                   coarse=coarse_alias, fine=fine, stage=stage, error=error, freq=self.freq,
                                   checked=period.checked, acquiring=period.acquiring))
        if period.loop:
            freq, self.acc = cm.loop_filter(stage, error, self.freq, self.acc, self.scenario.gains)
            self.pending_update = (frame + 1, freq, stage)

    def apply_word(self, frame, word):
        # A new word discards every window taken before it, with the periods in flight.
        self.freq = word
        self.pending_decisions = []
        self.period = Period(frame, self.accum_m())

    def step(self, frame):
        if self.pending_manual is not None:
            self.apply_word(frame, self.pending_manual)
            self.pending_manual = None
            self.pending_update = None
            self.acc = 0
            # a manual word starts acquisition again
            self.registers["stage"] = cm.STAGE_NONE
        elif self.pending_update is not None and self.pending_update[0] == frame:
            self.apply_word(frame, self.pending_update[1])
            self.pending_update = None
            self.updates += 1

        window = self.run_frame_data(frame)

        restarted = frame in self.scenario.restarts
        if restarted:
            self.restart(frame + 1)
        else:
            due = [entry for entry in self.pending_decisions if entry[0] == frame]
            self.pending_decisions = [entry for entry in self.pending_decisions if entry[0] != frame]
            for _, period in due:
                self.decide(frame, period)

        if frame in self.scenario.manual_writes:
            self.pending_manual = self.scenario.manual_writes[frame] & (cm.TURN - 1)

        snapshot = self.read_registers(frame)

        update = self.pending_update
        large_update = (update is not None and update[0] == frame + 1
                        and update[2] in (cm.STAGE_ACQUIRE, cm.STAGE_COARSE))
        blocked = restarted or self.pending_manual is not None or large_update
        self.take_check_window(window, blocked)
        if window.complete:
            self.add_window(window)
        else:
            self.discards += 1
        return snapshot

    def read_registers(self, frame):
        r = self.registers
        status = (r["peak"] | (r["stage"] << 8) | ((self.pending_manual is not None) << 10)
                  | ((self.updates & 0xFFFF) << 16))
        return dict(frame=frame, freq=self.freq, status=status,
                    acquisition=r["acquisition"] & 0xFFFFFFFF,
                    coarse=r["coarse"] & 0xFFFFFFFF,
                    fine=r["fine"] & 0xFFFFFFFF,
                    peak_power=r["peak_power"],
                    integrator=self.acc & 0xFFFFFFFF,
                    frames=(frame + 1) & 0xFFFFFFFF,
                    discards=self.discards & 0xFFFFFFFF)

    def run(self):
        return [self.step(frame) for frame in range(self.scenario.frames)]


RECORD_FIELDS = ("frame", "freq", "status", "acquisition", "coarse", "fine", "peak_power", "integrator")


def simulate(scenario, all_lanes=True):
    block = Block(scenario, all_lanes)
    return block.run(), block
