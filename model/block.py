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


@dataclass
class Period:
    start: int
    m: int
    windows: int = 0
    a_sum: tuple = (0, 0)
    d_sum: tuple = (0, 0)
    power: np.ndarray = None
    loop: bool = False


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

        source = exact_symbols if self.scenario.exact_input else test_symbols
        if self.all_lanes:
            i_in, q_in = source(self.scenario.offset, self.scenario.seed, beats,
                                amplitude=self.scenario.amplitude)
            positions = np.arange(cm.SYMBOLS) % cm.HALF
            i_out, q_out = cm.derotate(i_in, q_in, cm.lane_phases(phases, self.freq, positions))
            self.last_output = (beats, i_out, q_out)
            i_est = i_out[in_window][:, cm.ESTIMATOR_SYMBOLS]
            q_est = q_out[in_window][:, cm.ESTIMATOR_SYMBOLS]
        elif used:
            i_in, q_in = source(self.scenario.offset, self.scenario.seed, beats[in_window],
                                cm.ESTIMATOR_SYMBOLS, self.scenario.amplitude)
            positions = cm.ESTIMATOR_SYMBOLS % cm.HALF
            i_est, q_est = cm.derotate(i_in, q_in, cm.lane_phases(phases[in_window], self.freq, positions))

        self.phase = (self.phase + cm.HALF * self.freq * count) % cm.TURN
        self.next_beat += count

        if not used:
            return Window(frame, complete)
        p_i, p_q = cm.fourth_power(i_est, q_est)
        d_i, d_q = cm.diff_window_sum(p_i, p_q)
        return Window(frame, True, cm.capture_words(p_i, p_q), cm.lag_product_sum(p_i, p_q),
                      (int(cm.wrap(d_i.sum(), 32)), int(cm.wrap(d_q.sum(), 32))))

    # Estimator

    def restart(self, first_window):
        self.acc = 0
        self.updates = 0
        self.registers = dict(acquisition=0, coarse=0, fine=0, peak_power=0, peak=0, stage=0)
        self.pending_decisions = []
        self.pending_update = None
        self.period = Period(first_window, self.accum_m())

    def accum_m(self):
        return self.scenario.accum & 7

    def add_window(self, window):
        period = self.period
        if window.frame < period.start or window.words is None:
            return
        m = period.m
        bins = cm.spectrum(window.words)
        power = cm.bin_power(bins, m)
        period.power = cm.accumulate_power(period.power, power, period.windows == 0)
        period.a_sum = tuple(int(cm.wrap(s + (w >> m), 32)) for s, w in zip(period.a_sum, window.a))
        period.d_sum = tuple(int(cm.wrap(s + (w >> m), 32)) for s, w in zip(period.d_sum, window.d))
        period.windows += 1
        if period.windows == 1 << m:
            period.loop = bool(self.scenario.mode & 1)
            self.pending_decisions.append((window.frame + 2, period))
            # in loop mode the next two windows are taken with the word that the update replaces
            delay = 3 if period.loop else 1
            self.period = Period(window.frame + delay, self.accum_m())

    def decide(self, frame, period):
        peak, q, coarse = cm.peak_search(period.power)
        acquisition = cm.acquisition_estimate(period.a_sum)
        fine = cm.fine_estimate(period.d_sum)
        coarse_alias = cm.alias_choice(coarse, acquisition)
        stage, error = cm.choose_stage(acquisition, coarse_alias, fine)
        self.registers = dict(acquisition=acquisition, coarse=coarse_alias, fine=fine,
                              peak_power=int(period.power[peak]), peak=peak, stage=stage)
        self.decisions.append(dict(frame=frame, period_start=period.start, m=period.m, peak=peak, q=q,
                                   peak_power=int(period.power[peak]), acquisition=acquisition,
                                   coarse=coarse_alias, fine=fine, stage=stage, error=error, freq=self.freq))
        if period.loop:
            freq, self.acc = cm.loop_filter(stage, error, self.freq, self.acc, self.scenario.gains)
            self.pending_update = (frame + 1, freq)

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
        elif self.pending_update is not None and self.pending_update[0] == frame:
            self.apply_word(frame, self.pending_update[1])
            self.pending_update = None
            self.updates += 1

        window = self.run_frame_data(frame)

        if frame in self.scenario.restarts:
            self.restart(frame + 1)
        else:
            due = [entry for entry in self.pending_decisions if entry[0] == frame]
            self.pending_decisions = [entry for entry in self.pending_decisions if entry[0] != frame]
            for _, period in due:
                self.decide(frame, period)

        if frame in self.scenario.manual_writes:
            self.pending_manual = self.scenario.manual_writes[frame] & (cm.TURN - 1)

        snapshot = self.read_registers(frame)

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
