"""Bit-accurate arithmetic steps of the BATELEUR-DCR processing chain.

Every function uses Python integers only. A right shift of a signed value is
Python's >>, which is the arithmetic (floor) shift of the RTL. Division is //,
which is floor division.
"""

L_TRIGGER = 5                      # trigger latency in CLK_SMP cycles
FILL_MIN = 256 + L_TRIGGER         # samples in the buffer before a trigger counts
WINDOW = 512
PRE_TRIGGER = 256
ID_VALUE = 0xBA7E0D03              # low byte: the revision, 0x01 in releases 1.0 and 1.1, 0x02 in 1.2, 0x03 in 1.3

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


# BIT WIDTHS

def wrap_s(value, bits):
    """Two's complement wrap of value to a signed field of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_u(value, bits):
    return value & ((1 << bits) - 1)


def sat_s(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def sample_fields(word):
    """Split a buffer word {1'b0, OR, D[13:0]} into (D signed, OR)."""
    return wrap_s(word & 0x3FFF, 14), (word >> 14) & 1


# ENVELOPE

def envelope_step(e, data, offset, env_shift):
    """One envelope update: d = D - offset, a = floor(d*d / 8192), e += (a - e) >>> env_shift.

    Used by the capture unit (per sample) and by the centroid timer (per window
    sample), which share the arithmetic. |d| <= 16,383, so a <= 32,764 fits 15
    bits unsigned.
    """
    d = wrap_s(data - offset, 15)
    a = (d * d) >> 13
    diff = wrap_s(a - e, 16)
    return wrap_u(e + (diff >> env_shift), 15)


# CENTROID

def centroid(words, offset, thr, env_shift):
    """Centroid timer over one window (j = 0..511).

    Returns (s0, s1, c). c is None when s0 = 0 (untimed window). The register
    read-back of an untimed window's centroid is 0 (see Die).
    """
    e = 0
    s0 = 0
    s1 = 0
    for j, word in enumerate(words):
        data, _ = sample_fields(word)
        e = envelope_step(e, data, offset, env_shift)
        weight = e - thr if e > thr else 0
        s0 += weight
        s1 += j * weight
    s0 = wrap_u(s0, 24)
    s1 = wrap_u(s1, 33)
    if s0 == 0:
        return s0, s1, None
    return s0, s1, wrap_u((64 * s1) // s0, 15)


# DFT BANK

def dft_bank(words, k0, win, car):
    """Eight bins of one window, as the four lanes compute them in two passes.

    words: 512 buffer words (smp_data) for j = 0..511.
    win: 512 unsigned 16-bit weights. car: four tables (CAR0..CAR3) of 512
    words {cos, sin}; lane l uses car[l].
    Returns a list of eight (bin_re, bin_im), 24-bit signed, bin b at
    k = (k0 + b) mod 512.
    """
    bins = []
    for b in range(8):
        lane = b % 4
        k = (k0 + b) % 512
        table = car[lane]
        acc_re = 0
        acc_im = 0
        phase = 0
        for j in range(WINDOW):
            x, _ = sample_fields(words[j])
            xw = wrap_s((x * win[j]) >> 14, 16)
            entry = table[phase]
            cos = wrap_s(entry >> 16, 16)
            sin = wrap_s(entry, 16)
            acc_re = wrap_s(acc_re + xw * cos, 41)
            acc_im = wrap_s(acc_im - xw * sin, 41)
            phase = (phase + k) % 512
        bins.append((wrap_s(acc_re >> 17, 24), wrap_s(acc_im >> 17, 24)))
    return bins


# CORDIC

def cordic(re, im):
    """Vectoring CORDIC. Returns (mag, phase): mag 24-bit unsigned (gain
    1.6468 kept), phase 16-bit turns (Q0.16, 0..65535)."""
    if re < 0:
        x, y, z = -re, -im, 0x8000
    else:
        x, y, z = re, im, 0
    x = wrap_s(x, 27)
    y = wrap_s(y, 27)
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap_s(x, 27)
        y = wrap_s(y, 27)
        z = wrap_u(z, 16)
    return wrap_u(x >> 1, 24), z


# COMBINER

def coarse_delay(t_tgt, t_ref, period):
    """coarse = floor((t_tgt - t_ref) * 2^20 / T), saturated to 24-bit (Q3.20)."""
    dt = t_tgt - t_ref
    return sat_s((dt << 20) // period, 24)


def phase_difference(phi_tgt, phi_ref, k_c, s_tgt, s_ref):
    """dphi in turns Q0.16, signed 16-bit, with the stamp correction."""
    shift = ((k_c * ((s_tgt - s_ref) % 512)) % 512) * 128
    return wrap_s((phi_tgt - phi_ref - shift) % 65536, 16)


class Averager:
    """Accumulates 2^A pairs into one record (specification, section Combiner)."""

    def __init__(self, avg):
        self.avg = avg
        self.clear()

    def clear(self):
        self.count = 0
        self.coarse0 = 0
        self.x0 = 0
        self.sum_mc = 0
        self.sum_dphi = 0
        self.ovr = 0

    def add(self, coarse, dphi, carriers, ovr):
        """Add one pair. Returns (n, mean_dphi, ovr) of the record when it is complete, else None.

        n and mean_dphi are the record's fields: mean_dphi within [-0.5, 0.5) turn.
        """
        if self.count == 0:
            self.coarse0 = coarse
            coarse_u = coarse
        else:
            periods = (coarse - self.coarse0 + (1 << 19)) >> 20
            coarse_u = coarse - (periods << 20)
        mc = wrap_s((carriers * coarse_u) >> 12, 48)
        x = mc + dphi
        if self.count == 0:
            self.x0 = x
            dphi_u = dphi
        else:
            turns = (self.x0 - x + 0x8000) >> 16
            dphi_u = dphi + (turns << 16)
        self.sum_mc += mc
        self.sum_dphi += dphi_u
        self.ovr |= ovr
        self.count += 1
        if self.count < (1 << self.avg):
            return None
        mean_mc = self.sum_mc >> self.avg
        mean_dphi = self.sum_dphi >> self.avg
        n = (mean_mc + mean_dphi + 0x8000) >> 16
        whole = (mean_dphi + 0x8000) >> 16
        ovr_out = self.ovr
        self.clear()
        return n - whole, mean_dphi - (whole << 16), ovr_out


def pack_record(n, mean_dphi, ovr, avg, seq):
    """64-bit record: [63:40] N, [39:22] mean_dphi, [21] OVR, [20:18] A, [15:0] SEQ."""
    return (wrap_u(n, 24) << 40) | (wrap_u(mean_dphi, 18) << 22) | ((ovr & 1) << 21) \
        | ((avg & 7) << 18) | wrap_u(seq, 16)


def unpack_record(record):
    return {
        "n": wrap_s(record >> 40, 24),
        "mean_dphi": wrap_s(record >> 22, 18),
        "ovr": (record >> 21) & 1,
        "avg": (record >> 18) & 7,
        "seq": record & 0xFFFF,
    }


def record_distance(record):
    """Distance in carrier cycles, N - mean_dphi / 65536, as a float."""
    fields = unpack_record(record)
    return fields["n"] - fields["mean_dphi"] / 65536.0
