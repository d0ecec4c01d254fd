import bisect
import copy
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tables import (CSI_KPRIME, crs_kre, crs_qpsk, csi_kre, csi_qpsk, kre_to_bin, pss_reference, sss_sequence,
                    twiddles)

CARRIERS = 4
ANTENNAS = 4
SLOTS_PER_GROUP = 4
CELLS = 32
SUBFRAME = 1920
TIME_MASK = (1 << 24) - 1
METRIC_MAX = (1 << 24) - 1
SHIFTS = (1, 0, 1, 0, 1, 0, 1)

SSS_LEAD = 137
CRS4_LEAD = 274
CRS7_LAG = 138
CSI9_LAG = 412
CSI10_LAG = 549

# Samples after p at which the model hands a result on: CRS7 ready, CSI9 ready, CSI10 ready
OCCASION_EVENT = 266
CSI_SNAPSHOT_EVENT = 540
CSI_EVENT = 677

# A CRS7 job of a candidate this much younger is ready after a CSI10 job and has the later deadline
CSI_LEAD = CSI_EVENT - OCCASION_EVENT + 1

ADDR_ID = 0x000
ADDR_CAPS = 0x004
ADDR_REVISION = 0x00C
ADDR_CTRL = 0x010
ADDR_PSS_THRESHOLD = 0x014
ADDR_SSS_THRESHOLD = 0x018
ADDR_CRS_THRESHOLD = 0x01C
ADDR_JITTER = 0x020
ADDR_DMTC_OPEN = 0x040
ADDR_DMTC_PERIOD = 0x044
ADDR_DMTC_DURATION = 0x048
ADDR_CSIRS = 0x400
ADDR_CSIRS_END = 0x440


def read_lanes(package=Path(__file__).resolve().parent.parent / "rtl" / "drsd_pkg.sv"):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        raise RuntimeError(f"LANES not found in {package}")
    return int(match.group(1))


LANES = read_lanes()

# IDENTITY REGISTERS
ID_VALUE = 0x44525344
METAL_REVISION = 0


def identity_registers(final=False, metal=METAL_REVISION):
    """ID, CAPS and REVISION of the base or the final drop, by address. The final drop sets CAPS bit 8
    (CSI-RSRP) and RTL revision 1 in REVISION[7:4]. REVISION[3:0] holds the metal revision, 0 as released
    and 1 for the final drop's metal revision 1, whose CAPS is unchanged."""
    caps = int(final) << 8 | CARRIERS << 4 | LANES
    revision = int(final) << 4 | metal
    return {ADDR_ID: ID_VALUE, ADDR_CAPS: caps, ADDR_REVISION: revision}


def signed24(value):
    value &= TIME_MASK
    return value - (1 << 24) if value & (1 << 23) else value


def bitrev7(value):
    return int(f"{value:07b}"[::-1], 2)


# CONFIGURATION

@dataclass
class Config:
    enable: int = 0
    thr_pss: int = 120
    thr_sss: int = 77
    thr_crs: int = 77
    jitter: int = 3
    open_time: list = field(default_factory=lambda: [0] * CARRIERS)
    period: list = field(default_factory=lambda: [1228800] * CARRIERS)
    duration: list = field(default_factory=lambda: [184320] * CARRIERS)
    armed: list = field(default_factory=lambda: [False] * CARRIERS)
    csi_cfg: list = field(default_factory=lambda: [[0, 0] for _ in range(CARRIERS)])
    csi_id: list = field(default_factory=lambda: [[0, 0] for _ in range(CARRIERS)])

    def apply(self, addr, data):
        if addr == ADDR_CTRL:
            self.enable = data & 0xF
        elif addr == ADDR_PSS_THRESHOLD:
            self.thr_pss = data & 0xFFF
        elif addr == ADDR_SSS_THRESHOLD:
            self.thr_sss = data & 0xFF
        elif addr == ADDR_CRS_THRESHOLD:
            self.thr_crs = data & 0xFF
        elif addr == ADDR_JITTER:
            self.jitter = data & 0x7FF
        elif 0x040 <= addr < 0x080:
            carrier = (addr - 0x040) >> 4
            register = addr & 0xF
            if register == 0x0:
                self.open_time[carrier] = data & TIME_MASK
                self.armed[carrier] = True
            elif register == 0x4:
                self.period[carrier] = data & TIME_MASK
            elif register == 0x8:
                self.duration[carrier] = data & TIME_MASK
        elif ADDR_CSIRS <= addr < ADDR_CSIRS_END and addr & 3 == 0:
            carrier = (addr - ADDR_CSIRS) >> 4
            resource = addr >> 3 & 1
            if addr & 4:
                self.csi_id[carrier][resource] = data & 0x1FF
            else:
                self.csi_cfg[carrier][resource] = data & 0x1F03

    def csi_resources(self, carrier):
        """Measurable resources of a carrier as (resource, configuration, identity from PCI, identity)."""
        resources = []
        for resource in range(2):
            value = self.csi_cfg[carrier][resource]
            configuration = value >> 8 & 0x1F
            if value & 1 and configuration in CSI_KPRIME:
                resources.append((resource, configuration, value >> 1 & 1, self.csi_id[carrier][resource]))
        return resources


def config_at(config, timed_writes, period):
    """Configuration in force at a sample period, with the timed writes up to that period applied."""
    if not timed_writes:
        return config
    current = copy.deepcopy(config)
    for write_period, addr, data in timed_writes:
        if write_period <= period:
            current.apply(addr, data)
    return current


def carrier_timeline(config, timed_writes, carrier, periods):
    """Whether each sample period finds the carrier enabled, and the periods of the writes that disable it.
    A timed write is issued after the sample of its own period, so it acts from the next sample on."""
    enable = config.enable >> carrier & 1
    writes = [(period, data >> carrier & 1) for period, addr, data in timed_writes if addr == ADDR_CTRL]
    clears = [period for (period, bit), before in zip(writes, [enable] + [b for _, b in writes]) if before and not bit]
    taken = []
    index = 0
    for period in range(periods):
        while index < len(writes) and writes[index][0] < period:
            enable = writes[index][1]
            index += 1
        taken.append(bool(enable))
    return taken, clears


# CONSTANT TABLES

PSS_REF = [np.array(pss_reference(r), dtype=np.int64) for r in range(3)]
TWIDDLE = np.array(twiddles(), dtype=np.int64)
SSS_BINS = np.array([kre_to_bin(n + 5) for n in range(62)])


def _sss_patterns():
    patterns = []
    for nid2 in range(3):
        rows = []
        for h in range(336):
            d = sss_sequence(h // 2, nid2, 5 * (h % 2))
            rows.append([d[n] * d[n + 1] for n in range(61)])
        patterns.append(np.array(rows, dtype=np.int64))
    return patterns


SSS_PATTERN = _sss_patterns()
_CRS_CACHE = {}


def crs_reference(pci, subframe):
    key = (pci, subframe)
    if key not in _CRS_CACHE:
        slot = 2 * subframe
        symbols = []
        for slot_number, symbol in ((slot, 4), (slot + 1, 0)):
            q = np.array(crs_qpsk(pci, slot_number, symbol), dtype=np.int64)
            bins = np.array([kre_to_bin(k) for k in crs_kre(pci, symbol)])
            symbols.append((bins, q[:, 0], q[:, 1]))
        _CRS_CACHE[key] = symbols
    return _CRS_CACHE[key]


# CORRELATOR

def correlate(samples_re, samples_im, ref):
    """Metric of every position q whose 128 samples are present, shape (positions,)."""
    coef_re = PSS_REF[ref][:, 0]
    coef_im = PSS_REF[ref][:, 1]
    count = samples_re.shape[0] - 127
    metric = np.zeros(count, dtype=np.int64)
    for a in range(ANTENNAS):
        win_re = np.lib.stride_tricks.sliding_window_view(samples_re[:, a], 128)
        win_im = np.lib.stride_tricks.sliding_window_view(samples_im[:, a], 128)
        c_re = win_re @ coef_re + win_im @ coef_im
        c_im = win_im @ coef_re - win_re @ coef_im
        metric += (c_re >> 4) ** 2 + (c_im >> 4) ** 2
    return np.minimum(metric >> 8, METRIC_MAX)


def window_energy(samples_re, samples_im):
    power = (samples_re ** 2 + samples_im ** 2).sum(axis=1)
    cumulative = np.concatenate(([0], np.cumsum(power)))
    return cumulative[128:] - cumulative[:-128]


# VERIFIER

def dft128(block_re, block_im):
    """Fixed-point radix-2 transform of 128 samples x 4 antennas, natural-order output."""
    order = np.array([bitrev7(n) for n in range(128)])
    mem_re = np.zeros((128, ANTENNAS), dtype=np.int64)
    mem_im = np.zeros((128, ANTENNAS), dtype=np.int64)
    mem_re[order] = block_re
    mem_im[order] = block_im
    for stage in range(7):
        span = 1 << stage
        a_addr = np.array([a for a in range(128) if a % (2 * span) < span])
        b_addr = a_addr + span
        m = (a_addr % span) * (64 // span)
        w_re = TWIDDLE[m, 0][:, None]
        w_im = TWIDDLE[m, 1][:, None]
        b_re = mem_re[b_addr]
        b_im = mem_im[b_addr]
        t_re = (b_re * w_re - b_im * w_im) >> 7
        t_im = (b_re * w_im + b_im * w_re) >> 7
        a_re = mem_re[a_addr]
        a_im = mem_im[a_addr]
        shift = SHIFTS[stage]
        mem_re[a_addr] = np.clip((a_re + t_re) >> shift, -128, 127)
        mem_im[a_addr] = np.clip((a_im + t_im) >> shift, -128, 127)
        mem_re[b_addr] = np.clip((a_re - t_re) >> shift, -128, 127)
        mem_im[b_addr] = np.clip((a_im - t_im) >> shift, -128, 127)
    return mem_re, mem_im


def sss_detect(y_re, y_im, ref, thr_sss):
    """Kept hypotheses (h, M) best first, and the full metric vector with Es."""
    s_re = y_re[SSS_BINS]
    s_im = y_im[SSS_BINS]
    z_re = (s_re[:-1] * s_re[1:] + s_im[:-1] * s_im[1:]).sum(axis=1)
    z_im = (s_im[:-1] * s_re[1:] - s_re[:-1] * s_im[1:]).sum(axis=1)
    energy = int((s_re ** 2 + s_im ** 2).sum())
    pattern = SSS_PATTERN[ref]
    metric = np.abs(pattern @ z_re) + np.abs(pattern @ z_im)
    ranking = sorted(range(336), key=lambda h: (-int(metric[h]), h))
    kept = [(h, int(metric[h])) for h in ranking if (int(metric[h]) << 8) > thr_sss * energy][:2]
    return kept, metric, energy


def crs_detect(transforms, pci, subframe, thr_crs):
    """CRS metric, energy, pass and rsrp of one hypothesis over the symbol 4 and 7 transforms."""
    r_re = 0
    r_im = 0
    energy = 0
    for (y_re, y_im), (bins, q_re, q_im) in zip(transforms, crs_reference(pci, subframe)):
        yr = y_re[bins]
        yi = y_im[bins]
        d_re = yr * q_re[:, None] + yi * q_im[:, None]
        d_im = yi * q_re[:, None] - yr * q_im[:, None]
        r_re += int((d_re[:-1] * d_re[1:] + d_im[:-1] * d_im[1:]).sum())
        r_im += int((d_im[:-1] * d_re[1:] - d_re[:-1] * d_im[1:]).sum())
        energy += int((d_re ** 2 + d_im ** 2).sum())
    metric = abs(r_re) + abs(r_im)
    return metric, energy, (metric << 8) > thr_crs * energy, min(metric >> 6, 16383)


def csi_measure(transforms, configuration, n_id, subframe):
    """csi_rsrp of one occasion and resource over the symbol 9 and 10 transforms."""
    bins = np.array([kre_to_bin(k) for k in csi_kre(configuration)])
    r_re = 0
    r_im = 0
    for (y_re, y_im), symbol in zip(transforms, (2, 3)):
        q = np.array(csi_qpsk(n_id, 2 * subframe + 1, symbol), dtype=np.int64)
        yr = y_re[bins]
        yi = y_im[bins]
        d_re = yr * q[:, 0:1] + yi * q[:, 1:2]
        d_im = yi * q[:, 0:1] - yr * q[:, 1:2]
        r_re += int((d_re[:-1] * d_re[1:] + d_im[:-1] * d_im[1:]).sum())
        r_im += int((d_im[:-1] * d_re[1:] - d_re[:-1] * d_im[1:]).sum())
    return min((abs(r_re) + abs(r_im)) >> 5, 16383)


# CELL STATE

@dataclass
class Entry:
    valid: bool = False
    pci: int = 0
    offset: int = 0
    subframe_bit: int = 0
    count: int = 0
    last_seen: int = 0
    acc: int = 0
    csi_count: list = field(default_factory=lambda: [0, 0])
    csi_acc: list = field(default_factory=lambda: [0, 0])

    def word(self):
        return (self.pci | self.offset << 9 | self.subframe_bit << 20 | self.count << 21
                | self.last_seen << 29 | self.acc << 37)

    def csi_word(self):
        return (self.csi_count[0] | self.csi_acc[0] << 8 | self.csi_count[1] << 32 | self.csi_acc[1] << 40)


def report_word(kind, carrier, pci, subframe_bit, offset, time, rsrp):
    return (kind << 61 | carrier << 59 | pci << 50 | subframe_bit << 49 | offset << 38
            | (time & TIME_MASK) << 14 | rsrp)


def cyclic_distance(a, b):
    d = abs(a - b)
    return min(d, SUBFRAME - d)


def cell_match(table, pci, offset, jitter):
    for index, entry in enumerate(table):
        if entry.valid and entry.pci == pci and cyclic_distance(entry.offset, offset) <= jitter:
            return index
    return None


def csi_update(table, update, jitter):
    """Apply a CSI update; returns the entry index, or None when the cell was replaced since."""
    index = cell_match(table, update["pci"], update["offset"], jitter)
    if index is None:
        return None
    entry = table[index]
    for resource, value in update["values"]:
        entry.csi_count[resource] = min(entry.csi_count[resource] + 1, 255)
        entry.csi_acc[resource] = min(entry.csi_acc[resource] + value, (1 << 24) - 1)
    return index


def cell_update(table, occasion, jitter, win_num):
    index = cell_match(table, occasion["pci"], occasion["offset"], jitter)
    if index is not None:
        entry = table[index]
        entry.offset = occasion["offset"]
        entry.subframe_bit = occasion["subframe_bit"]
        entry.count = min(entry.count + 1, 255)
        entry.last_seen = win_num
        entry.acc = min(entry.acc + occasion["rsrp"], (1 << 27) - 1)
        return 2, index
    free = [i for i, e in enumerate(table) if not e.valid]
    if free:
        index = free[0]
    else:
        ages = [(win_num - e.last_seen) % 256 for e in table]
        index = ages.index(max(ages))
    table[index] = Entry(True, occasion["pci"], occasion["offset"], occasion["subframe_bit"], 1, win_num,
                         occasion["rsrp"])
    return 1, index


# TOP

@dataclass
class Window:
    number: int
    start: int
    end: int
    start_time: int
    open_time: int = 0


def find_windows(config, carrier, times, periods=None, timed_writes=()):
    """Windows of one carrier from the timestamps of the samples it takes (sample index = list index) and their
    periods. A timed write of the carrier's DMTC registers acts from the first sample after its period."""
    first = ADDR_DMTC_OPEN + 0x10 * carrier
    writes = [(period, addr - first, data & TIME_MASK) for period, addr, data in timed_writes
              if first <= addr <= first + 8]
    windows = []
    next_open = config.open_time[carrier]
    armed = config.armed[carrier]
    period = config.period[carrier]
    duration = config.duration[carrier]
    cur_open = 0
    cur_valid = False
    win_num = 0
    prev_in = False
    for index, time in enumerate(times):
        while writes and writes[0][0] < periods[index]:
            _, register, value = writes.pop(0)
            if register == 0:
                next_open = value
                armed = True
            elif register == 4:
                period = value
            elif register == 8:
                duration = value
        while armed and signed24(time - next_open) >= 0:
            if signed24(time - next_open) < duration:
                cur_open = next_open
                cur_valid = True
                win_num = (win_num + 1) % 256
            next_open = (next_open + period) & TIME_MASK
        inside = cur_valid and ((time - cur_open) & TIME_MASK) < duration
        if inside and not prev_in:
            windows.append(Window(win_num, index, None, time, cur_open))
        if not inside and prev_in:
            windows[-1].end = index
        prev_in = inside
    return windows


def split_samples(words, carrier, taken=None):
    """(re, im) arrays (samples, antennas) and period numbers of the samples one carrier takes."""
    periods = [t for t, (mask, _) in enumerate(words) if mask >> carrier & 1 and (taken is None or taken[t])]
    data = np.array([words[t][1][carrier] for t in periods], dtype=np.uint64).reshape(-1)
    re_ = np.zeros((len(periods), ANTENNAS), dtype=np.int64)
    im_ = np.zeros((len(periods), ANTENNAS), dtype=np.int64)
    for a in range(ANTENNAS):
        byte_i = ((data >> np.uint64(16 * a)) & np.uint64(0xFF)).astype(np.int64)
        byte_q = ((data >> np.uint64(16 * a + 8)) & np.uint64(0xFF)).astype(np.int64)
        re_[:, a] = np.where(byte_i >= 128, byte_i - 256, byte_i)
        im_[:, a] = np.where(byte_q >= 128, byte_q - 256, byte_q)
    return re_, im_, periods


def sample_period(periods, index):
    return periods[min(index, len(periods) - 1)]


def table_events(events, shift=None):
    """Events in hand-over order. shift(pos, ref) gives a candidate's delays of its occasions and of its CSI
    updates, which move them within their jobs' deadlines to show that a case's outcome does not rest on the
    order of unrelated events. A candidate's CSI updates always follow its occasions, and they stay ahead of
    the occasions of every candidate at least CSI_LEAD samples younger, whose CRS7 job is ready later and has
    the later deadline, so that earliest deadline first serves the CSI10 job first."""
    def key(event):
        (time, ref, rank, kind), fields = event
        delay = shift(fields["pos"], ref) if shift else (0, 0)
        occasion_time = fields["pos"] + OCCASION_EVENT + delay[0]
        if kind == 0:
            return (occasion_time, ref, rank, kind)
        return (max(time + delay[1], occasion_time + 1), ref, rank, kind)

    keys = [key(event) for event in events]
    if shift:
        occasions = [(event[1]["pos"], k[0]) for event, k in zip(events, keys) if event[0][3] == 0]
        for index, (event, k) in enumerate(zip(events, keys)):
            later = [time for pos, time in occasions if pos >= event[1]["pos"] + CSI_LEAD]
            if event[0][3] == 1 and later and min(later) <= k[0]:
                keys[index] = (min(later) - 0.5,) + k[1:]
    return [events[i] for i in sorted(range(len(events)), key=keys.__getitem__)]


def process_events(result, carrier, events, jitter, table=None):
    table = table if table is not None else [Entry() for _ in range(CELLS)]
    reports = result["reports"][carrier]
    for (_, _, _, kind), event in events:
        if kind == 0:
            index_kind, index = cell_update(table, event, jitter, event["window"])
            event["type"] = index_kind
            event["entry"] = index
            event["word"] = report_word(index_kind, carrier, event["pci"], event["subframe_bit"], event["offset"],
                                        event["time"], event["rsrp"])
            result["occasions"].append(event)
            reports.append(event["word"])
            continue
        index = csi_update(table, event, jitter)
        event["entry"] = index
        event["words"] = []
        if index is None:
            result["csi_drop"] += 1
        else:
            result["csi_count"] += 1
            for resource, value in event["values"]:
                event["words"].append(report_word(4 + resource, carrier, event["pci"], event["subframe_bit"],
                                                  event["offset"], event["time"], value))
            reports.extend(event["words"])
        result["csi_updates"].append(event)
    return table


def run(config, start_time, words, timed_writes=(), late_csi=()):
    """Run the chain on a case. words[t] = (mask, [w0, w1, w2, w3]). late_csi names, as (carrier, position),
    the candidates whose CSI9 or CSI10 load comes late, which the model can't time itself. Returns a result
    dictionary."""
    result = {"reports": {c: [] for c in range(CARRIERS)}, "candidates": [], "occasions": [],
              "windows": {}, "positions": 0, "tables": {}, "debug": {}, "open_windows": False,
              "csi_updates": [], "csi_count": 0, "csi_drop": 0, "job_late": 0, "events": {}, "periods": {}}
    timed_writes = sorted(timed_writes, key=lambda write: write[0])
    for carrier in range(CARRIERS):
        taken, clears = carrier_timeline(config, timed_writes, carrier, len(words))
        if not any(taken):
            continue
        re_, im_, periods = split_samples(words, carrier, taken)
        result["periods"][carrier] = periods
        times = [(start_time + 16 * t) & TIME_MASK for t in periods]
        windows = find_windows(config, carrier, times, periods, timed_writes)
        result["windows"][carrier] = windows
        metrics = [correlate(re_, im_, r) for r in range(3)]
        energy = window_energy(re_, im_)

        candidates = []
        for window in windows:
            if window.end is None:
                last = window.start + LANES * ((len(periods) - 127 - window.start) // LANES)
                result["open_windows"] = True
            else:
                last = window.start + LANES * -(-(window.end - window.start) // LANES)

            # A carrier left disabled to the end of the case correlates the positions its samples allow and
            # never flushes.
            cut = window.end is not None and last + 127 > len(periods) and not taken[-1]
            if cut:
                last = window.start + LANES * ((len(periods) - 127 - window.start) // LANES)
            if last + 127 > len(periods):
                raise ValueError(f"carrier {carrier}: samples end before the last position set of a window")
            result["positions"] += last - window.start
            for ref in range(3):
                held = False
                max_value = 0
                max_pos = 0
                for q in range(window.start, last):
                    set_start = q - (q - window.start) % LANES
                    metric = int(metrics[ref][q])
                    passed = (metric << 4) > config.thr_pss * (int(energy[set_start]) >> 8)
                    if held and q - max_pos >= 128:
                        candidates.append((max_pos, ref, window, max_value, set_start + LANES + 127))
                        held = False
                    if passed and (not held or metric > max_value):
                        held = True
                        max_value = metric
                        max_pos = q
                if held and window.end is not None and not cut:
                    candidates.append((max_pos, ref, window, max_value, last + 127))
        candidates.sort(key=lambda c: (c[0], c[1]))
        result["debug"][carrier] = (re_, im_, metrics, energy)

        # A write that clears the carrier's CTRL bit ends, without report, every candidate that has been handed on
        # and whose CRS7 job is not ready. A candidate is handed on once the position set that emits it is written.
        clear_counts = [bisect.bisect_right(periods, period) for period in clears]

        events = []
        for pos, ref, window, peak, handed in candidates:
            set_start = pos - (pos - window.start) % LANES
            ended = [count for count in clear_counts if handed <= count < pos + OCCASION_EVENT]
            candidate = {"carrier": carrier, "ref": ref, "pos": pos, "window": window.number,
                         "pss_ratio": (peak << 4) / max(1, config.thr_pss * (int(energy[set_start]) >> 8)),
                         "kept": [], "csi": None, "csi_end": None, "csi_late": False, "handed": handed,
                         "ended": ended[0] if ended else None}
            result["candidates"].append(candidate)
            if pos - CRS4_LEAD < 0 or (not ended and pos + CRS7_LAG + 128 > len(periods)):
                raise ValueError(f"carrier {carrier}: candidate at {pos} lacks samples for its jobs")
            y_sss = dft128(re_[pos - SSS_LEAD:pos - SSS_LEAD + 128], im_[pos - SSS_LEAD:pos - SSS_LEAD + 128])
            kept, sss_metric, sss_energy = sss_detect(*y_sss, ref, config.thr_sss)
            candidate["sss_metric"] = sss_metric
            candidate["sss_energy"] = sss_energy
            if not kept or ended:
                continue
            transforms = [dft128(re_[s:s + 128], im_[s:s + 128])
                          for s in (pos - CRS4_LEAD, pos + CRS7_LAG)]
            confirmed = []
            for rank, (h, m_sss) in enumerate(kept):
                pci = 3 * (h // 2) + ref
                subframe = 5 * (h % 2)
                m_crs, e_crs, crs_pass, rsrp = crs_detect(transforms, pci, subframe, config.thr_crs)
                candidate["kept"].append({"h": h, "pci": pci, "subframe": subframe, "m_sss": m_sss,
                                          "m_crs": m_crs, "e_crs": e_crs, "crs_pass": crs_pass,
                                          "rsrp": rsrp})
                if not crs_pass:
                    continue

                # Sample indices do not wrap at 2^16, so a position anywhere in a window of any length takes the
                # timestamp of its own first sample and its offset from the opening.
                occasion = {"carrier": carrier, "pci": pci, "subframe_bit": h % 2,
                            "offset": ((times[pos] - window.open_time) & TIME_MASK) // 16 % SUBFRAME,
                            "time": times[pos],
                            "rsrp": rsrp, "pos": pos, "ref": ref, "rank": rank, "window": window.number}
                confirmed.append(occasion)
                events.append(((pos + OCCASION_EVENT, ref, rank, 0), occasion))
            if not confirmed:
                continue

            # CSI decisions at the end of CRS7 and when CSI9 takes its context
            decided_period = sample_period(periods, pos + OCCASION_EVENT)
            decided = config_at(config, timed_writes, decided_period)
            if not decided.enable >> carrier & 1 or not decided.csi_resources(carrier):
                continue

            # Disabling the carrier ends the CSI work that has not handed its updates on
            update_period = periods[pos + CSI_EVENT] if pos + CSI_EVENT < len(periods) else len(words)
            ended = [period for period in clears if decided_period < period < update_period]
            if ended:
                candidate["csi"] = decided.csi_resources(carrier)
                candidate["csi_end"] = ended[0]
                continue

            # A late CSI load ends the CSI measure before the second decision, and its occasions stand
            if (carrier, pos) in late_csi:
                candidate["csi"] = decided.csi_resources(carrier)
                candidate["csi_late"] = True
                result["job_late"] += 1
                continue
            snapshot = config_at(config, timed_writes, sample_period(periods, pos + CSI_SNAPSHOT_EVENT))
            resources = snapshot.csi_resources(carrier)
            candidate["csi"] = resources
            if not resources:
                continue
            if pos + CSI10_LAG + 128 > len(periods):
                raise ValueError(f"carrier {carrier}: candidate at {pos} lacks samples for its CSI jobs")
            csi_transforms = [dft128(re_[s:s + 128], im_[s:s + 128])
                              for s in (pos + CSI9_LAG, pos + CSI10_LAG)]
            for occasion in confirmed:
                values = []
                for resource, configuration, from_pci, identity in resources:
                    n_id = occasion["pci"] if from_pci else identity
                    values.append((resource, csi_measure(csi_transforms, configuration, n_id,
                                                         5 * occasion["subframe_bit"])))
                update = {key: occasion[key] for key in ("carrier", "pci", "subframe_bit", "offset", "time",
                                                          "pos", "ref", "rank", "window")}
                update["values"] = values
                events.append(((pos + CSI_EVENT, ref, occasion["rank"], 1), update))

        result["events"][carrier] = events
        table = process_events(result, carrier, table_events(events), config.jitter)
        result["tables"][carrier] = table
    result["cand_count"] = len(result["candidates"])
    result["confirm_count"] = len(result["occasions"])
    return result


def decode_report(word):
    return {"type": word >> 61, "carrier": word >> 59 & 3, "pci": word >> 50 & 0x1FF,
            "subframe_bit": word >> 49 & 1, "offset": word >> 38 & 0x7FF, "time": word >> 14 & TIME_MASK,
            "rsrp": word & 0x3FFF}
