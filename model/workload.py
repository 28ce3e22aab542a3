# =============================================================================
# workload.py -- drive and observation synthesis for model runs
# =============================================================================

import cmath
import math
import random
from dataclasses import dataclass

from dme_model import SNAPSHOT_SAMPLES, cube, sat

MARK_PERIOD = 36000
FULL_SCALE = 1 << 15

# Coefficients w of y = sum conj(w_k) phi_k, main terms first
TRUE_COEFFICIENTS = (
    0.55 + 0.10j, 0.06 - 0.04j, -0.02 + 0.01j,
    -0.12 + 0.05j, 0.03 - 0.02j, 0.00 + 0.01j,
    0.48 - 0.20j, -0.05 + 0.03j, 0.02 - 0.01j,
    -0.09 - 0.04j, 0.02 + 0.01j, -0.01 + 0.00j,
)


# =============================================================================
# Drives
# =============================================================================

class Multitone:
    """Sum of equal tones at random frequencies, evaluated at any real time."""

    def __init__(self, seed, tones, band, rms, offset=0.0):
        generator = random.Random(seed)
        amplitude = rms / math.sqrt(tones)
        self.offset = offset
        self.tones = []
        for _ in range(tones):
            frequency = offset + generator.uniform(-band, band)
            phase = generator.uniform(0.0, 2.0 * math.pi)
            self.tones.append((frequency, amplitude * cmath.exp(1j * phase)))

    def __call__(self, t):
        total = 0j
        for frequency, amplitude in self.tones:
            total += amplitude * cmath.exp(2j * math.pi * frequency * t)
        return total

    def scaled(self, gain):
        copy = object.__new__(Multitone)
        copy.offset = self.offset
        copy.tones = [(frequency, gain * amplitude) for frequency, amplitude in self.tones]
        return copy


class Tone(Multitone):

    def __init__(self, frequency, amplitude, phase=0.0):
        self.offset = frequency
        self.tones = [(frequency, amplitude * cmath.exp(1j * phase))]


class Silent(Multitone):

    def __init__(self):
        self.offset = 0.0
        self.tones = []


def quantize(value):
    re = sat(math.floor(value.real * FULL_SCALE + 0.5), 16)
    im = sat(math.floor(value.imag * FULL_SCALE + 0.5), 16)
    return (re, im)


def float_cube(v):
    return v * abs(v) ** 2


# =============================================================================
# Observation
# =============================================================================

@dataclass
class Scene:
    """Drives, true coefficients, true branch delay and receiver noise."""
    main: Multitone
    peak: Multitone
    coefficients: tuple = TRUE_COEFFICIENTS
    delay: float = 1.0
    noise: float = 1e-4
    seed: int = 1
    clip: float = None

    def sample(self, signal, t):
        value = signal(t)
        if self.clip is not None:
            value = complex(max(-self.clip, min(self.clip, value.real)),
                            max(-self.clip, min(self.clip, value.imag)))
        return value

    def snapshot(self, index):
        start = index * MARK_PERIOD
        generator = random.Random(self.seed * 1000003 + index)
        main = [self.sample(self.main, start + k) for k in range(-2, SNAPSHOT_SAMPLES)]
        peak = [self.sample(self.peak, start + k) for k in range(SNAPSHOT_SAMPLES)]
        delayed = [self.sample(self.peak, start + k - self.delay) for k in range(-2, SNAPSHOT_SAMPLES)]
        obs = []
        for k in range(SNAPSHOT_SAMPLES):
            drive = [main[k + 2 - tap] for tap in range(3)]
            peaking = [delayed[k + 2 - tap] for tap in range(3)]
            phi = drive + [float_cube(v) for v in drive] + peaking + [float_cube(v) for v in peaking]
            y = sum(c.conjugate() * p for c, p in zip(self.coefficients, phi))
            y += complex(generator.gauss(0.0, self.noise), generator.gauss(0.0, self.noise))
            obs.append(quantize(y))
        return ([quantize(v) for v in main[2:]], [quantize(v) for v in peak], obs)


def coefficient_error_db(w, coefficients=TRUE_COEFFICIENTS):
    error = 0.0
    reference = 0.0
    for (re, im), c in zip(w, coefficients):
        error += abs(complex(re, im) / (1 << 20) - c) ** 2
        reference += abs(c) ** 2
    if error == 0.0:
        return -math.inf
    return 10.0 * math.log10(error / reference)


def delay_target(scene):
    return scene.delay * 1024.0




# =============================================================================
# Sampled drives
# =============================================================================

LOW_PASS_POLE = 0.6
DOHERTY_KNEE = 0.35
DOHERTY_SLOPE = 2.0
RAILS = (32767, -32768)


def full_scale(v):
    return complex(v[0], v[1]) / FULL_SCALE


def white_gaussian(generator, count, rms):
    return [complex(generator.gauss(0.0, rms), generator.gauss(0.0, rms)) for _ in range(count)]


def low_pass_gaussian(generator, count, rms, pole=LOW_PASS_POLE):
    # Starts from the filter's stationary spread, so no settling samples
    drive = rms * math.sqrt(1.0 - pole * pole)
    re = generator.gauss(0.0, rms)
    im = generator.gauss(0.0, rms)
    samples = []
    for _ in range(count):
        re = pole * re + drive * generator.gauss(0.0, 1.0)
        im = pole * im + drive * generator.gauss(0.0, 1.0)
        samples.append(complex(re, im))
    return samples


def doherty_peak(main):
    # The peaking drive opens at the knee of the main envelope and follows
    # the main phase. With a slope of 2 it equals the main drive at 0.7.
    peak = []
    for v in main:
        envelope = abs(v)
        if envelope > DOHERTY_KNEE:
            peak.append(DOHERTY_SLOPE * (envelope - DOHERTY_KNEE) * v / envelope)
        else:
            peak.append(0j)
    return peak


class BackedOffDrive:

    def __init__(self, rms):
        self.rms = rms

    def __call__(self, generator, count):
        return (low_pass_gaussian(generator, count, self.rms),
                low_pass_gaussian(generator, count, self.rms))


class DohertyDrive:

    def __init__(self, rms):
        self.rms = rms

    def __call__(self, generator, count):
        main = low_pass_gaussian(generator, count, self.rms)
        return main, doherty_peak(main)


class WhiteDrive:

    def __init__(self, rms):
        self.rms = rms

    def __call__(self, generator, count):
        return (white_gaussian(generator, count, self.rms),
                white_gaussian(generator, count, self.rms))


@dataclass
class AmplifierScene:
    """Sampled drives into an amplifier whose peaking branch lags by one sample."""
    drive: object
    coefficients: tuple
    noise: float = 1.0 / FULL_SCALE
    seed: int = 1

    def snapshot(self, index):
        generator = random.Random(self.seed * 1000003 + index)
        lead = 3
        main, peak = self.drive(generator, SNAPSHOT_SAMPLES + lead)
        main = [quantize(v) for v in main]
        peak = [quantize(v) for v in peak]
        obs = []
        for k in range(lead, SNAPSHOT_SAMPLES + lead):
            drive = [full_scale(main[k - tap]) for tap in range(3)]
            peaking = [full_scale(peak[k - 1 - tap]) for tap in range(3)]
            phi = drive + [float_cube(v) for v in drive] + peaking + [float_cube(v) for v in peaking]
            y = sum(c.conjugate() * p for c, p in zip(self.coefficients, phi))
            y += complex(generator.gauss(0.0, self.noise), generator.gauss(0.0, self.noise))
            obs.append(quantize(y))
        return main[lead:], peak[lead:], obs


def amplifier(main, peak, main_cube=0.0):
    # y = main xm + main_cube cube(xm) + peak z, as coefficients w of y = w^H phi
    coefficients = [0j] * 12
    coefficients[0] = complex(main).conjugate()
    coefficients[3] = complex(main_cube).conjugate()
    coefficients[6] = complex(peak).conjugate()
    return tuple(coefficients)


# =============================================================================
# Drives unrelated to the observation
# =============================================================================

def equal_uniform(generator, bound=16000):
    main = [(generator.randint(-bound, bound), generator.randint(-bound, bound))
            for _ in range(SNAPSHOT_SAMPLES)]
    return main, list(main)


def opposite_rails(generator):
    main = [(generator.choice(RAILS), generator.choice(RAILS)) for _ in range(SNAPSHOT_SAMPLES)]
    peak = [(sat(-re, 16), sat(-im, 16)) for re, im in main]
    return main, peak


@dataclass
class UnrelatedScene:
    """Integer drives with an observation drawn apart from them."""
    drive: object
    bound: int = 3000
    seed: int = 1

    def snapshot(self, index):
        generator = random.Random(self.seed * 1000003 + index)
        main, peak = self.drive(generator)
        obs = [(generator.randint(-self.bound, self.bound), generator.randint(-self.bound, self.bound))
               for _ in range(SNAPSHOT_SAMPLES)]
        return main, peak, obs


# =============================================================================
# Tones in LSB
# =============================================================================

def rounded(value):
    return (sat(math.floor(value.real + 0.5), 16), sat(math.floor(value.imag + 0.5), 16))


def tone(amplitude, step, n, phase=0.0):
    return complex(amplitude * math.cos(step * n + phase), amplitude * math.sin(step * n + phase))


@dataclass
class ToneScene:
    """Tones on both drives into an amplifier with a cubic main branch."""
    main_gain: complex
    main_cube: float = -0.1
    peak_gain: complex = 0.3 + 0.1j
    cycles: int = 37
    main_amplitude: float = 8000.0
    peak_amplitude: float = 5000.0
    peak_phase: float = 0.3

    def snapshot(self, index):
        step = 2.0 * math.pi * self.cycles / SNAPSHOT_SAMPLES
        main = [rounded(tone(self.main_amplitude, step, n)) for n in range(SNAPSHOT_SAMPLES)]
        peak = [rounded(tone(self.peak_amplitude, step, n, self.peak_phase))
                for n in range(SNAPSHOT_SAMPLES)]

        # The peaking branch lags by exactly one sample. Sample 0 of z is
        # never read by an update.
        obs = []
        for n in range(SNAPSHOT_SAMPLES):
            drive = complex(*main[n])
            cubed = complex(*cube(main[n]))
            delayed = complex(*peak[n - 1]) if n > 0 else 0j
            noise = complex(math.floor(math.sin(1.7 * n) + 0.5), math.floor(math.cos(2.3 * n) + 0.5))
            y = self.main_gain * drive + self.main_cube * cubed + self.peak_gain * delayed + noise
            obs.append(rounded(y))
        return main, peak, obs
