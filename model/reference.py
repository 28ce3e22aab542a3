# =============================================================================
# reference.py -- floating-point RLS and residual at the DFE
# =============================================================================

import math

from dme_model import TERMS, UPDATE_POINTS, basis_terms, sat

FULL_SCALE = 1 << 15
COEFFICIENT_SCALE = 1 << 20


def floating_rls(snapshots, m, s, tau):
    """Exponentially weighted RLS on the fixed-point terms, in full scale."""
    forgetting = 1.0 - 2.0 ** -m
    P = [[2.0 ** s if i == j else 0j for j in range(TERMS)] for i in range(TERMS)]
    w = [0j] * TERMS
    for snapshot in snapshots:
        for n in UPDATE_POINTS:
            terms = basis_terms(snapshot, n, tau)
            phi = [complex(re, im) / FULL_SCALE for re, im in terms.phi]
            y = complex(*terms.y) / FULL_SCALE

            # Gain
            column = [sum(P[i][j] * phi[j] for j in range(TERMS)) for i in range(TERMS)]
            row = [sum(phi[i].conjugate() * P[i][j] for i in range(TERMS)) for j in range(TERMS)]
            denominator = forgetting + sum(phi[i].conjugate() * column[i] for i in range(TERMS))
            k = [value / denominator for value in column]

            # Coefficients
            e = y - sum(w[i].conjugate() * phi[i] for i in range(TERMS))
            w = [w[i] + k[i] * e.conjugate() for i in range(TERMS)]

            # Inverse correlation
            P = [[(P[i][j] - k[i] * row[j]) / forgetting for j in range(TERMS)]
                 for i in range(TERMS)]
    return w


def coefficient_grid(w):
    """Coefficients rounded to Q4.20 as the DFE holds them."""
    return tuple((sat(math.floor(c.real * COEFFICIENT_SCALE + 0.5), 24),
                  sat(math.floor(c.imag * COEFFICIENT_SCALE + 0.5), 24)) for c in w)


def residual(snapshot, w, tau):
    """rms of y - w^H phi over the update points, in LSB, for Q4.20 coefficients."""
    total = 0.0
    for n in UPDATE_POINTS:
        terms = basis_terms(snapshot, n, tau)
        s_re = 0
        s_im = 0
        for (w_re, w_im), (p_re, p_im) in zip(w, terms.phi):
            s_re += w_re * p_re + w_im * p_im
            s_im += w_re * p_im - w_im * p_re
        error_re = terms.y[0] - s_re / COEFFICIENT_SCALE
        error_im = terms.y[1] - s_im / COEFFICIENT_SCALE
        total += error_re * error_re + error_im * error_im
    return math.sqrt(total / len(UPDATE_POINTS))
