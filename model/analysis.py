#!/usr/bin/env python3
"""Error budget of the table, loop settling, step responses and power headroom."""

import argparse
import functools
import math
import pathlib
import sys
import time

import numpy as np

import cfo_model as cm
from block import Scenario, simulate

# Residual band of a settled loop, in frequency-word units (Rs/2^18, 130 kHz at 34 GBd)
SETTLED_BAND = 64
# the same for 16-QAM at M = 0, about four times the RMS jitter of the fine estimate
QAM_BAND = 4096
# check length of the gain sweep, whose QPSK signal needs no averaging of a
FAST_CHECK = 0
# Band of the error model, four steps of the fine estimate
MODEL_BAND = 8
RS_HZ = 34e9


def hertz(units):
    return units * RS_HZ / 2 ** 24


def residual_of(offset, freq):
    return cm.signed24(offset - freq)


# Table error budget

def table_budget(log, symbols=400_000, seed=1):
    ok = True
    rng = np.random.default_rng(seed)
    for phase_bits, count, rms_budget in ((10, symbols, 0.35), (9, symbols // 2, None)):
        i_in = rng.integers(-128, 128, count)
        q_in = rng.integers(-128, 128, count)
        phase = rng.integers(0, cm.TURN, count)
        table = cm.sine_table(phase_bits)
        i_out, q_out = cm.derotate(i_in, q_in, phase, table, phase_bits)

        angle = 2 * np.pi * phase / cm.TURN
        exact_i = np.clip(i_in * np.cos(angle) + q_in * np.sin(angle), -128, 127)
        exact_q = np.clip(q_in * np.cos(angle) - i_in * np.sin(angle), -128, 127)
        error = np.concatenate([i_out - exact_i, q_out - exact_q])
        against_rounded = np.concatenate([i_out - np.round(exact_i), q_out - np.round(exact_q)])
        rounding = np.concatenate([np.round(exact_i) - exact_i, np.round(exact_q) - exact_q])

        worst = int(np.abs(against_rounded).max())
        rms = math.sqrt((error ** 2).mean())
        rounding_rms = math.sqrt((rounding ** 2).mean())
        log(f"table of {phase_bits} phase bits, {count} symbols: worst {worst} LSB against the rounded "
            f"rotation, RMS {rms:.3f} LSB against the exact one (rounding alone {rounding_rms:.3f})")
        if rms_budget is not None:
            passed = worst <= 1 and rms <= rms_budget
            ok &= passed
            log(f"  budget 1 LSB worst, {rms_budget} LSB RMS: {'met' if passed else 'BROKEN'}")
    return ok


# Settling from offsets across the capture range

def settling_updates(residuals, band):
    """Updates after which the residual stays within the band, or None."""
    for index in range(len(residuals)):
        if all(abs(r) <= band for r in residuals[index:]):
            return index
    return None


def settle_run(offset, seed=1, accum=0, gains=0x141, updates=32, exact_input=False, check=6,
               modulation="qpsk", offset_steps=(), frames=None):
    """Residuals and stages at the loop's updates; held periods give none."""
    if frames is None:
        # up to three checks before TRACK, then the updates
        frames = 1 + 3 * ((1 << check) + 3) + updates * ((1 << accum) + 2)
    _, block = simulate(Scenario(offset=offset, seed=seed, accum=accum, check=check, gains=gains, mode=1,
                                 frames=frames, exact_input=exact_input, modulation=modulation,
                                 offset_steps=offset_steps), all_lanes=False)
    final_offset = offset_steps[-1][1] if offset_steps else offset
    updated = [d for d in block.decisions if not (d["acquiring"] and not d["checked"])]
    history = [residual_of(final_offset if d["frame"] * cm.FRAME > (offset_steps[-1][0] if offset_steps else 0)
                           else offset, d["freq"]) for d in updated]
    stages = [d["stage"] for d in updated]
    history.append(residual_of(final_offset, block.freq))
    stages.append(stages[-1] if stages else 0)
    return history, stages


def reacquisitions(stages):
    """Updates at which the loop left TRACK after first reaching it."""
    if cm.STAGE_TRACK not in stages:
        return []
    first = stages.index(cm.STAGE_TRACK)
    return [index for index in range(first, len(stages)) if stages[index] != cm.STAGE_TRACK]


def unaliased(residual, edge):
    return residual - (-(1 << 22) if residual < 0 else 1 << 22) if abs(residual) > edge else residual


def fine_error(log):
    errors = []
    for offset in range(-301, 302, 7):
        _, block = simulate(Scenario(offset=offset, seed=2, mode=0, frames=4), all_lanes=False)
        errors.append(block.decisions[0]["fine"] - offset)
    log(f"  fine estimate minus residual at residuals -301..301 (manual mode, M = 0): "
        f"mean {np.mean(errors):.1f}, from {min(errors)} to {max(errors)} units")


def settling(log):
    ok = True
    edge = 1 << 21
    alias = 1 << 17
    # the test signal repeats its table error every beat when 32*F is a multiple of 2^14
    table_step = 1 << 14
    rng = np.random.default_rng(11)
    points = {}
    for k in range(64):
        points[-edge + k * (1 << 16) + 1 + 3 * k] = "grid"
    for value in rng.integers(-edge, edge, 24):
        points[int(value)] = "random"
    for k in (-3, -1, 1, 3):
        points[k * 5 * (1 << 15)] = "table-aligned"
    for k in range(-15, 16):
        points[k * alias] = "Rs/128 multiple"
    for value in (edge - table_step - 1, edge - 1024, edge - 64, edge + 1000, edge + table_step + 1):
        points[value] = "edge"
        points[-value] = "edge"
    for value in (edge + (1 << 15), edge + 200_000):
        points[value] = "outside"
        points[-value] = "outside"

    rows = []
    for offset, kind in sorted(points.items()):
        seed = 1 + len(rows) % 7
        history, stages = settle_run(offset, seed)
        leaves = reacquisitions(stages)
        transient = history[:leaves[0]] if leaves else history
        final = transient[-1]
        aliased = abs(final) > edge
        relative = [unaliased(r, edge) for r in transient]
        settled_at = settling_updates(relative, SETTLED_BAND)
        rows.append((offset, kind, seed, final, aliased, settled_at, stages))

        if abs(offset) > edge + table_step:
            passed = aliased and settled_at is not None
        elif abs(offset) <= edge - table_step:
            passed = not aliased and settled_at is not None
        else:
            passed = settled_at is not None
        ok &= passed
        if not passed or kind not in ("grid", "random", "Rs/128 multiple"):
            log(f"  offset {offset:9d} ({kind}, seed {seed}): final residual {final}, "
                f"{'alias' if aliased else 'direct'}, settled after {settled_at} updates, "
                f"stages {''.join('-ACT'[s] for s in stages[:6])}"
                f"{', leaves TRACK at ' + str(leaves) if leaves else ''}{'' if passed else '  FAILED'}")

    inside = [r for r in rows if abs(r[0]) <= edge - table_step]
    times = [r[5] for r in inside if r[5] is not None]
    finals = [r[3] for r in inside if not r[4]]
    log(f"settling of QPSK at M = 0, N = 6, gains 0x141: {len(rows)} offsets, "
        f"{len(inside)} within +-(2^21 - 2^14)")
    log(f"  settled within +-{SETTLED_BAND} units after at most {max(times)} updates, "
        f"median {int(np.median(times))} updates")
    log(f"  final residuals from {min(finals)} to {max(finals)} units "
        f"({hertz(min(finals)) / 1e3:.1f} to {hertz(max(finals)) / 1e3:.1f} kHz at 34 GBd)")
    for kind in ("grid", "random", "table-aligned", "Rs/128 multiple"):
        values = [r[3] for r in inside if r[1] == kind and not r[4]]
        log(f"  {kind}: final residuals {min(values)} to {max(values)}")
    log(f"  aliased by 2^22 within +-2^21: {[r[0] for r in rows if r[4] and abs(r[0]) <= edge] or 'none'}")
    false_locks = [r[0] for r in rows if r[1] == "Rs/128 multiple" and abs(r[0]) < edge
                   and (r[4] or r[5] is None)]
    log(f"  false locks at multiples of Rs/128: {false_locks or 'none'}")
    fine_error(log)

    hold = 200
    log(f"hold test: {hold} updates at every multiple of Rs/32 and three other offsets")
    for offset in [k * (1 << 19) for k in range(-4, 5)] + [123_457, -777_777, 493_447]:
        counts = []
        for exact_input in (False, True):
            history, stages = settle_run(offset, 1, updates=hold, exact_input=exact_input)
            leaves = reacquisitions(stages)
            steady = [unaliased(r, edge) for r in history[12:]]
            counts.append((len(leaves), max(map(abs, steady))))
            if exact_input:
                ok &= not leaves
        log(f"  offset {offset:9d}: test signal leaves TRACK {counts[0][0]} times (largest residual "
            f"after update 12: {counts[0][1]}), exactly rotated input {counts[1][0]} times "
            f"({counts[1][1]}){'' if counts[1][0] == 0 else '  FAILED'}")
    log(f"  settling {'met' if ok else 'BROKEN'}")
    return ok


# False lock with 16-QAM

def false_lock(log):
    """16-QAM from every multiple of Rs/128, and steps of whole aliases once the loop tracks."""
    ok = True
    alias = 1 << 17
    frames = 420
    log(f"16-QAM at M = 0, N = 6, gains 0x141, {frames} frames from each multiple of Rs/128 (2^17 units)")
    log(f"  locked: no ACQUIRE in the last 20 updates, residual within +-{QAM_BAND}")
    worst = 0
    failures = []
    for k in range(-15, 16):
        offset = k * alias + 1000 * (k % 3)
        history, stages = settle_run(offset, seed=1 + (k + 15) % 5, modulation="qam16", frames=frames)
        tail = history[-20:]
        passed = cm.STAGE_ACQUIRE not in stages[-20:] and max(map(abs, tail)) <= QAM_BAND
        worst = max(worst, max(map(abs, tail)))
        if not passed:
            failures.append(offset)
            log(f"  offset {offset}: stages {''.join('-ACT'[s] for s in stages[-20:])}, tail {tail[-5:]}  FAILED")
        ok &= passed
    log(f"  {31 - len(failures)} of 31 locked, largest residual in the last 20 updates {worst} units")

    log("steps of whole aliases at frame 140, after the loop has reached TRACK")
    for modulation in ("qpsk", "qam16"):
        for k in (-3, -1, 1, 2):
            start = 20_000
            step = start + k * alias
            history, stages = settle_run(start, seed=6, modulation=modulation, frames=frames,
                                         offset_steps=((140 * cm.FRAME, step),))
            band = QAM_BAND if modulation == "qam16" else SETTLED_BAND
            tail = history[-10:]
            passed = cm.STAGE_ACQUIRE not in stages[-10:] and max(map(abs, tail)) <= band
            left = cm.STAGE_ACQUIRE in stages[stages.index(cm.STAGE_TRACK):] if cm.STAGE_TRACK in stages else False
            passed &= left
            ok &= passed
            log(f"  {modulation} step {k:+d} alias: leaves TRACK {'yes' if left else 'no'}, residual at the end "
                f"{history[-1]}{'' if passed else '  FAILED'}")

    log("16-QAM acquisition estimate against the residual, manual mode, residuals 0 and 200000, seeds 1 and 2")
    for check in (0, 2, 4, 6):
        errors = []
        for seed in (1, 2):
            for offset in (0, 200_000):
                frames = 1 + 12 * (1 << check) if check else 200
                _, block = simulate(Scenario(offset=offset, accum=0, check=check, mode=0, frames=frames,
                                             modulation="qam16", seed=seed), all_lanes=False)
                errors += [d["acquisition"] - offset for d in block.decisions if d["checked"]]
        errors = np.array(errors)
        rms = math.sqrt((errors ** 2).mean())
        log(f"  N {check}: {len(errors)} checks, RMS {rms:.0f} units, largest {np.abs(errors).max()}, "
            f"2^16 is {65536 / rms:.1f} RMS")

    log("16-QAM tracking at N = 6, gains 0x141, residual after frame 300, seeds 1 to 3")
    for m in (0, 2, 4):
        residuals = []
        for seed in (1, 2, 3):
            offset = 12_345 * seed
            _, block = simulate(Scenario(offset=offset, seed=seed, accum=m, check=6, mode=1,
                                         frames=600 if m < 4 else 900, modulation="qam16"), all_lanes=False)
            residuals += [residual_of(offset, d["freq"]) for d in block.decisions if d["frame"] > 300]
        residuals = np.array(residuals)
        log(f"  M {m}: RMS {math.sqrt((residuals ** 2).mean()):.0f} units, largest {np.abs(residuals).max()}")

    log("fine estimate minus residual, manual mode, residuals -6000 to 9000, seeds 1 to 6, 117 windows each")
    for bias in (cm.DIFFERENTIAL_BIAS, 0):
        saved = cm.DIFFERENTIAL_BIAS
        cm.DIFFERENTIAL_BIAS = bias
        for modulation in ("qam16", "qpsk"):
            errors = []
            for seed in range(1, 7):
                offset = 3000 * seed - 9000
                _, block = simulate(Scenario(offset=offset, accum=0, check=0, mode=0, frames=120,
                                             modulation=modulation, seed=seed), all_lanes=False)
                errors += [cm.signed24(d["fine"]) - offset for d in block.decisions]
            errors = np.array(errors)
            log(f"  window sum of d from {bias}, {modulation}: mean {errors.mean():.1f} units, "
                f"standard error {errors.std() / math.sqrt(len(errors)):.1f}")
        cm.DIFFERENTIAL_BIAS = saved
    log(f"  false lock {'met' if ok else 'BROKEN'}")
    return ok


# Step responses

@functools.lru_cache(maxsize=None)
def model_estimates(residual):
    """Estimates of a residual: the exact value plus the quantization of each estimate."""
    turn = 2 * math.pi / cm.TURN
    angle_a = 4 * residual * turn
    a_sum = (round(16_000_000 * math.cos(angle_a)), round(16_000_000 * math.sin(angle_a)))
    angle_d = 128 * residual * turn
    d_sum = (round(1_000_000 * math.cos(angle_d)), round(1_000_000 * math.sin(angle_d)))
    acquisition = cm.acquisition_estimate(a_sum)
    coarse = (residual + cm.ALIAS // 2) % cm.ALIAS - cm.ALIAS // 2
    return acquisition, cm.alias_choice(coarse, acquisition), cm.fine_estimate(d_sum)


def model_step(step, gains, updates):
    freq, acc = 0, 0
    history = [step]
    stage = cm.STAGE_NONE
    for _ in range(updates):
        # every update with a complete check
        acquiring = stage in (cm.STAGE_NONE, cm.STAGE_ACQUIRE)
        stage, error = cm.choose_stage(*model_estimates(history[-1]), checked=True, acquiring=acquiring)
        freq, acc = cm.loop_filter(stage, error, freq, acc, gains)
        history.append(residual_of(step, freq))
    return history


def all_gains():
    return [kp | ki << 4 | ki_en << 8 for ki_en in (0, 1) for ki in range(8) for kp in range(4)]


def describe_gains(gains):
    kp, ki, ki_en = cm.gains_fields(gains)
    return f"KP {kp} KI {ki} KI_EN {ki_en}"


def cycle_period(tail):
    for period in range(1, len(tail) // 2):
        if tail[period:] == tail[:-period]:
            return period
    return None


def steps(log, updates=1500, full_updates=120):
    ok = True
    step_sizes = (1_500_000, -1_000_000, 60_000, -40_000, 3_000, -700, 37)

    log(f"error model: {len(all_gains())} gain settings, steps {step_sizes}, {updates} updates each")
    slowest = (0, None)
    fixed = 0
    cycles = {}
    for gains in all_gains():
        for step in step_sizes:
            history = model_step(step, gains, updates)
            tail = history[-200:]
            settled_at = settling_updates(history, MODEL_BAND)
            passed = settled_at is not None
            if min(tail) == max(tail):
                fixed += 1
            else:
                amplitude = max(map(abs, tail))
                period = cycle_period(tail)
                previous = cycles.get(gains, (0, period))
                cycles[gains] = (max(previous[0], amplitude), period)
            if not passed:
                log(f"  {describe_gains(gains)} step {step}: tail {tail[-8:]}  LIMIT CYCLE BEYOND +-{MODEL_BAND}")
            ok &= passed
            if passed and settled_at > slowest[0]:
                slowest = (settled_at, f"{describe_gains(gains)}, step {step}")
    runs = len(all_gains()) * len(step_sizes)
    log(f"  {fixed} of {runs} runs end on a fixed word")
    for gains, (amplitude, period) in sorted(cycles.items()):
        log(f"  {describe_gains(gains)}: quantization cycle of +-{amplitude} units, period {period} updates")
    log(f"  slowest to settle within +-{MODEL_BAND}: {slowest[0]} updates ({slowest[1]})")
    default = model_step(20_000, 0x141, 60)
    at = settling_updates(default, MODEL_BAND)
    log(f"  gains 0x141, step 20000: within +-{MODEL_BAND} after {at} updates")

    log(f"full signal at M = 0 and N = {FAST_CHECK}, every gain setting, offsets 20000 and 1500, "
        f"{full_updates} updates")
    slowest = (0, None)
    for gains in all_gains():
        for offset in (20_000, 1_500):
            history, _ = settle_run(offset, seed=5, accum=0, gains=gains, updates=full_updates, check=FAST_CHECK)
            settled_at = settling_updates(history, SETTLED_BAND)
            passed = settled_at is not None and settled_at < full_updates - 16
            ok &= passed
            if passed and settled_at > slowest[0]:
                slowest = (settled_at, f"{describe_gains(gains)}, offset {offset}")
            if not passed:
                log(f"  {describe_gains(gains)} offset {offset}: tail {history[-8:]}  NOT SETTLED")
    log(f"  slowest to settle within +-{SETTLED_BAND}: {slowest[0]} updates ({slowest[1]})")

    log("full signal at every M, gains 0x141")
    for m in range(8):
        for offset in (493_447, -20_000):
            history, stages = settle_run(offset, seed=3, accum=m, gains=0x141, updates=10)
            at = settling_updates(history, SETTLED_BAND)
            passed = at is not None
            ok &= passed
            log(f"  M {m} offset {offset}: residuals {history[:6]} .. {history[-1]}, settled after "
                f"{at} updates{'' if passed else '  FAILED'}")
    log(f"  step responses {'met' if ok else 'BROKEN'}")
    return ok


# Power headroom

def power_headroom(log):
    ok = True
    limit = 1 << 32
    beats = np.arange(256)
    corner = 32767
    quarter_turns = np.array([(1, 1), (-1, 1), (-1, -1), (1, -1)])[beats % 4] * corner
    tones = {
        "corner tone at bin 64": np.hstack([quarter_turns, quarter_turns]),
        "corner at DC": np.full((256, 4), corner),
        "tone of amplitude 32767 at bin 10.5": None,
    }
    phase = 2 * np.pi * 10.5 * beats / 256
    sampled = np.stack([np.round(corner * np.cos(phase)), np.round(corner * np.sin(phase))], axis=1)
    tones["tone of amplitude 32767 at bin 10.5"] = np.hstack([sampled, sampled]).astype(np.int64)

    for name, words in tones.items():
        power = None
        bins = cm.spectrum(words.astype(np.int64))
        for window in range(128):
            power = cm.accumulate_power(power, cm.bin_power(bins, 7), window == 0)
        largest = int(power.max())
        passed = largest < 1 << 31
        ok &= passed
        log(f"M = 7, 128 windows, {name}: largest bin {largest} = 2^{math.log2(largest):.2f}, "
            f"{limit / largest:.1f} times below 2^32")

    _, block = simulate(Scenario(offset=20_000, seed=4, accum=7, mode=0, frames=131, amplitude=127),
                        all_lanes=False)
    largest = block.decisions[0]["peak_power"]
    ok &= largest < 1 << 31
    log(f"M = 7, lanes at full scale (A = 127, offset 20000): largest bin {largest} = "
        f"2^{math.log2(largest):.2f}, {limit / largest:.1f} times below 2^32")
    log(f"  power headroom {'met' if ok else 'BROKEN'}")
    return ok


ANALYSES = {"table": table_budget, "settling": settling, "false_lock": false_lock, "steps": steps,
            "power": power_headroom}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+", choices=list(ANALYSES) + ["all"])
    parser.add_argument("--out", default="build/model")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = list(ANALYSES) if "all" in args.names else args.names
    failed = []
    for name in names:
        lines = []

        def log(text):
            print(text, flush=True)
            lines.append(text)

        start = time.time()
        passed = ANALYSES[name](log)
        log(f"{name}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
        (out / f"{name}.txt").write_text("\n".join(lines) + "\n")
        if not passed:
            failed.append(name)
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
