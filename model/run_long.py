#!/usr/bin/env python3
# =============================================================================
# run_long.py -- long model runs of the estimator protections
# =============================================================================

import argparse
import math
import os
import sys

# One BLAS thread per process, because the delay studies run a process pool.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dme_model as dme  # noqa: E402
from make_cases import BAND, TONES, modulated, tone_scene  # noqa: E402
from workload import Multitone, Scene, Silent, coefficient_error_db  # noqa: E402

UNIT = 1 << 24


class Report:

    def __init__(self, path=None):
        self.lines = []
        self.failures = []
        self.path = path

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        self.say(rule)
        self.say("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.say(rule)
        for row in rows:
            self.say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.say(rule)
        self.say()

    def check(self, name, passed, figure):
        self.say(f"CHECK {name:<34} {'PASS' if passed else 'FAIL'}  {figure}")
        if not passed:
            self.failures.append(name)

    def save(self):
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


class MatrixWatch:
    """Per-update figures of P: symmetry, largest part, smallest diagonal."""

    def __init__(self, options):
        self.options = options
        self.hermitian = True
        self.largest = 0
        self.peak = 0
        self.smallest_diagonal = None
        self.skew = 0
        self.hold_updates = 0
        self.at_limit = None
        self.updates = 0
        self.snapshot = 0

    def __call__(self, n, terms, state, trace):
        P = state.P
        self.updates += 1
        if any(state.hold):
            self.hold_updates += 1
        for i in range(dme.TERMS):
            diagonal = P[i][i][0]
            if self.smallest_diagonal is None or diagonal < self.smallest_diagonal:
                self.smallest_diagonal = diagonal
            if P[i][i][1] != 0:
                self.hermitian = False
            for j in range(dme.TERMS):
                re, im = P[i][j]
                self.largest = max(self.largest, abs(re), abs(im))
                self.peak = max(self.peak, self.largest)
                mirror = P[j][i]
                if mirror != (re, -im):
                    self.hermitian = False
                    self.skew = max(self.skew, abs(re - mirror[0]), abs(im + mirror[1]))
        if self.at_limit is None and self.largest >= self.options.limit:
            self.at_limit = (self.snapshot, n)


def value(part, options=dme.PROTECTED):
    return part / (1 << options.fraction)


def figure(number, digits=3):
    return f"{number:.{digits}f}"


# =============================================================================
# DR-1 and DR-5: convergence of the protected design
# =============================================================================

def convergence(report, m, snapshots, seed, offset):
    start = dme.INIT_DELAY_RESET
    scene = modulated(seed, start / 1024 + offset)
    idle = Scene(scene.main, Silent(), delay=scene.delay, noise=scene.noise, seed=seed + 7)
    idle_snapshots = {10, 11, 12}
    target = scene.delay * 1024
    estimator = dme.Estimator(dme.Config(lambda_exp=m))
    watch = MatrixWatch(estimator.options)
    rows = []
    errors = []
    skip_kept_p = True

    report.say(f"Convergence at m = {m}, seed {seed}, true delay {target:.1f} LSB, "
               f"peaking drive idle in snapshots {sorted(idle_snapshots)}")
    report.say()
    for index in range(snapshots):
        watch.snapshot = index
        source = idle if index in idle_snapshots else scene
        before = estimator.state.P
        watch.largest = 0
        watch.hold_updates = 0
        result = estimator.run(*source.snapshot(index), observer=watch)
        if result.skipped and estimator.state.P != before:
            skip_kept_p = False
        error = coefficient_error_db(result.w, scene.coefficients)
        errors.append(error)
        diagonal = min(estimator.state.P[i][i][0] for i in range(dme.TERMS))
        largest = "-" if result.skipped else figure(value(watch.largest))
        rows.append((index, f"{result.flags:x}", result.tau, result.step if result.stepped else "-",
                     figure(error, 1), largest, figure(value(diagonal), 4), watch.hold_updates))
    report.table(("snap", "flags", "tau", "step", "w err dB", "max |P|", "min P_ii", "hold"), rows)

    limit = value(estimator.options.limit)
    final = estimator.state.tau
    report.check(f"m{m} P32 exactly Hermitian", watch.hermitian,
                 f"{watch.updates} updates, largest skew {watch.skew}")
    report.check(f"m{m} P below its limit", watch.at_limit is None,
                 f"largest part {value(watch.peak):.3f} of {limit:.3f}")
    report.check(f"m{m} diagonal positive", watch.smallest_diagonal > 0,
                 f"smallest P_ii {value(watch.smallest_diagonal):.5f}")
    report.check(f"m{m} skipped snapshots keep P", skip_kept_p, "energy gate")
    report.check(f"m{m} w error below -30 dB", errors[-1] < -30.0,
                 f"last {errors[-1]:.1f} dB, best {min(errors):.1f} dB")
    report.check(f"m{m} tau within 4 LSB of the target", abs(final - target) <= 4.0,
                 f"tau {final}, target {target:.1f}")
    report.say()


def idle_gate(report, seed, snapshots):
    scene = modulated(seed, 1.0)
    idle = Scene(scene.main, Silent(), delay=1.0, noise=scene.noise, seed=seed + 7)
    plan = ["drive"] * 3 + ["idle"] * (snapshots - 6) + ["drive"] * 3
    rows = []
    for energy_min in (dme.ENERGY_MIN_RESET, 0):
        estimator = dme.Estimator(dme.Config(lambda_exp=6, energy_min=energy_min))
        watch = MatrixWatch(estimator.options)
        for index, kind in enumerate(plan):
            watch.snapshot = index
            watch.largest = 0
            source = idle if kind == "idle" else scene
            result = estimator.run(*source.snapshot(index), observer=watch)
            peak_block = max(estimator.state.P[i][i][0] for i in range(6, 12))
            rows.append((f"0x{energy_min:x}", index, kind, f"{result.flags:x}",
                         figure(value(peak_block)), "yes" if result.flat else "no",
                         figure(coefficient_error_db(result.w, scene.coefficients), 1)))
    report.say(f"Idle peaking drive at m = 6, seed {seed}, with the energy gate and without it")
    report.say()
    report.table(("ENERGY_MIN", "snap", "peak", "flags", "max P_ii (6..11)", "flat", "w err dB"), rows)


# =============================================================================
# Single tone with and without the hold flag
# =============================================================================

def tone(report, snapshots):
    scene = tone_scene()
    rows = []
    for hold in (False, True):
        options = dme.Options(hold_flag=hold)
        estimator = dme.Estimator(dme.Config(lambda_exp=6), options)
        watch = MatrixWatch(options)
        for index in range(snapshots):
            watch.snapshot = index
            estimator.run(*scene.snapshot(index), observer=watch)
            diagonal = max(estimator.state.P[i][i][0] for i in range(dme.TERMS))
            rows.append(("on" if hold else "off", index, figure(value(diagonal)),
                         figure(value(watch.largest)), watch.hold_updates))
        where = "never" if watch.at_limit is None else \
            f"snapshot {watch.at_limit[0]}, update at n = {watch.at_limit[1]}"
        report.say(f"Tone at m = 6, hold flag {'on' if hold else 'off'}: P reaches its limit {where}")
        if hold:
            report.check("tone hold keeps P below its limit", watch.at_limit is None,
                         f"largest part {value(watch.peak):.3f}")
            report.check("tone hold keeps P32 Hermitian", watch.hermitian, f"{watch.updates} updates")
    report.say()
    report.table(("hold", "snap", "max P_ii", "max |P|", "hold updates (total)"), rows)


# =============================================================================
# Guard bits after a 20 dB drop at m = 12
# =============================================================================

class IdealRLS:
    """Floating-point RLS on the same terms, for the gain comparison."""

    def __init__(self, m, s):
        self.forget = 1.0 - 2.0 ** -m
        self.P = np.eye(dme.TERMS, dtype=complex) * 2.0 ** s

    def step(self, phi):
        x = np.array([complex(re, im) / 32768.0 for re, im in phi])
        pi = self.P @ x
        alpha = self.forget + np.vdot(x, pi).real
        k = pi / alpha
        self.P = (self.P - np.outer(k, pi.conj())) / self.forget
        return k


def guard(report, seed, strong, weak):
    m = 12
    config = dme.Config(lambda_exp=m, curv_floor=0xFFFFFF)
    loud = Multitone(seed, TONES, BAND, 0.5)
    loud_peak = Multitone(seed + 1, TONES, BAND, 0.5)
    loud_scene = Scene(loud, loud_peak, delay=1.0, noise=1e-4, seed=seed)
    quiet_scene = Scene(loud.scaled(0.1), loud_peak.scaled(0.1), delay=1.0, noise=1e-5, seed=seed)
    plan = [loud_scene] * strong + [quiet_scene] * weak
    variants = {}
    for label, options in (("32-bit", dme.PROTECTED), ("24-bit", dme.Options(guard_bits=False))):
        estimator = dme.Estimator(config, options)
        ideal = IdealRLS(m, config.s)
        history = []
        for index, scene in enumerate(plan):
            ratios = []

            def observe(n, terms, state, trace):
                k_ideal = ideal.step(terms.phi)
                k_model = np.array([complex(re, im) / 65536.0 for re, im in trace.k])
                ratios.append(np.linalg.norm(k_model) / np.linalg.norm(k_ideal))

            estimator.run(*scene.snapshot(index), observer=observe)
            history.append((value(estimator.state.P[0][0][0], options), ideal.P[0, 0].real,
                            float(np.mean(ratios))))
        variants[label] = history

    rows = []
    shown = {0, strong - 1, strong} | set(range(strong + 4, strong + weak, 5))
    for index in sorted(shown):
        wide = variants["32-bit"][index]
        narrow = variants["24-bit"][index]
        rows.append((index, "loud" if index < strong else "quiet", f"{wide[1]:.6f}",
                     f"{wide[0]:.6f}", f"{narrow[0]:.6f}", figure(wide[2]), figure(narrow[2])))
    report.say(f"Drive drop of 20 dB at m = 12, seed {seed}, after {strong} loud snapshots. "
               f"P_00 and the mean gain |k| against floating-point RLS")
    report.say()
    report.table(("snap", "drive", "P_00 ideal", "P_00 32-bit", "P_00 24-bit",
                  "|k|/ideal 32-bit", "|k|/ideal 24-bit"), rows)
    wide_end = variants["32-bit"][-1]
    narrow_end = variants["24-bit"][-1]
    report.check("guard bits let P climb", wide_end[0] > 1.5 * variants["32-bit"][strong - 1][0],
                 f"P_00 {variants['32-bit'][strong - 1][0]:.6f} to {wide_end[0]:.6f}")
    report.check("guard bits track the ideal gain", abs(wide_end[2] - 1.0) < 0.1,
                 f"|k| ratio {wide_end[2]:.3f}, 24-bit parts {narrow_end[2]:.3f}")
    report.say()


# =============================================================================
# DR-1: entries computed independently
# =============================================================================

def hermitian(report, seed, snapshots, m):
    scene = modulated(seed, 1.0)
    rows = []
    events = {}
    for symmetric in (True, False):
        options = dme.Options(hermitian=symmetric)
        estimator = dme.Estimator(dme.Config(lambda_exp=m, curv_floor=0xFFFFFF), options)
        watch = MatrixWatch(options)
        first_skew = None
        first_bad = None
        for index in range(snapshots):
            watch.snapshot = index
            watch.largest = 0
            watch.skew = 0
            result = estimator.run(*scene.snapshot(index), observer=watch)
            error = coefficient_error_db(result.w, scene.coefficients)
            if first_skew is None and watch.skew >= UNIT:
                first_skew = index
            if first_bad is None and error > -10.0:
                first_bad = index
            rows.append(("yes" if symmetric else "no", index, figure(value(watch.skew), 6),
                         figure(value(watch.largest)), figure(error, 1)))
        limit_snapshot = None if watch.at_limit is None else watch.at_limit[0]
        events[symmetric] = (first_skew, limit_snapshot, first_bad)
    report.say(f"Independent entries at m = {m}, seed {seed}")
    report.say()
    every = max(2, snapshots // 16)
    report.table(("mirrored", "snap", "max skew", "max |P|", "w err dB"),
                 [row for row in rows if row[1] % every == 0 or row[1] == snapshots - 1])
    skew, limit, bad = (f"snapshot {event}" if event is not None else f"not within {snapshots} snapshots"
                        for event in events[False])
    report.say(f"Without mirroring at m = {m}: the skew reaches 1.0 at {skew}, "
               f"P reaches its limit at {limit}, and the w error rises above -10 dB at {bad}.")
    report.check(f"m{m} mirrored P stays Hermitian", events[True][0] is None and events[True][1] is None,
                 "no skew, no part at the limit")
    report.say()


# =============================================================================
# Delay gradient with the true coefficients held
# =============================================================================

def gradient(report, seed, offset):
    scene = modulated(seed, dme.INIT_DELAY_RESET / 1024 + offset)
    frames = scene.snapshot(0)
    held = tuple((round(c.real * (1 << 20)), round(c.imag * (1 << 20))) for c in scene.coefficients)
    target = scene.delay * 1024
    rows = []
    for tau in range(int(target) - 48, int(target) + 49, 16):
        G = 0
        C = 0
        for n in dme.UPDATE_POINTS:
            terms = dme.basis_terms(frames, n, tau)
            e = dme.a_priori_error(held, terms.phi, terms.y)
            d24, d16 = dme.delay_derivative(held, terms.g)
            G += e[0] * d24[0] + e[1] * d24[1]
            C += d24[0] * d16[0] + d24[1] * d16[1]
        rows.append((tau, figure(tau - target, 1), figure(1024 * G / C, 1), dme.newton_step(G, C, 1)))
    report.say(f"Newton step with w held at the true coefficients, seed {seed}, "
               f"true delay {target:.1f} LSB")
    report.say()
    report.table(("tau", "tau - true", "1024 G / C", "step"), rows)


# =============================================================================
# First steps against the delay offset
# =============================================================================

def offsets(report, seed):
    rows = []
    for offset in (-0.4, -0.1, 0.1, 0.4, 1.0, 2.6):
        scene = modulated(seed, dme.INIT_DELAY_RESET / 1024 + offset)
        estimator = dme.Estimator(dme.Config(lambda_exp=6))
        steps = [estimator.run(*scene.snapshot(index)).step for index in range(2)]
        rows.append((f"{offset:+.1f}", figure(offset * 1024, 1), steps[0], steps[1], estimator.state.tau))
    report.say(f"First two Newton steps from a restart at m = 6, seed {seed}, INIT_DELAY 1024")
    report.say()
    report.table(("offset (samples)", "offset (LSB)", "step 0", "step 1", "tau"), rows)


# =============================================================================
# Delay convergence over seeds, bandwidths, m and offsets
# =============================================================================

GRID_BANDS = (0.35, 0.20)
GRID_OFFSETS = (-0.5, -0.25, -0.1, 0.0, 0.1, 0.25, 0.5)


def held_zero(scene, snapshots=4):
    # Zero of the Newton step with w held at the true coefficients, found by
    # two secant passes on the summed G and C of the first snapshots.
    frames = [scene.snapshot(index) for index in range(snapshots)]
    held = tuple((round(c.real * (1 << 20)), round(c.imag * (1 << 20))) for c in scene.coefficients)
    tau = round(scene.delay * 1024)
    for _ in range(2):
        G = 0
        C = 0
        for snapshot_frames in frames:
            for n in dme.UPDATE_POINTS:
                terms = dme.basis_terms(snapshot_frames, n, tau)
                e = dme.a_priori_error(held, terms.phi, terms.y)
                d24, d16 = dme.delay_derivative(held, terms.g)
                G += e[0] * d24[0] + e[1] * d24[1]
                C += d24[0] * d16[0] + d24[1] * d16[1]
        zero = tau + 1024 * G / C
        tau = round(zero)
    return zero


def fitted_cost(frames, tau, curvature=False):
    rows = []
    slopes = []
    targets = []
    for snapshot_frames in frames:
        for n in dme.UPDATE_POINTS:
            terms = dme.basis_terms(snapshot_frames, n, tau)
            rows.append([complex(re, im) for re, im in terms.phi])
            slopes.append([complex(re, im) for re, im in terms.g])
            targets.append(complex(*terms.y))
    phi = np.array(rows) / 32768.0
    y = np.array(targets) / 32768.0
    fit = np.linalg.lstsq(phi, y, rcond=None)[0]
    residual = y - phi @ fit
    coefficients = [(round(c.real * (1 << 20)), round(-c.imag * (1 << 20))) for c in fit]
    if not curvature:
        return float(np.vdot(residual, residual).real), tuple(coefficients)

    # Share of C that the 12 terms cannot absorb
    derivative = (np.array(slopes) / 32768.0) @ fit[6:]
    outside = derivative - phi @ np.linalg.lstsq(phi, derivative, rcond=None)[0]
    return float(np.vdot(outside, outside).real / np.vdot(derivative, derivative).real)


def optimum_reference(job):
    # Least-squares optimum of the 12 terms over tau, in floating point.
    seed, band, offset = job
    scene = modulated(seed, dme.INIT_DELAY_RESET / 1024 + offset, band=band)
    frames = [scene.snapshot(index) for index in range(4)]
    true = scene.delay * 1024
    centre = round(true)
    costs = {}

    def cost(tau):
        tau = max(0, min(dme.TAU_MAX, tau))
        if tau not in costs:
            costs[tau] = fitted_cost(frames, tau)
        return costs[tau][0]

    best = min(range(centre - 256, centre + 385, 32), key=cost)
    best = min(range(best - 32, best + 33, 4), key=cost)
    low, middle, high = cost(best - 4), cost(best), cost(best + 4)
    curvature = low - 2 * middle + high
    optimum = best + (2 * (low - high) / curvature if curvature > 0 else 0)
    at_true = coefficient_error_db(fitted_cost(frames, centre)[1], scene.coefficients)
    at_optimum = coefficient_error_db(costs[best][1], scene.coefficients)
    share = fitted_cost(frames, centre, curvature=True)
    return job, held_zero(scene) - true, optimum - true, at_true, at_optimum, share


def grid_case(job):
    seed, band, m, offset, snapshots, trial = job
    scene = modulated(seed, dme.INIT_DELAY_RESET / 1024 + offset, band=band)
    estimator = dme.Estimator(dme.Config(lambda_exp=m, **trial))
    for index in range(snapshots):
        result = estimator.run(*scene.snapshot(index))
    return job, result.tau - scene.delay * 1024, coefficient_error_db(result.w, scene.coefficients)


def delay_grid(report, seed, snapshots, trial, jobs):
    import multiprocessing
    import time

    seeds = (seed, seed + 10, seed + 20)
    started = time.time()
    references = [(s, band, offset) for s in seeds for band in GRID_BANDS for offset in GRID_OFFSETS]
    cases = [(s, band, m, offset, snapshots, trial)
             for s in seeds for band in GRID_BANDS for m in (6, 12) for offset in GRID_OFFSETS]
    with multiprocessing.Pool(jobs) as pool:
        bias = {outcome[0]: outcome[1:3] for outcome in pool.map(optimum_reference, references)}
        outcomes = pool.map(grid_case, cases)

    trial_text = ", ".join(f"{key} = {value}" for key, value in trial.items()) or "design default"
    report.say(f"Delay grid after {snapshots} snapshots ({trial_text}), seeds {list(seeds)}, "
               f"INIT_DELAY {dme.INIT_DELAY_RESET}, pass at |tau - true - bias| <= 4 LSB "
               f"and w error <= -30 dB")
    report.say()
    rows = []
    groups = {}
    failed = 0
    for (s, band, m, offset, _, _), error, w_error in outcomes:
        reference, optimum = bias[(s, band, offset)]
        miss = error - reference
        passed = abs(miss) <= 4.0 and w_error <= -30.0
        failed += not passed
        groups.setdefault((band, m), []).append((miss, s, offset, w_error, passed, error - optimum))
        rows.append((s, f"{band:.2f}", m, f"{offset:+.2f}", figure(error, 1), figure(reference, 1),
                     figure(miss, 1), figure(w_error, 1), "pass" if passed else "FAIL",
                     figure(optimum, 1), figure(error - optimum, 1)))
    report.table(("seed", "band", "m", "offset", "tau - true", "bias", "miss", "w err dB", "result",
                  "LS optimum", "miss LS"), rows)
    summary = []
    for (band, m), group in sorted(groups.items(), reverse=True):
        miss, s, offset = max(group, key=lambda item: abs(item[0]))[:3]
        summary.append((f"{band:.2f}", m, figure(miss, 1), s, f"{offset:+.2f}",
                        figure(max(item[3] for item in group), 1),
                        sum(not item[4] for item in group),
                        figure(max((item[5] for item in group), key=abs), 1)))
    report.say("Worst case per bandwidth and m")
    report.say()
    report.table(("band", "m", "worst miss", "seed", "offset", "worst w err dB", "fails of 21",
                  "worst miss LS"), summary)
    report.check("delay grid", failed == 0,
                 f"{failed} of {len(outcomes)} cases fail, {time.time() - started:.0f} s with {jobs} processes")


def delay_optimum(report, seed, jobs):
    import multiprocessing

    seeds = (seed, seed + 10, seed + 20)
    references = [(s, band, offset) for s in seeds for band in GRID_BANDS for offset in GRID_OFFSETS]
    with multiprocessing.Pool(jobs) as pool:
        outcomes = pool.map(optimum_reference, references)
    rows = []
    for (s, band, offset), bias, optimum, at_true, at_optimum, share in outcomes:
        rows.append((s, f"{band:.2f}", f"{offset:+.2f}", figure(bias, 1), figure(optimum, 1),
                     figure(at_true, 1), figure(at_optimum, 1), figure(share, 3)))
    report.say("Floating-point least squares of the 12 terms over 4 snapshots against tau, "
               "with the held-w zero for comparison")
    report.say()
    report.table(("seed", "band", "offset", "held-w zero - true", "LS optimum - true",
                  "LS w err at true dB", "LS w err at optimum dB", "C outside terms / C"), rows)

    taus = (1024, 1088, 1152, 1280, 1408, 1536, 1600, 1648, 1700)
    rows = []
    for band in GRID_BANDS:
        scene = modulated(seed, dme.INIT_DELAY_RESET / 1024 + 0.5, band=band)
        frames = [scene.snapshot(index) for index in range(4)]
        rows.append([f"{band:.2f}"] + [f"{fitted_cost(frames, tau)[0]:.2e}" for tau in taus])
    report.say(f"Least-squares residual energy against tau, seed {seed}, true delay 1536 LSB")
    report.say()
    report.table(["band"] + [str(tau) for tau in taus], rows)


def main():
    parser = argparse.ArgumentParser(description="Long model runs of the estimator protections.")
    parser.add_argument("--study", default="all",
                        choices=("all", "convergence", "gradient", "offsets", "idle", "tone", "guard", "hermitian",
                                 "delay_grid", "delay_optimum"))
    parser.add_argument("--snapshots", type=int, default=24, help="snapshots per convergence run")
    parser.add_argument("--seed", type=int, default=101)
    parser.add_argument("--offset", type=float, default=0.03, help="true delay offset in samples")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--jobs", type=int, default=3, help="processes of the delay grid")
    parser.add_argument("--delay-warmup", type=int, default=0, help="trial: snapshots without a step")
    parser.add_argument("--delay-residual", type=int, default=0, choices=(0, 6, 12),
                        help="trial: terms on which D is fitted")
    arguments = parser.parse_args()
    report = Report(arguments.out)
    study = arguments.study

    if study in ("all", "convergence"):
        for m in (6, 12):
            convergence(report, m, arguments.snapshots, arguments.seed, arguments.offset)
    if study in ("all", "gradient"):
        gradient(report, arguments.seed, arguments.offset)
    if study in ("all", "offsets"):
        offsets(report, arguments.seed + 400)
    if study in ("all", "idle"):
        idle_gate(report, arguments.seed, 12)
    if study in ("all", "tone"):
        tone(report, 8)
    if study in ("all", "guard"):
        guard(report, arguments.seed + 200, 10, 40)
    if study in ("all", "hermitian"):
        for m, snapshots in ((6, 40), (10, 100)):
            hermitian(report, arguments.seed + 300, snapshots, m)

    if study == "delay_grid":
        trial = {}
        if arguments.delay_warmup:
            trial["delay_warmup"] = arguments.delay_warmup
        if arguments.delay_residual:
            trial["delay_residual"] = arguments.delay_residual
        delay_grid(report, arguments.seed, arguments.snapshots, trial, arguments.jobs)
    if study == "delay_optimum":
        delay_optimum(report, arguments.seed, arguments.jobs)

    report.say(f"{len(report.failures)} checks failed: {', '.join(report.failures) or 'none'}")
    report.save()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
