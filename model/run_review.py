#!/usr/bin/env python3
# =============================================================================
# run_review.py -- model runs of the update arithmetic review
# =============================================================================

import argparse
import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dme_model as dme  # noqa: E402
import reference  # noqa: E402
from make_cases import TRACKING, RECOVERY, amplifier_change, saturation_recovery  # noqa: E402
from workload import BackedOffDrive, DohertyDrive, Multitone, Scene, ToneScene  # noqa: E402

PRESENT = dme.Options(leak=False)
DESIGNS = (("without leak", PRESENT), ("with leak", dme.PROTECTED))
UNIT = float(1 << 24)


class Report:

    def __init__(self, path=None):
        self.lines = []
        self.path = path

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        for line in (rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule):
            self.say(line)
        for row in rows:
            self.say("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
        self.say(rule)
        self.say()

    def save(self):
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


# =============================================================================
# Figures
# =============================================================================

def matrix(state):
    return np.array([[complex(*entry) for entry in row] for row in state.P]) / UNIT


def residual(w, frames, tau):
    return reference.residual(frames, w, tau)


def float_rls(snapshots, m, s, tau):
    return reference.coefficient_grid(reference.floating_rls(snapshots, m, s, tau))


class Watch:
    """Flags, forgotten entries, diagonal and smallest eigenvalue per update."""

    def __init__(self, eigen_every=0):
        self.updates = 0
        self.flags = 0
        self.all_held = 0
        self.forgotten = 0
        self.diagonal = 0
        self.smallest = math.inf
        self.eigen_every = eigen_every

    def __call__(self, n, terms, state, trace):
        held = state.hold
        self.updates += 1
        self.flags += sum(held)
        self.all_held += all(held)
        self.forgotten += sum(1 for i in range(dme.TERMS) for j in range(i, dme.TERMS)
                              if not (held[i] or held[j]))
        self.diagonal = max(self.diagonal, max(state.P[i][i][0] for i in range(dme.TERMS)))
        if self.eigen_every and self.updates % self.eigen_every == 0:
            self.smallest = min(self.smallest, float(np.linalg.eigvalsh(matrix(state)).min()))


# =============================================================================
# Amplifier change
# =============================================================================

def snapshots_of(plan):
    return [scene.snapshot(index) for scene, index in plan]


def tracking(report, name, snapshots, config, before=6):
    tau = config.tau
    reference = float_rls(snapshots, config.m, config.s, tau)
    rows = []
    for label, options in DESIGNS:
        estimator = dme.Estimator(config, options)
        watch = Watch(eigen_every=127)
        for index, frames in enumerate(snapshots):
            if index == before:
                first = residual(estimator.state.w, frames, tau)
            estimator.run(*frames, observer=watch if index >= before else None)
        last = residual(estimator.state.w, snapshots[-1], tau)
        rows.append((label, f"{first:.1f}", f"{last:.2f}", f"{watch.flags / watch.updates:.1f}",
                     f"{watch.all_held / watch.updates:.2f}", f"{watch.forgotten / watch.updates:.1f}",
                     f"{watch.diagonal / UNIT:.1f}", f"{watch.smallest:.3g}"))
    rows.append(("float RLS", "", f"{residual(reference, snapshots[-1], tau):.2f}", "", "", "", "", ""))
    updates = (len(snapshots) - before) * len(dme.UPDATE_POINTS)
    report.say(f"{name} at m = {config.m}: residual in LSB at the change and {updates} updates later")
    report.say()
    report.table(("design", "at change", "after", "flags set", "all held", "entries forgotten",
                  "max P_ii", "least eigenvalue"), rows)


class NarrowDrive:
    """Complex Gaussian drives limited to |f| < band of the sample rate."""

    def __init__(self, rms, band=0.1):
        self.rms = rms
        self.band = band

    def __call__(self, generator, count):
        drives = []
        for _ in range(2):
            noise = np.random.default_rng(generator.randrange(1 << 30))
            size = 4096
            spectrum = noise.normal(size=size) + 1j * noise.normal(size=size)
            spectrum[np.abs(np.fft.fftfreq(size)) >= self.band] = 0
            signal = np.fft.ifft(spectrum)
            signal *= self.rms * math.sqrt(2.0) / math.sqrt(np.mean(np.abs(signal) ** 2))
            drives.append(list(signal[:count]))
        return drives[0], drives[1]


def amplifier_changes(report):
    tone = ToneScene(0.5)
    changed = ToneScene(0.4 * cmath.exp(1j * math.radians(10)))
    tone_plan = [(tone, index) for index in range(6)] + [(changed, index) for index in range(6, 10)]
    tone_frames = snapshots_of(tone_plan)
    tracking(report, "Single tone", tone_frames, TRACKING)
    tracking(report, "Single tone", snapshots_of([(tone, i) for i in range(6)]
                                                  + [(changed, i) for i in range(6, 16)]),
             dme.replace(TRACKING, lambda_exp=12))
    tracking(report, "Backed-off drive, 5% rms", snapshots_of(amplifier_change(BackedOffDrive(0.05), 1201)),
             TRACKING)
    tracking(report, "Doherty drive, 15% rms", snapshots_of(amplifier_change(DohertyDrive(0.15), 1304)),
             TRACKING)
    tracking(report, "Narrowband drive, |f| < 0.1, 5% rms",
             snapshots_of(amplifier_change(NarrowDrive(0.05), 1501)), TRACKING)


# =============================================================================
# Recovery after saturating drives
# =============================================================================

def recovery(report, seeds):
    truth = [0j] * dme.TERMS
    truth[0] = 0.5
    truth[6] = 0.3 - 0.1j
    rows = []
    for label, options in DESIGNS:
        errors = []
        for seed in seeds:
            estimator = dme.Estimator(RECOVERY, options)
            for frames in snapshots_of(saturation_recovery(seed)):
                estimator.run(*frames)
            errors.append(max(abs(complex(re, im) / (1 << 20) - t)
                              for (re, im), t in zip(estimator.state.w, truth)))
        rows.append((label, f"{min(errors):.3f}", f"{float(np.median(errors)):.3f}", f"{max(errors):.3f}",
                     sum(error > 0.05 for error in errors)))
    report.say(f"Saturating sequence, then seven normal snapshots, seeds {seeds[0]} to {seeds[-1]}: "
               "largest coefficient error")
    report.say()
    report.table(("design", "least", "median", "largest", "above 0.05"), rows)


# =============================================================================
# Tones, then a broadband drive
# =============================================================================

def two_tones_then_broadband(report, m, tone_snapshots=100, broad_snapshots=40):
    tones = Scene(Multitone(2001, 2, 0.2, 0.3), Multitone(2002, 2, 0.2, 0.3), delay=1.0, noise=3e-3, seed=2003)
    broad = Scene(Multitone(2011, 24, 0.35, 0.28), Multitone(2012, 24, 0.35, 0.28), delay=1.0,
                  noise=1e-4, seed=2013)
    config = dme.Config(lambda_exp=m, curv_floor=0xFFFFFF)
    rows = []
    for label, options in DESIGNS:
        estimator = dme.Estimator(config, options)
        watch = Watch(eigen_every=127)
        for index in range(tone_snapshots):
            estimator.run(*tones.snapshot(index), observer=watch)
        tone_error = a_priori_db(estimator, tones.snapshot(tone_snapshots))
        for index in range(broad_snapshots):
            estimator.run(*broad.snapshot(index))
        broad_error = a_priori_db(estimator, broad.snapshot(broad_snapshots))
        rows.append((label, f"{tone_error:.1f}", f"{broad_error:.1f}", f"{watch.diagonal / UNIT:.1f}",
                     f"{watch.smallest:.3g}", f"{watch.flags / watch.updates:.1f}"))
    report.say(f"Two tones for {tone_snapshots} snapshots, then a broadband drive for {broad_snapshots}, "
               f"m = {m}: a priori error against the observation")
    report.say()
    report.table(("design", "tones dB", "broadband dB", "max P_ii", "least eigenvalue", "flags set"), rows)


def a_priori_db(estimator, frames):
    error = 0.0
    signal = 0.0
    for n in dme.UPDATE_POINTS:
        terms = dme.basis_terms(frames, n, estimator.state.tau)
        e = dme.a_priori_error(estimator.state.w, terms.phi, terms.y)
        error += e[0] ** 2 + e[1] ** 2
        signal += terms.y[0] ** 2 + terms.y[1] ** 2
    return 10.0 * math.log10(max(error, 1e-12) / signal)


# =============================================================================
# Changing m and a 20 dB drop
# =============================================================================

def changing_m(report, snapshots=60):
    tone = ToneScene(0.5)
    rows = []
    for label, options in DESIGNS:
        estimator = dme.Estimator(dme.Config(lambda_exp=6), options)
        watch = Watch(eigen_every=127)
        for index in range(snapshots):
            estimator.config = dme.replace(estimator.config, lambda_exp=6 + (index * 5) % 7)
            estimator.run(*tone.snapshot(index), observer=watch)
        rows.append((label, f"{watch.diagonal / float(1 << 30):.5f}", f"{watch.smallest:.3g}",
                     f"{watch.flags / watch.updates:.1f}"))
    report.say(f"Single tone with m changing between snapshots (6 to 12), {snapshots} snapshots")
    report.say()
    report.table(("design", "max P_ii / 2^30", "least eigenvalue", "flags set"), rows)


def main():
    parser = argparse.ArgumentParser(description="Model runs of the update arithmetic review.")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--seeds", type=int, default=40, help="saturating sequences")
    arguments = parser.parse_args()
    report = Report(arguments.out)
    amplifier_changes(report)
    recovery(report, list(range(1401, 1401 + arguments.seeds)))
    for m in (8, 12):
        two_tones_then_broadband(report, m)
    changing_m(report)
    report.save()
    return 0


if __name__ == "__main__":
    sys.exit(main())
