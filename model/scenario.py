import math
from dataclasses import dataclass

import numpy as np

from tables import crs_kre, crs_qpsk, csi_kre, csi_qpsk, kre_to_bin, pss_sequence, sss_sequence

ANTENNAS = 4
CARRIERS = 4
PSS_START = 832         # useful part of symbol 6 from the subframe start
DRS_SYMBOLS = (0, 4, 5, 6, 7, 11)
CSI_SYMBOLS = (0, 4, 5, 6, 7, 9, 10, 11)


def symbol_start(symbol):
    """Useful part of symbol 0..13 from the subframe start, and its cyclic prefix length."""
    slot, index = divmod(symbol, 7)
    return 960 * slot + 137 * index + 10, (10 if index == 0 else 9)


@dataclass
class Cell:
    carrier: int
    pci: int
    pss_pos: int                  # sample index of the first useful PSS sample
    subframe: int = 0             # 0 or 5
    level_db: float = 0.0         # PSS symbol power relative to the carrier's reference level
    delay: float = 0.0            # fractional timing offset in samples
    gains: list = None
    csi: list = None              # CSI-RS sent on port 15, as (configuration, scrambling identity, level in dB)


def symbol_spectrum(cell, symbol):
    """Resource elements of one DRS symbol on the 128 bins, unit power per element."""
    spectrum = np.zeros(128, dtype=complex)
    nid1, nid2 = divmod(cell.pci, 3)
    index = symbol % 7
    slot = 2 * cell.subframe + symbol // 7
    if symbol == 6:
        for n, value in enumerate(pss_sequence(nid2)):
            spectrum[kre_to_bin(n + 5)] = value
    elif symbol == 5:
        for n, value in enumerate(sss_sequence(nid1, nid2, cell.subframe)):
            spectrum[kre_to_bin(n + 5)] = value
    if index in (0, 4):
        for kre, (q_re, q_im) in zip(crs_kre(cell.pci, index), crs_qpsk(cell.pci, slot, index)):
            spectrum[kre_to_bin(kre)] = complex(q_re, q_im) / math.sqrt(2)
    if symbol in (9, 10):
        for configuration, identity, level_db in cell.csi:
            scale = 10 ** (level_db / 20) / math.sqrt(2)
            for kre, (q_re, q_im) in zip(csi_kre(configuration), csi_qpsk(identity, slot, index)):
                spectrum[kre_to_bin(kre)] += complex(q_re, q_im) * scale
    return spectrum


def cell_waveform(cell, amplitude):
    """(start sample, waveform) pieces of one DRS occasion, before the antenna gains."""
    frequency = np.array([k if k < 64 else k - 128 for k in range(128)])
    ramp = np.exp(-2j * np.pi * frequency * cell.delay / 128)
    subframe_start = cell.pss_pos - PSS_START
    pieces = []
    for symbol in CSI_SYMBOLS if cell.csi else DRS_SYMBOLS:
        useful = np.fft.ifft(symbol_spectrum(cell, symbol) * ramp) * 128 * amplitude
        start, cp = symbol_start(symbol)
        pieces.append((subframe_start + start - cp, np.concatenate((useful[-cp:], useful))))
    return pieces


def random_gains(rng):
    magnitude = rng.uniform(0.7, 1.2, ANTENNAS)
    phase = rng.uniform(0, 2 * np.pi, ANTENNAS)
    return list(magnitude * np.exp(1j * phase))


def carrier_signal(length, cells, noise_sigma, level, rng):
    """Complex samples (length, antennas) of one carrier before quantization.

    level is the rms PSS amplitude of a 0 dB cell in LSB, noise_sigma the noise per component.
    """
    signal = noise_sigma * (rng.standard_normal((length, ANTENNAS)) + 1j * rng.standard_normal((length, ANTENNAS)))
    for cell in cells:
        if cell.gains is None:
            cell.gains = random_gains(rng)
        amplitude = level * 10 ** (cell.level_db / 20) / math.sqrt(62)
        gains = np.array(cell.gains)
        for start, piece in cell_waveform(cell, amplitude):
            first = max(start, 0)
            last = min(start + len(piece), length)
            if first < last:
                signal[first:last] += piece[first - start:last - start, None] * gains[None, :]
    return signal


def quantize(signal):
    re_ = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    im_ = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return re_, im_


def pack(re_, im_):
    """64-bit sample words, antenna a at bits [16a+15:16a], I low byte, Q high byte."""
    words = np.zeros(re_.shape[0], dtype=np.uint64)
    for a in range(ANTENNAS):
        words |= (re_[:, a] & 0xFF).astype(np.uint64) << np.uint64(16 * a)
        words |= (im_[:, a] & 0xFF).astype(np.uint64) << np.uint64(16 * a + 8)
    return [int(w) for w in words]


def build(length, cells, carriers, seed):
    """Per-period (mask, [w0..w3]) words. carriers maps carrier -> (noise_sigma, level)."""
    rng = np.random.default_rng(seed)
    columns = {}
    mask = 0
    for carrier in range(CARRIERS):
        if carrier not in carriers:
            continue
        noise_sigma, level = carriers[carrier]
        mine = [cell for cell in cells if cell.carrier == carrier]
        columns[carrier] = pack(*quantize(carrier_signal(length, mine, noise_sigma, level, rng)))
        mask |= 1 << carrier
    return [(mask, [columns[c][t] if c in columns else 0 for c in range(CARRIERS)]) for t in range(length)]
