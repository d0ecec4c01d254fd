"""Constant tables shared by the reference model and the RTL table generator."""
import cmath
import math

PSS_ROOTS = (25, 29, 34)
COEF_MAX = 7


def round_half_up(value):
    return math.floor(value + 0.5)


def pss_sequence(nid2):
    """d_u(n), n = 0..61 (TS 36.211, section 6.11.1.1)."""
    u = PSS_ROOTS[nid2]
    seq = []
    for n in range(62):
        if n <= 30:
            seq.append(cmath.exp(-1j * math.pi * u * n * (n + 1) / 63))
        else:
            seq.append(cmath.exp(-1j * math.pi * u * (n + 1) * (n + 2) / 63))
    return seq


def kre_to_bin(kre):
    """Resource element index in the central six resource blocks to DFT bin (0..127)."""
    freq = kre - 36 + (1 if kre >= 36 else 0)
    return freq % 128


def pss_time_domain(nid2):
    """128-sample useful part of the PSS symbol, complex floating point."""
    spectrum = [0j] * 128
    for n, value in enumerate(pss_sequence(nid2)):
        spectrum[kre_to_bin(n + 5)] = value
    return [sum(spectrum[k] * cmath.exp(2j * math.pi * k * t / 128) for k in range(128))
            for t in range(128)]


def pss_reference(nid2):
    """4-bit signed (re, im) reference coefficients of the correlator."""
    samples = pss_time_domain(nid2)
    peak = max(max(abs(s.real), abs(s.imag)) for s in samples)
    scale = COEF_MAX / peak
    table = []
    for s in samples:
        re = max(-8, min(7, round_half_up(s.real * scale)))
        im = max(-8, min(7, round_half_up(s.imag * scale)))
        table.append((re, im))
    return table


def twiddles():
    """W[m] = exp(-j 2 pi m / 128) in 9-bit signed fixed point, scale 128, m = 0..63."""
    return [(round_half_up(128 * math.cos(2 * math.pi * m / 128)),
             round_half_up(-128 * math.sin(2 * math.pi * m / 128))) for m in range(64)]


def sss_m0_m1(nid1):
    """m0 and m1 of TS 36.211 table 6.11.2.1-1, from the formula of section 6.11.2.1."""
    q_prime = nid1 // 30
    q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = nid1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1
