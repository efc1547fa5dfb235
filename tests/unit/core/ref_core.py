#!/usr/bin/env python3
"""Integer reference for the CLK_CORE unit benches: CORDIC, centroid and combiner.

Follows the specification, sections Centroid timer, CORDIC and Combiner, step by step. Writes SystemVerilog include files
with stimuli and expected values into the directory given as the first argument.
"""
import math
import sys
from pathlib import Path

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(re, im):
    if re < 0:
        x, y, z = -re, -im, 0x8000
    else:
        x, y, z = re, im, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + ATAN[i]) & 0xFFFF
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - ATAN[i]) & 0xFFFF
    return (x >> 1) & 0xFFFFFF, z


def centroid(samples, offset, thr, shift):
    e = 0
    s0 = 0
    s1 = 0
    for j, x in enumerate(samples):
        a = ((x - offset) * (x - offset)) >> 13
        e = e + ((a - e) >> shift)
        w = e - thr if e > thr else 0
        s0 += w
        s1 += j * w
    if s0 == 0:
        return 0, 0
    return (64 * s1) // s0, 1


class Combiner:
    """Record state of the combiner for pairs with a valid period."""

    def __init__(self, k0, kc_sel, m_car, avg_a):
        self.kc = (k0 + kc_sel) % 512
        self.m_car = m_car
        self.a = min(avg_a, 6)
        self.count = 0
        self.seq = 0
        self.records = []

    def pair(self, t_per, s_ref, c_ref, s_tgt, c_tgt, ph_ref, ph_tgt, ovr):
        t_ref = 64 * s_ref + c_ref
        t_tgt = 64 * s_tgt + c_tgt
        dt = t_tgt - t_ref
        coarse = (dt * (1 << 20)) // t_per
        coarse = max(-(1 << 23), min((1 << 23) - 1, coarse))
        corr = ((self.kc * ((s_tgt - s_ref) % 512)) % 512) * 128
        dphi = wrap(ph_tgt - ph_ref - corr, 16)
        if self.count == 0:
            self.coarse0 = coarse
            coarse_u = coarse
            self.sum_mc = 0
            self.sum_dphi = 0
            self.ovr = 0
        else:
            periods = (coarse - self.coarse0 + (1 << 19)) >> 20
            coarse_u = coarse - periods * (1 << 20)
        mc = (self.m_car * coarse_u) >> 12
        x = mc + dphi
        if self.count == 0:
            self.x0 = x
            dphi_u = dphi
        else:
            dphi_u = dphi + ((self.x0 - x + 0x8000) >> 16) * 65536
        self.sum_mc += mc
        self.sum_dphi += dphi_u
        self.ovr |= ovr
        self.count += 1
        if self.count == (1 << self.a):
            mean_mc = self.sum_mc >> self.a
            mean_dphi = self.sum_dphi >> self.a
            n = (mean_mc + mean_dphi + 0x8000) >> 16
            # The whole turns of mean_dphi move into N: the record holds -0.5 to 0.5 turn.
            whole = (mean_dphi + 0x8000) >> 16
            n -= whole
            mean_dphi -= whole * 65536
            rec = ((n & 0xFFFFFF) << 40) | ((mean_dphi & 0x3FFFF) << 22) | (self.ovr << 21) \
                | (self.a << 18) | (self.seq & 0xFFFF)
            self.records.append((rec, n, mean_dphi))
            self.seq += 1
            self.count = 0
        return coarse, dphi


def sv_array(name, width, values):
    body = ", ".join(f"{width}'h{v & ((1 << width) - 1):x}" for v in values)
    return f"localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{{body}}};\n"


def write_cordic(out):
    cases = [(1000000, 0), (0, 1000000), (-1000000, 0), (0, -1000000), (700000, -700000),
             (-8388608, -8388608), (8388607, 8388607), (-5, 3), (1, 0), (0, 0),
             (-8388608, 0), (123456, -654321), (-3000000, 2500000), (4194304, -1)]
    mags = []
    phases = []
    for re, im in cases:
        mag, phase = cordic(re, im)
        mags.append(mag)
        phases.append(phase)
    text = f"localparam int NC = {len(cases)};\n"
    text += sv_array("C_RE", 24, [c[0] for c in cases])
    text += sv_array("C_IM", 24, [c[1] for c in cases])
    text += sv_array("C_MAG", 24, mags)
    text += sv_array("C_PHASE", 16, phases)
    (out / "cordic_cases.svh").write_text(text)


def burst(center, width, amplitude, period, seed):
    state = seed
    samples = []
    for j in range(512):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        noise = (state >> 16) % 41 - 20
        env = amplitude * math.exp(-((j - center) / width) ** 2)
        value = int(round(env * math.cos(2 * math.pi * j / period))) + noise
        samples.append(max(-8192, min(8191, value)))
    return samples


def write_centroid(out):
    shift = 3
    # Thresholds near a quarter of the burst's peak power envelope (2,197 and 549); the third burst stays
    # below its threshold. The fourth window has d = -16,383 for j = 200..263, so a reaches its largest
    # value, 32,764, and d = 0 elsewhere.
    full = [-8192 if 200 <= j < 264 else 8191 for j in range(512)]
    windows = [
        (burst(300.3, 40.0, 6000, 8.0, 1), 25, 500, 0),
        (burst(190.7, 25.0, 3000, 8.0, 2), -40, 150, 1),
        (burst(256.0, 30.0, 200, 8.0, 3), 0, 4000, 0),
        (full, 8191, 0, 1),
    ]
    text = f"localparam int NW = {len(windows)};\nlocalparam logic [2:0] W_SHIFT = 3'd{shift};\n"
    samples = []
    exp_c = []
    exp_t = []
    for data, offset, thr, _ in windows:
        c, timed = centroid(data, offset, thr, shift)
        samples += data
        exp_c.append(c)
        exp_t.append(timed)
    text += sv_array("W_DATA", 14, samples)
    text += sv_array("W_OFFSET", 14, [w[1] for w in windows])
    text += sv_array("W_THR", 15, [w[2] for w in windows])
    text += sv_array("W_CHAN", 1, [w[3] for w in windows])
    text += sv_array("W_CENT", 15, exp_c)
    text += sv_array("W_TIMED", 1, exp_t)
    (out / "centroid_cases.svh").write_text(text)


def write_combiner(out):
    # Case 1: sign check. Period 1000 samples, M = T/8 = 125 carrier cycles, k_c = 64,
    # target delayed by 102 samples, equal phases in both windows.
    k0, kc_sel = 60, 4
    pairs = []
    m_car = 125 * 256
    base = 100000
    c_ref = 64 * 100 + 17
    ph = 12345
    pairs.append(dict(s_ref=base, s_tgt=base + 102, c_ref=c_ref, c_tgt=c_ref, ev=10,
                      ph_ref=ph, ph_tgt=ph, ovr=0, a=0, valid=0, m=m_car))
    pairs.append(dict(s_ref=base + 1000, s_tgt=base + 1102, c_ref=c_ref, c_tgt=c_ref, ev=11,
                      ph_ref=ph, ph_tgt=ph, ovr=0, a=0, valid=1, m=m_car))
    # Case 2: four pairs averaged (A = 2), period drifting, delay near 0.47 periods,
    # dphi near half a turn: pair 2 gives -0.497 turn and is unwrapped to +0.503 turn.
    # The stamp correction is 0.75 turn (k_c * 470 mod 512 = 384), added back below.
    s = base + 1000
    ev = 11
    delays = [(470, 31), (470, 66), (470, 2), (470, 40)]
    tgt_ph = [(d + 49152) & 0xFFFF for d in (32000, 32600, -32600, 32400)]
    periods = [1001, 999, 1000, 1002]
    for i in range(4):
        s += periods[i]
        ev += 1
        pairs.append(dict(s_ref=s, s_tgt=s + delays[i][0], c_ref=c_ref, c_tgt=c_ref + delays[i][1],
                          ev=ev, ph_ref=1000, ph_tgt=(1000 + tgt_ph[i]) & 0xFFFF,
                          ovr=1 if i == 2 else 0, a=2, valid=1, m=m_car))
    # Case 3: two pairs averaged (A = 1), period 2,400 samples, M = 300 carrier cycles (CARRIERS 76,800 is
    # written with the pairs below). The target moves from 242 to 247.6 samples, 30.25 to 30.95 cycles:
    # dphi = -0.25 and +0.05 turn, and the coarse delay unwraps pair 2 to -0.95 turn. The record gives
    # 30.60 cycles: N = 31, mean_dphi = +0.40 turn.
    for i, (delay, c_off, ph_tgt) in enumerate(((242, 0, 0), (247, 38, 60621))):
        s += 2400
        ev += 1
        pairs.append(dict(s_ref=s, s_tgt=s + delay, c_ref=c_ref, c_tgt=c_ref + c_off, ev=ev, ph_ref=0,
                          ph_tgt=ph_tgt, ovr=0, a=1, valid=1, m=300 * 256))
    model = Combiner(k0, kc_sel, m_car, 0)
    prev = None
    dphis = []
    for p in pairs:
        t_ref = 64 * p["s_ref"] + p["c_ref"]
        if p["valid"]:
            model.a = p["a"]
            model.m_car = p["m"]
            _, dphi = model.pair(t_ref - prev, p["s_ref"], p["c_ref"], p["s_tgt"], p["c_tgt"],
                                 p["ph_ref"], p["ph_tgt"], p["ovr"])
            dphis.append(dphi)
        prev = t_ref
    text = f"localparam int NP = {len(pairs)};\n"
    text += f"localparam logic [8:0] P_K0 = 9'd{k0};\nlocalparam logic [2:0] P_KCSEL = 3'd{kc_sel};\n"
    for key, width in (("s_ref", 48), ("s_tgt", 48), ("c_ref", 15), ("c_tgt", 15), ("ev", 16),
                       ("ph_ref", 16), ("ph_tgt", 16), ("ovr", 1), ("a", 3), ("valid", 1), ("m", 24)):
        text += sv_array("P_" + key.upper(), width, [p[key] for p in pairs])
    text += f"localparam logic [31:0] P_T_LAST = 32'd{64 * (pairs[-1]['s_ref'] - pairs[-2]['s_ref'])};\n"
    text += f"localparam int NR = {len(model.records)};\n"
    text += sv_array("R_DATA", 64, [r[0] for r in model.records])
    (out / "combiner_cases.svh").write_text(text)
    for rec, n, mean_dphi in model.records:
        print(f"combiner reference record 0x{rec:016x}: N = {n}, mean_dphi = {mean_dphi} "
              f"({mean_dphi / 65536:+.4f} turn)")
    print("combiner reference dphi per valid pair:", dphis)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write_cordic(out)
    write_centroid(out)
    write_combiner(out)


if __name__ == "__main__":
    main()
