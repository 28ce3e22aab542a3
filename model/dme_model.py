# =============================================================================
# dme_model.py -- bit-exact LAMBALLE-DME reference model
# =============================================================================

from dataclasses import dataclass, replace
from functools import lru_cache

# Sizes
TERMS = 12
DERIVATIVE_TERMS = 6
SNAPSHOT_SAMPLES = 1024
UPDATE_POINTS = tuple(range(8, 1017, 8))
TAU_MAX = 4095
STEP_LIMIT = 64
CEILING = 7 << 19

# Register reset values
LAMBDA_EXP_RESET = 0x000008
RESTART_EXP_RESET = 0x000004
INIT_DELAY_RESET = 0x000400
MARK_WINDOW_RESET = 0x000040
ENERGY_MIN_RESET = 0x000400
CURV_FLOOR_RESET = 0x000001

# Register addresses
ADDRESS = {
    "ID": 0x00,
    "CONTROL": 0x01,
    "STATUS": 0x02,
    "LAMBDA_EXP": 0x03,
    "RESTART_EXP": 0x04,
    "INIT_DELAY": 0x05,
    "MARK_WINDOW": 0x06,
    "ENERGY_MIN": 0x07,
    "CURV_FLOOR": 0x08,
    "DELAY": 0x09,
    "UPDATE_CYCLES": 0x0A,
}


# =============================================================================
# Rounding and limits
# =============================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def rnd_sat(value, shift, width):
    return sat(rnd(value, shift), width)


def round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def scale(value, shift):
    # Right shift with rounding, or an exact left shift for shift <= 0.
    if shift >= 1:
        return rnd(value, shift)
    return value << -shift


# =============================================================================
# Farrow interpolator
# =============================================================================

@lru_cache(maxsize=None)
def farrow_weights(u):
    return (
        round_ratio(-u * (u - 1024) * (u - 2048), 393216),
        round_ratio((u + 1024) * (u - 1024) * (u - 2048), 131072),
        round_ratio(-(u + 1024) * u * (u - 2048), 131072),
        round_ratio((u + 1024) * u * (u - 1024), 393216),
    )


@lru_cache(maxsize=None)
def derivative_weights(u):
    return (
        round_ratio(-(3 * u * u - 6144 * u + 2097152), 384),
        round_ratio(3 * u * u - 4096 * u - 1048576, 128),
        round_ratio(-(3 * u * u - 2048 * u - 2097152), 128),
        round_ratio(3 * u * u - 1048576, 384),
    )


def farrow(samples, n, d, weights):
    first = n - d - 2
    last = n - d + 1
    if first < 0 or last >= len(samples):
        raise IndexError(f"Farrow read {first}..{last} outside the snapshot")
    taps = (samples[n - d + 1], samples[n - d], samples[n - d - 1], samples[n - d - 2])
    re = 0
    im = 0
    for weight, (x_re, x_im) in zip(weights, taps):
        re += weight * x_re
        im += weight * x_im
    return (rnd_sat(re, 14, 16), rnd_sat(im, 14, 16))


# =============================================================================
# Cubic terms
# =============================================================================

def mag(v):
    return min(65535, rnd(v[0] * v[0] + v[1] * v[1], 15))


def cube(v):
    magnitude = mag(v)
    return (rnd_sat(v[0] * magnitude, 15, 16), rnd_sat(v[1] * magnitude, 15, 16))


def dcube(z, dz):
    z_re, z_im = z
    dz_re, dz_im = dz
    p = rnd(3 * z_re * z_re + z_im * z_im, 15)
    q = rnd(2 * z_re * z_im, 15)
    r = rnd(z_re * z_re + 3 * z_im * z_im, 15)
    return (rnd_sat(p * dz_re + q * dz_im, 15, 16), rnd_sat(q * dz_re + r * dz_im, 15, 16))


# =============================================================================
# Basis terms
# =============================================================================

@dataclass(frozen=True)
class Terms:
    phi: tuple
    g: tuple
    y: tuple


def split_delay(tau):
    return tau >> 10, tau & 1023


def basis_terms(snapshot, n, tau):
    main, peak, obs = snapshot
    d, u = split_delay(tau)
    weights = farrow_weights(u)
    slopes = derivative_weights(u)
    drive = [main[n - tap] for tap in range(3)]
    z = [farrow(peak, n - tap, d, weights) for tap in range(3)]
    dz = [farrow(peak, n - tap, d, slopes) for tap in range(3)]
    phi = tuple(drive + [cube(v) for v in drive] + z + [cube(v) for v in z])
    g = tuple(dz + [dcube(a, b) for a, b in zip(z, dz)])
    return Terms(phi, g, obs[n])


# =============================================================================
# Options and state
# =============================================================================

@dataclass(frozen=True)
class Options:
    hold_flag: bool = True
    guard_bits: bool = True
    hermitian: bool = True
    leak: bool = True

    @property
    def fraction(self):
        return 24 if self.guard_bits else 16

    @property
    def limit(self):
        # The stored limit keeps rnd(P32, 8) inside 24 bits.
        return (1 << 31) - 129 if self.guard_bits else (1 << 23) - 1

    @property
    def half_scale(self):
        return 1 << (self.fraction + 6)


PROTECTED = Options()


@dataclass(frozen=True)
class State:
    P: tuple
    w: tuple
    tau: int
    hold: tuple = (False,) * 12
    G: int = 0
    C: int = 0
    skipped: bool = False
    flat: bool = False
    count: int = 0
    v: tuple = ((0, 0),) * TERMS
    warmup: int = 0


def restart(s, init_delay, options=PROTECTED):
    diagonal = (1 << (options.fraction + s), 0)
    P = tuple(
        tuple(diagonal if i == j else (0, 0) for j in range(TERMS))
        for i in range(TERMS)
    )
    w = tuple((0, 0) for _ in range(TERMS))
    return State(P=P, w=w, tau=init_delay & 0xFFF)


# =============================================================================
# Update steps
# =============================================================================

def a_priori_error(w, phi, y):
    s_re = 0
    s_im = 0
    for (w_re, w_im), (p_re, p_im) in zip(w, phi):
        s_re += w_re * p_re + w_im * p_im
        s_im += w_re * p_im - w_im * p_re
    return (rnd_sat((y[0] << 20) - s_re, 20, 16), rnd_sat((y[1] << 20) - s_im, 20, 16))


def delay_derivative(w, g):
    d_re = 0
    d_im = 0
    for (w_re, w_im), (g_re, g_im) in zip(w[6:], g):
        d_re += w_re * g_re + w_im * g_im
        d_im += w_re * g_im - w_im * g_re
    d24 = (rnd_sat(d_re, 15, 24), rnd_sat(d_im, 15, 24))
    d16 = (rnd_sat(d_re, 20, 16), rnd_sat(d_im, 20, 16))
    return d24, d16


def derivative_residual(w, v, g, phi, first):
    # D less its running fit v over the terms first..11, both at LSB 2^-35
    d_re = 0
    d_im = 0
    for (w_re, w_im), (g_re, g_im) in zip(w[6:], g):
        d_re += w_re * g_re + w_im * g_im
        d_im += w_re * g_im - w_im * g_re
    for (v_re, v_im), (p_re, p_im) in zip(v[first:], phi[first:]):
        d_re -= v_re * p_re + v_im * p_im
        d_im -= v_re * p_im - v_im * p_re
    d24 = (rnd_sat(d_re, 15, 24), rnd_sat(d_im, 15, 24))
    d16 = (rnd_sat(d_re, 20, 16), rnd_sat(d_im, 20, 16))
    return d24, d16


def lane_operand(entry, fraction):
    if fraction == 16:
        return entry
    shift = fraction - 16
    return (rnd(entry[0], shift), rnd(entry[1], shift))


def correlation(P, phi, fraction=24):
    pi = []
    for row in P:
        acc_re = 0
        acc_im = 0
        for entry, (p_re, p_im) in zip(row, phi):
            a_re, a_im = lane_operand(entry, fraction)
            acc_re += a_re * p_re - a_im * p_im
            acc_im += a_re * p_im + a_im * p_re
        pi.append((acc_re, acc_im))
    return tuple(pi)


def normalizer(phi, pi, m):
    total = (1 << 31) - (1 << (31 - m))
    for (p_re, p_im), (c_re, c_im) in zip(phi, pi):
        total += p_re * rnd(c_re, 15) + p_im * rnd(c_im, 15)
    return max(total, 1 << 30)


@lru_cache(maxsize=None)
def seed_table():
    return tuple(round_ratio(1 << 18, 513 + 2 * i) for i in range(256))


def reciprocal(A):
    L = A.bit_length()
    mantissa = rnd(A, L - 24)
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        L += 1
    x = seed_table()[(mantissa >> 15) - 256] << 14
    for _ in range(2):
        t = rnd(mantissa * x, 23)
        x = rnd(x * ((1 << 24) - t), 23)
    return min(1 << 23, max(1 << 22, x)), L


def block_exponent(pi):
    width = 0
    for part in (value for pair in pi for value in pair):
        width = max(width, (part if part >= 0 else ~part).bit_length())
    return max(0, width - 15)


def narrow_correlation(pi, E):
    if E == 0:
        return tuple(pi)
    return tuple((rnd_sat(re, E, 16), rnd_sat(im, E, 16)) for re, im in pi)


def gain(R, L, pi16, E):
    shift = L + 6 - E
    return tuple((rnd_sat(R * re, shift, 24), rnd_sat(R * im, shift, 24)) for re, im in pi16)


def leak_operands(P, row, pi, m, options=PROTECTED):
    # row r of P in Q8.8 and the shift sigma of the leak
    if not options.leak:
        return None, 0
    operands = tuple(lane_operand(entry, options.fraction) for entry in P[row])
    u = tuple((rnd_sat(re, 8, 16), rnd_sat(im, 8, 16)) for re, im in operands)
    diagonal = max(operands[row][0], 0).bit_length() - 16
    correlation_width = max((part if part >= 0 else ~part).bit_length() for part in pi[row])
    floor = 8 if operands[row][0] >= CEILING else m + 4
    sigma = max(floor, diagonal + 2, 2 * correlation_width - 58)
    return u, sigma


def leak_entry(u_i, u_j, sigma, fraction=24):
    # rnd(conj(u_i) u_j, sigma - 8) on the P32 grid
    shift = sigma + 16 - fraction
    product_re = u_i[0] * u_j[0] + u_i[1] * u_j[1]
    product_im = u_i[0] * u_j[1] - u_i[1] * u_j[0]
    if shift == 0:
        return (product_re, product_im)
    return (rnd(product_re, shift), rnd(product_im, shift))


def forget(value, m, hold):
    if hold:
        return value
    return value + rnd(value, m) + rnd(value, 2 * m)


def matrix_entry(entry, k_i, pi_j, E, m, hold, options, leak=(0, 0)):
    k_re, k_im = k_i
    p_re, p_im = pi_j
    shift = 47 - E - options.fraction
    q_re = scale(k_re * p_re + k_im * p_im, shift)
    q_im = scale(k_im * p_re - k_re * p_im, shift)
    limit = options.limit
    y_re = forget(entry[0] - q_re - leak[0], m, hold)
    y_im = forget(entry[1] - q_im - leak[1], m, hold)
    return (max(-limit, min(limit, y_re)), max(-limit, min(limit, y_im)))


def matrix_update(P, k, pi16, E, m, hold, options=PROTECTED, u=None, sigma=0):
    # one hold flag per term; an entry in a held row or column is not forgotten
    rows = [list(row) for row in P]
    for i in range(TERMS):
        start = i if options.hermitian else 0
        for j in range(start, TERMS):
            leak = leak_entry(u[i], u[j], sigma, options.fraction) if u is not None else (0, 0)
            entry = matrix_entry(P[i][j], k[i], pi16[j], E, m, hold[i] or hold[j], options, leak)
            if options.hermitian:
                if i == j:
                    entry = (entry[0], 0)
                rows[j][i] = (entry[0], -entry[1])
            rows[i][j] = entry
    return tuple(tuple(row) for row in rows)


def hold_after(P, options=PROTECTED):
    if not options.hold_flag:
        return (False,) * TERMS
    return tuple(P[i][i][0] > options.half_scale for i in range(TERMS))


def coefficient_update(w, k, e):
    e_re, e_im = e
    result = []
    for (w_re, w_im), (k_re, k_im) in zip(w, k):
        result.append((
            sat(w_re + rnd(k_re * e_re + k_im * e_im, 11), 24),
            sat(w_im + rnd(k_im * e_re - k_re * e_im, 11), 24),
        ))
    return tuple(result)


@dataclass
class Trace:
    e: tuple = None
    d24: tuple = None
    d16: tuple = None
    pi: tuple = None
    A: int = None
    R: int = None
    L: int = None
    E: int = None
    pi16: tuple = None
    k: tuple = None
    sigma: int = None


def update(state, terms, m, options=PROTECTED, trace=None, residual=0, row=0):
    phi = terms.phi
    e = a_priori_error(state.w, phi, terms.y)

    first = TERMS - residual
    if residual:
        d24, d16 = derivative_residual(state.w, state.v, terms.g, phi, first)
    else:
        d24, d16 = delay_derivative(state.w, terms.g)
    G = state.G + e[0] * d24[0] + e[1] * d24[1]
    C = state.C + d24[0] * d16[0] + d24[1] * d16[1]

    pi = correlation(state.P, phi, options.fraction)
    A = normalizer(phi, pi, m)
    R, L = reciprocal(A)
    E = block_exponent(pi)
    pi16 = narrow_correlation(pi, E)
    k = gain(R, L, pi16, E)

    u, sigma = leak_operands(state.P, row, pi, m, options)
    P = matrix_update(state.P, k, pi16, E, m, state.hold, options, u, sigma)
    hold = hold_after(P, options)
    w = coefficient_update(state.w, k, e)
    v = state.v
    if residual:
        v = v[:first] + coefficient_update(v[first:], k[first:], d16)

    if trace is not None:
        trace.e, trace.d24, trace.d16, trace.pi = e, d24, d16, pi
        trace.A, trace.R, trace.L, trace.E, trace.pi16, trace.k = A, R, L, E, pi16, k
        trace.sigma = sigma
    return replace(state, P=P, w=w, v=v, hold=hold, G=G, C=C)


# =============================================================================
# Snapshot results
# =============================================================================

def energy(samples):
    return sum(re * re + im * im for re, im in samples)


def newton_step(G, C, floor):
    if C <= 0 or C < floor << 16:
        return None
    step = (2048 * G + C) // (2 * C)
    return max(-STEP_LIMIT, min(STEP_LIMIT, step))


@dataclass(frozen=True)
class Config:
    lambda_exp: int = LAMBDA_EXP_RESET
    restart_exp: int = RESTART_EXP_RESET
    init_delay: int = INIT_DELAY_RESET
    mark_window: int = MARK_WINDOW_RESET
    energy_min: int = ENERGY_MIN_RESET
    curv_floor: int = CURV_FLOOR_RESET

    # Delay unit trials, off in the design. delay_warmup holds the Newton step
    # for that many adapted snapshots after a restart. delay_residual fits D
    # on the last 6 or all 12 terms with the RLS gain and steps on the rest.
    delay_warmup: int = 0
    delay_residual: int = 0

    @property
    def m(self):
        return max(6, min(12, self.lambda_exp & 0xF))

    @property
    def s(self):
        field_value = self.restart_exp & 0xF
        signed = field_value - 16 if field_value >= 8 else field_value
        return min(6, signed)

    @property
    def tau(self):
        return self.init_delay & 0xFFF

    @property
    def energy_threshold(self):
        return (self.energy_min & 0xFFFFFF) << 17

    @property
    def curvature_floor(self):
        return self.curv_floor & 0xFFFFFF

    def writes(self):
        return [
            (ADDRESS["LAMBDA_EXP"], self.lambda_exp),
            (ADDRESS["RESTART_EXP"], self.restart_exp),
            (ADDRESS["INIT_DELAY"], self.init_delay),
            (ADDRESS["MARK_WINDOW"], self.mark_window),
            (ADDRESS["ENERGY_MIN"], self.energy_min),
            (ADDRESS["CURV_FLOOR"], self.curv_floor),
        ]


@dataclass(frozen=True)
class SnapshotResult:
    adapted: bool
    stepped: bool
    hold: bool
    skipped: bool
    flat: bool
    w: tuple
    tau: int
    energy_main: int
    energy_peak: int
    G: int = 0
    C: int = 0
    step: int = None

    @property
    def flags(self):
        return (int(self.adapted) | int(self.stepped) << 1
                | int(self.hold) << 2 | int(self.skipped) << 3)


def snapshot(state, main, peak, obs, config, options=PROTECTED, observer=None):
    energy_main = energy(main)
    energy_peak = energy(peak)
    threshold = config.energy_threshold

    # Energy gate
    if energy_main < threshold or energy_peak < threshold:
        state = replace(state, skipped=True)
        result = SnapshotResult(
            adapted=False, stepped=False, hold=any(state.hold), skipped=True,
            flat=state.flat, w=state.w, tau=state.tau,
            energy_main=energy_main, energy_peak=energy_peak)
        return state, result

    # Adaptation
    m = config.m
    frames = (main, peak, obs)
    state = replace(state, G=0, C=0)
    for n in UPDATE_POINTS:
        terms = basis_terms(frames, n, state.tau)
        trace = Trace() if observer is not None else None
        state = update(state, terms, m, options, trace, config.delay_residual, (n // 8 - 1) % TERMS)
        if observer is not None:
            observer(n, terms, state, trace)

    # Newton step
    step = newton_step(state.G, state.C, config.curvature_floor)
    flat = step is None
    warmup = state.warmup
    if warmup < config.delay_warmup:
        step = None
        flat = False
        warmup += 1
    tau = state.tau
    if step is not None:
        tau = max(0, min(TAU_MAX, tau + step))
    state = replace(state, tau=tau, skipped=False, flat=flat, warmup=warmup,
                    count=(state.count + 1) & 0xFFFF)
    result = SnapshotResult(
        adapted=True, stepped=step is not None, hold=any(state.hold), skipped=False,
        flat=flat, w=state.w, tau=tau,
        energy_main=energy_main, energy_peak=energy_peak,
        G=state.G, C=state.C, step=step)
    return state, result


# =============================================================================
# Estimator
# =============================================================================

class Estimator:

    def __init__(self, config=Config(), options=PROTECTED):
        self.config = config
        self.options = options
        self.state = None
        self.restart()

    def restart(self):
        base = self.state
        self.state = restart(self.config.s, self.config.tau, self.options)
        if base is not None:
            self.state = replace(self.state, skipped=base.skipped, flat=base.flat,
                                 count=base.count)

    def run(self, main, peak, obs, observer=None):
        self.state, result = snapshot(self.state, main, peak, obs, self.config,
                                      self.options, observer)
        return result


# =============================================================================
# Word packing
# =============================================================================

def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_sample(v):
    return to_unsigned(v[1], 16) << 16 | to_unsigned(v[0], 16)


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))
