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


def _m_sequence(taps, length=31):
    x = [0, 0, 0, 0, 1]
    while len(x) < length:
        x.append(sum(x[len(x) - 5 + t] for t in taps) % 2)
    return [1 - 2 * bit for bit in x[:length]]


def sss_sequence(nid1, nid2, subframe):
    """d(n), n = 0..61, as +1/-1 for subframe 0 or 5 (TS 36.211, section 6.11.2.1)."""
    s_tilde = _m_sequence((2, 0))
    c_tilde = _m_sequence((3, 0))
    z_tilde = _m_sequence((4, 2, 1, 0))
    m0, m1 = sss_m0_m1(nid1)
    seq = [0] * 62
    for n in range(31):
        s0 = s_tilde[(n + m0) % 31]
        s1 = s_tilde[(n + m1) % 31]
        c0 = c_tilde[(n + nid2) % 31]
        c1 = c_tilde[(n + nid2 + 3) % 31]
        z1_m0 = z_tilde[(n + m0 % 8) % 31]
        z1_m1 = z_tilde[(n + m1 % 8) % 31]
        if subframe == 0:
            seq[2 * n] = s0 * c0
            seq[2 * n + 1] = s1 * c1 * z1_m0
        else:
            seq[2 * n] = s1 * c0
            seq[2 * n + 1] = s0 * c1 * z1_m1
    return seq


def gold_sequence(c_init, length):
    """Pseudo-random sequence c(n), n = 0..length-1 (TS 36.211, section 7.2)."""
    nc = 1600
    total = nc + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def crs_qpsk(pci, slot, symbol):
    """Unnormalized port-0 CRS values (re, im) of the central six resource blocks, m = 0..11."""
    c_init = 1024 * (7 * (slot + 1) + symbol + 1) * (2 * pci + 1) + 2 * pci + 1
    c = gold_sequence(c_init, 232)
    return [(1 - 2 * c[208 + 2 * m], 1 - 2 * c[209 + 2 * m]) for m in range(12)]


def crs_kre(pci, symbol):
    """Resource element indices of the port-0 CRS in symbol 0 or 4 of a slot, m = 0..11."""
    v = 0 if symbol == 0 else 3
    return [6 * m + (v + pci % 6) % 6 for m in range(12)]


# CSI-RS configurations of TS 36.211 table 6.10.5.2-1 (normal CP, 1 or 2 ports) in slot 1, l' = 2, as k'
CSI_KPRIME = {1: 11, 2: 9, 3: 7, 6: 10, 7: 8, 8: 6, 12: 5, 13: 4, 14: 3, 15: 2, 16: 1, 17: 0}


def csi_kre(configuration):
    """Resource element indices of port 15 in the central six resource blocks, j = 0..5."""
    return [CSI_KPRIME[configuration] + 12 * j for j in range(6)]


def csi_qpsk(n_id, slot, symbol):
    """Unnormalized CSI-RS values (re, im) of the central six resource blocks, m' = 52 + j."""
    c_init = 1024 * (7 * (slot + 1) + symbol + 1) * (2 * n_id + 1) + 2 * n_id + 1
    c = gold_sequence(c_init, 116)
    return [(1 - 2 * c[104 + 2 * j], 1 - 2 * c[105 + 2 * j]) for j in range(6)]
