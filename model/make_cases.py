#!/usr/bin/env python3
# =============================================================================
# make_cases.py -- generates the testbench cases under tests/cases
# =============================================================================

import argparse
import cmath
import math
import os
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dme_model import Config, Estimator, pack_sample, to_unsigned  # noqa: E402
from reference import coefficient_grid, floating_rls, residual  # noqa: E402
from workload import (MARK_PERIOD, TRUE_COEFFICIENTS, AmplifierScene, BackedOffDrive,  # noqa: E402
                      DohertyDrive, Multitone, Scene, Silent, Tone, ToneScene, UnrelatedScene,
                      WhiteDrive, amplifier, equal_uniform, opposite_rails)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/make_cases.py"
EXPECT_WORDS = 32

# Drive defaults
TONES = 24
BAND = 0.35
RMS = 0.28


@dataclass
class Case:
    name: str
    config: Config
    snapshots: list
    residual_check: bool = False


def modulated(seed, delay, rms=RMS, band=BAND, noise=1e-4):
    return Scene(Multitone(seed, TONES, band, rms), Multitone(seed + 1, TONES, band, rms),
                 delay=delay, noise=noise, seed=seed)


def frames(scene, count, first=0):
    return [(scene, first + index) for index in range(count)]


# =============================================================================
# Case table
# =============================================================================

def saturating_scenes():
    # A full-scale main drive saturates the cubes, and a small peaking drive
    # with a gain of 12 drives w6 to its limit. The third snapshot inverts
    # the observation so that the a priori error saturates.
    main = Multitone(901, 8, 0.05, 0.9)
    peak = Multitone(902, TONES, BAND, 0.03)
    coefficients = (0.5, 0, 0, -0.2, 0, 0, 12.0, 0, 0, 0, 0, 0)
    inverted = tuple(-c for c in coefficients)
    settled = Scene(main, peak, coefficients=coefficients, delay=1.0, noise=1e-3,
                    seed=903, clip=1.0)
    flipped = Scene(main, peak, coefficients=inverted, delay=1.0, noise=1e-3,
                    seed=903, clip=1.0)
    return frames(settled, 2) + frames(flipped, 1, first=2)


def full_scale_peak_scene():
    # The clipped peaking drive holds runs of full-scale samples, so the cubic
    # interpolation overshoots and z saturates at its limit.
    coefficients = tuple(0.5 * c for c in TRUE_COEFFICIENTS)
    return Scene(Multitone(711, TONES, BAND, RMS), Multitone(712, TONES, BAND, 0.8),
                 coefficients=coefficients, delay=1.4, noise=1e-4, seed=711, clip=1.0)


def cube_cross_scene():
    # A small peaking drive with a large cube coefficient, so the 2 zr zi
    # product of the derivative cube carries the delay step.
    coefficients = list(TRUE_COEFFICIENTS)
    coefficients[9] = 3.0
    return Scene(Multitone(701, TONES, BAND, RMS), Multitone(702, TONES, BAND, 0.15),
                 coefficients=tuple(coefficients), delay=1.03, noise=1e-4, seed=701)


def tone_scene():
    main = Tone(0.0625, 0.5)
    peak = Tone(0.0625, 0.4, phase=0.7)
    return Scene(main, peak, delay=1.02, noise=1e-4, seed=801)


# The largest curvature floor keeps the delay at its initial sample, which
# matches the one-sample lag of the amplifier's peaking branch.
TRACKING = Config(lambda_exp=6, restart_exp=4, init_delay=0x400, energy_min=0x400,
                  curv_floor=0xFFFFFF)
RECOVERY = replace(TRACKING, energy_min=0)

BEFORE_CHANGE = amplifier(0.5, 0.3 + 0.1j, main_cube=-0.1)
AFTER_CHANGE = amplifier(0.4 * cmath.exp(1j * math.radians(10)), 0.3 + 0.1j, main_cube=-0.1)


def amplifier_change(drive, seed, before=6, after=4):
    old = AmplifierScene(drive, BEFORE_CHANGE, seed=seed)
    new = AmplifierScene(drive, AFTER_CHANGE, seed=seed)
    return frames(old, before) + frames(new, after, first=before)


def tone_change(before=6, after=4):
    old = ToneScene(0.5)
    new = ToneScene(0.4 * cmath.exp(1j * math.radians(10)))
    return frames(old, before) + frames(new, after, first=before)


def saturation_recovery(seed, equal=6, rails=3, normal=7):
    # Seven normal snapshots, since an exact exponentially weighted least
    # squares fit at m = 6 is still 0.035 to 0.07 off in the cubic terms after
    # six. The rails excite those terms far more than a 15% drive does. The
    # equal drives are cut to six to keep the case within 16 snapshots.
    normal_scene = AmplifierScene(WhiteDrive(0.15), amplifier(0.5, 0.3 + 0.1j), seed=seed)
    return (frames(UnrelatedScene(equal_uniform, seed=seed), equal)
            + frames(UnrelatedScene(opposite_rails, seed=seed), rails, first=equal)
            + frames(normal_scene, normal, first=equal + rails))


def case_table():
    workload = modulated(101, 1.03)
    idle = modulated(301, 1.0)
    idle_peak = Scene(idle.main, Silent(), delay=1.0, noise=1e-4, seed=302)
    return [
        Case("workload_m6", Config(lambda_exp=6), frames(workload, 6)),
        Case("m12", Config(lambda_exp=12), frames(modulated(111, 1.03), 4)),
        Case("m_low", Config(lambda_exp=3), frames(modulated(121, 1.03), 2)),
        Case("m_high", Config(lambda_exp=15), frames(modulated(131, 1.03), 2)),
        Case("peak_idle", Config(lambda_exp=6),
             frames(idle_peak, 3) + frames(idle, 2, first=3)),
        Case("delay_zero", Config(lambda_exp=6, init_delay=0),
             frames(modulated(401, -0.02), 2)),
        Case("delay_max", Config(lambda_exp=6, init_delay=4095),
             frames(modulated(411, 4095 / 1024 + 0.02), 2)),
        Case("delay_cross", Config(lambda_exp=6, init_delay=1020),
             frames(modulated(421, 1080 / 1024), 2)),
        Case("clamp_pos", Config(lambda_exp=6), frames(modulated(501, 3.6), 2)),
        Case("clamp_neg", Config(lambda_exp=6), frames(modulated(511, 0.6), 2)),
        Case("tone", Config(lambda_exp=6), frames(tone_scene(), 6)),
        Case("saturate", Config(lambda_exp=6), saturating_scenes()),
        Case("peak_full", Config(lambda_exp=6), frames(full_scale_peak_scene(), 2)),
        Case("cube_cross", Config(lambda_exp=6), frames(cube_cross_scene(), 2)),
        Case("restart_exp_high", Config(lambda_exp=6, restart_exp=7),
             frames(modulated(601, 1.03), 2)),
        Case("restart_exp_low", Config(lambda_exp=6, restart_exp=0x8),
             frames(modulated(611, 1.03), 2)),
        Case("track_backed_off", TRACKING, amplifier_change(BackedOffDrive(0.05), 1201)),
        Case("track_doherty", TRACKING, amplifier_change(DohertyDrive(0.15), 1304)),
        Case("track_tone", TRACKING, tone_change(), residual_check=True),
        # Seed 1404 is one of the sequences, about one in three, after which
        # the arithmetic of release 1.3 leaves P indefinite and every
        # coefficient at its rail.
        Case("rail_recovery", RECOVERY, saturation_recovery(1404)),
    ]


# =============================================================================
# Files
# =============================================================================

def hex_lines(words):
    return "".join(f"{word:08x}\n" for word in words)


def expect_block(result):
    block = [result.flags]
    for re, im in result.w:
        block += [to_unsigned(re, 24), to_unsigned(im, 24)]
    block.append(result.tau)
    block += [0] * (EXPECT_WORDS - len(block))
    return block


# The residual after the last snapshot may be at most twice that of a
# floating-point RLS on the same samples, plus 1 LSB, in thousandths of an LSB.
def residual_limit(case, streams):
    config = case.config
    w = floating_rls(streams, config.m, config.s, config.tau)
    floating = residual(streams[-1], coefficient_grid(w), config.tau)
    return math.floor((2.0 * floating + 1.0) * 1000.0 + 0.5)


def generate(case):
    estimator = Estimator(case.config)
    samples = []
    expect = []
    results = []
    snapshots = []
    for scene, index in case.snapshots:
        streams = scene.snapshot(index)
        snapshots.append(streams)
        for stream in streams:
            samples += [pack_sample(v) for v in stream]
        result = estimator.run(*streams)
        results.append(result)
        expect += expect_block(result)
    writes = case.config.writes()
    limit = residual_limit(case, snapshots) if case.residual_check else 0
    files = {
        "header.hex": hex_lines([len(case.snapshots), len(writes), MARK_PERIOD, 0, limit]),
        "config.hex": hex_lines([address << 24 | (data & 0xFFFFFF) for address, data in writes]),
        "samples.hex": hex_lines(samples),
        "expect.hex": hex_lines(expect),
    }
    return files, results


def notice(cases):
    lines = [
        f"Every case directory here is generated by `{COMMAND}`",
        "from the reference model, and is never edited by hand.",
        "",
    ]
    for case in cases:
        lines.append(f"{case.name:<18} {len(case.snapshots)} snapshots")
    return "\n".join(lines) + "\n"


def write_cases(directory, names=None):
    cases = [case for case in case_table() if names is None or case.name in names]
    os.makedirs(directory, exist_ok=True)
    summary = {}
    for case in cases:
        files, results = generate(case)
        folder = os.path.join(directory, case.name)
        os.makedirs(folder, exist_ok=True)
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        summary[case.name] = results
    if names is None:
        with open(os.path.join(directory, "GENERATED"), "w") as handle:
            handle.write(notice(cases))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", default=CASES, help="output directory")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    parser.add_argument("--verbose", action="store_true", help="print each snapshot result")
    arguments = parser.parse_args()
    summary = write_cases(arguments.out, arguments.only)
    for name, results in summary.items():
        print(f"{name:<18} {len(results)} snapshots")
        if arguments.verbose:
            for index, result in enumerate(results):
                print(f"  {index}  flags {result.flags:x}  tau {result.tau:4d}  step {result.step}")


if __name__ == "__main__":
    main()
