"""Generates tests/cases/ from synthesized interferograms and the bit-accurate model.

Run from the repository root: python3 -m model.gen_cases
The seeds are fixed, so the files are the same on every run.
"""

import argparse
import math
import os
import random

from . import die as D
from . import fixed, synth, tables

COMMAND = "python3 -m model.gen_cases"
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
CASES = os.path.join(ROOT, "tests", "cases")

# Register settings shared by the die cases. The envelope is the low-passed
# signal power d^2/8192: a burst of amplitude 4,000 (REF) peaks at about 1,000,
# one of 3,200 (TGT) at about 650, and the noise of 12 counts rms gives about
# 0.02. The thresholds, 57 and 39, are 0.056 and 0.060 of the peaks, the
# squares of 0.24 and 0.25: a burst crosses them where its amplitude envelope
# crosses a quarter of its peak. The hold-off of 1,000 samples is longer than
# any burst's time above threshold and shorter than the smallest period.
BASE_SETTINGS = [
    (D.ENV, 3),
    (D.REF_OFFSET, 37),
    (D.TGT_OFFSET, -25 & 0x3FFF),
    (D.REF_THR, 57),
    (D.TGT_THR, 39),
    (D.HOLDOFF, 1000),
    (D.BIN, 60 | (4 << 16)),
]

OP_READ = 0
OP_WRITE = 1
OP_IRQ = 2

# Timing variants that every die case must be insensitive to: (smp_to_core,
# core_to_smp, pair_cycles), and quiet samples before the stream.
TIMING_VARIANTS = [(2.0, 2.0, 1700), (4.0, 4.0, 2300), (8.0, 8.0, 2600)]
LEAD_VARIANTS = [0, 3, 17]

REGISTER_NAMES = {value: name for name, value in vars(D).items()
                  if name.isupper() and isinstance(value, int) and not name.startswith(("ERR_", "IRQ_EN_"))
                  and name not in ("REF", "TGT", "QUEUE_DEPTH")}


QUARTER_DELAYS = (174.4, 109.3, 146.5)     # target delay of each burst of the quarter case, samples


def case_definitions():
    """Each die case: scene, extra settings, and extra operations after the common read-backs."""
    cases = []

    scene = synth.Scene(samples=20000, bursts=6, drift=1.0, seed=11)
    cases.append(("workload", "six burst pairs with a drifting period, one record per pair", scene,
                  [(D.AVG, 0), (D.TMIN, 2000), (D.TMAX, 4000), (D.IRQ_LEVEL, 2), (D.IRQ_EN, 1)], []))

    scene = synth.Scene(samples=16500, bursts=5, delay=99.6, delay_step=0.16, seed=12)
    cases.append(("average", "four pairs averaged into one record, dphi wrapping from +0.5 to -0.5 turn", scene,
                  [(D.AVG, 2), (D.TMIN, 2000), (D.TMAX, 4000), (D.IRQ_EN, 4)],
                  [(OP_IRQ, 0, 1, 0), (OP_WRITE, D.ERR, 0x3F, 0), (OP_READ, D.ERR, 0, 0x3F), (OP_IRQ, 0, 0, 0)]))

    scene = synth.Scene(samples=20000, bursts=6, missing=((), (2,)), seed=13)
    cases.append(("missed_tgt", "target burst 2 below threshold, reference window 2 freed unmatched", scene,
                  [(D.AVG, 0), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    scene = synth.Scene(samples=20000, bursts=6, missing=((2,), ()), seed=14)
    cases.append(("missed_ref", "reference burst 2 below threshold, doubled period rejected by TMAX", scene,
                  [(D.AVG, 0), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    scene = synth.Scene(samples=20000, bursts=6, overrange=((2,), (4,)), seed=15)
    cases.append(("overrange", "reference burst 2 and target burst 4 clipped with OR set", scene,
                  [(D.AVG, 0), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    # The marker is one REF sample with OR = 1 and D = 0 halfway between bursts
    # 1 and 2. It leaves the envelope unchanged and lies outside every window.
    scene = synth.Scene(samples=20500, bursts=5, period=4000.0, seed=16)
    marker = int(scene.first + 1.5 * scene.period)
    scene.markers = ((0, marker, 0x4000),)
    snap_ops = [(OP_READ, D.SNAP_CTRL, 0x2, 0x7), (OP_IRQ, 0, 1, 0)]
    for chan in (0, 1):
        for j in (0, 1, 255, 256, 511):
            snap_ops.append((OP_WRITE, D.SNAP_READ, (chan << 9) | j, 0))
            snap_ops.append((OP_READ, D.SNAP_READ, None, 0xFFFF))
    snap_ops += [(OP_WRITE, D.SNAP_CTRL, 0x2, 0), (OP_READ, D.SNAP_CTRL, 0, 0x7), (OP_IRQ, 0, 0, 0)]
    cases.append(("snapshot", "REF marker between bursts 1 and 2, pair 2 kept, pair 3 without period", scene,
                  [(D.AVG, 0), (D.TMIN, 3000), (D.TMAX, 5000), (D.IRQ_EN, 2),
                   (D.SNAP_PATTERN, 0x4000), (D.SNAP_MASK, 0x7FFF), (D.SNAP_CTRL, 0x1)], snap_ops))

    # The delay starts 30 samples above one period and falls by 20 samples per
    # burst. Target bursts 0 and 1 pair with the next reference window (coarse
    # near 0); target burst 2 finds no reference window and is unmatched; target
    # burst 3 pairs with its own reference window (coarse near 1 period). Record 0
    # averages coarse values 0.003 and 0.99 period, so the combiner unwraps the
    # second by one whole period. The last pair stays in the unfinished record.
    scene = synth.Scene(samples=19500, bursts=5, delay=3030.0, delay_step=-20.0, seed=17)
    cases.append(("unwrap", "coarse delay wrapping by one period inside a record, AVG 1", scene,
                  [(D.AVG, 1), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    # The target bursts come 15 samples before the reference bursts, moving 2
    # samples earlier per burst. The high target threshold makes the target
    # trigger about 40 samples later in its burst than the reference, so each
    # target window still pairs with its own reference window, but the centroid
    # times give dt < 0: coarse is negative and decreases inside the record.
    # Target burst 1 is below threshold: reference window 1 (buffer 1) is freed
    # unmatched when target window 2 pairs with the newer reference window 2,
    # which lies in buffer 0.
    scene = synth.Scene(samples=19500, bursts=6, delay=-15.0, delay_step=-2.0, missing=((), (1,)), seed=18)
    cases.append(("negative", "negative coarse delay, AVG 1, target burst 1 missing", scene,
                  [(D.TGT_THR, 629), (D.AVG, 1), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    # A fractional M (T = 3,002 samples, k_c = 64: M = 375.25 cycles) and a
    # coherent carrier, which advances by M cycles per burst period. The target
    # starts 27 samples behind the reference and moves 17 samples (2.125 carrier
    # cycles) ahead per burst, so it crosses the reference between bursts 1 and 2.
    # Target burst 2 (7 samples ahead) starts before its reference window and
    # finds none: it is freed unmatched. From burst 3 on, each target window pairs
    # with the reference window of the burst before (coarse near 0.99 period).
    # Record 0 averages pair 1 (coarse 0.003) and pair 2 (coarse 0.992), so the
    # combiner unwraps the second by one whole period; it gives the mean true
    # distance, -0.875 cycle. Record 1 holds two crossed pairs; it gives the mean
    # true distance plus 375 = round(M) whole cycles, 368.8125, not plus M.
    scene = synth.Scene(samples=19000, bursts=6, period=3002.0, first=700.0, delay=27.0, delay_step=-17.0,
                        coherent=True, seed=23)
    cases.append(("crossing", "fractional M 375.25, coherent carrier, target crossing the reference, AVG 1", scene,
                  [(D.AVG, 1), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    # A snapshot with SNAP_MASK = 0 keeps the first pair and DONE stays set, so
    # each channel has one buffer left. With a burst period of 1,500 samples,
    # every second burst comes while that buffer is still in the bank or filling
    # and is dropped: drops by lack of a free buffer, on both channels. Every
    # processed pair then lacks a valid period.
    scene = synth.Scene(samples=13400, bursts=6, period=1500.0, seed=19)
    cases.append(("busy", "first pair kept by a snapshot, every second burst dropped for lack of a buffer", scene,
                  [(D.HOLDOFF, 800), (D.AVG, 0), (D.TMIN, 1000), (D.TMAX, 4000),
                   (D.SNAP_PATTERN, 0), (D.SNAP_MASK, 0), (D.SNAP_CTRL, 0x1)],
                  [(OP_READ, D.SNAP_CTRL, 0x2, 0x7), (OP_WRITE, D.SNAP_CTRL, 0x2, 0), (OP_READ, D.SNAP_CTRL, 0, 0x7)]))

    # Bursts with a carrier near a quarter cycle per sample (k_c = 126, reached
    # with BIN k0 120 and kc_sel 6), sigma 15 samples, the target a delayed copy
    # of the reference with three fractional delays, no noise. The power
    # envelope of these bursts peaks at 840 to 880 (mean 870), and the
    # thresholds, 182, are 0.21 of it. Each pair's burst time difference must be
    # within 0.5 sample of its delay, which QUARTER_DELAYS gives to the bench.
    scene = synth.Scene(samples=10500, bursts=3, period=3072.0, k_c=126, sigma=15.0, target_gain=1.0,
                        offset=(0, 0), noise=0.0, delays=QUARTER_DELAYS, seed=24)
    cases.append(("quarter", "carrier 126/512 cycle per sample, sigma 15, delays 174.4, 109.3 and 146.5 samples",
                  scene,
                  [(D.BIN, 120 | (6 << 16)), (D.REF_OFFSET, 0), (D.TGT_OFFSET, 0), (D.REF_THR, 182),
                   (D.TGT_THR, 182), (D.HOLDOFF, 400), (D.AVG, 0), (D.TMIN, 2000), (D.TMAX, 4000)], []))

    cases.append(moving_case())
    cases.append(holdoff_case())
    return cases


# The moving case's thresholds, REF and TGT (REF_THR, TGT_THR), in units of the power envelope. The target
# burst has half the reference's amplitude, so a quarter of its power. Each is about 0.18 of its channel's peak.
MOVING_THRESHOLDS = (171, 41)


def moving_case():
    """A target that moves 0.70 carrier cycle between the two pairs of one record.

    M = 300.0 (T = 2,400 samples, k_c = 64), a coherent carrier of 1/8 cycle
    per sample, no noise and no ADC offset. The target is the reference delayed
    by 242.0, 242.0 and 247.6 samples at bursts 0, 1 and 2: true distances of
    30.25 and 30.95 cycles for pairs 1 and 2, whose dphi are -0.25 and +0.05
    turn. Pair 0 has no period. The record averages pairs 1 and 2 and gives
    their mean true distance, 30.60 cycles, only if pair 2's dphi is unwrapped
    by the whole turn that its coarse delay resolves (-0.95 turn).
    """
    scene = synth.Scene(samples=9500, bursts=3, period=2400.0, first=1200.0, sigma=24.0,
                        delays=(242.0, 242.0, 247.6), coherent=True, amplitude=4000.0, target_gain=0.5,
                        offset=(0, 0), noise=0.0, seed=25)
    ref_thr, tgt_thr = MOVING_THRESHOLDS
    return ("moving", "target moving 0.70 carrier cycle inside a record of two pairs, M 300.0, AVG 1", scene,
            [(D.REF_OFFSET, 0), (D.TGT_OFFSET, 0), (D.ENV, 4), (D.REF_THR, ref_thr), (D.TGT_THR, tgt_thr),
             (D.HOLDOFF, 346), (D.AVG, 1), (D.TMIN, 2360), (D.TMAX, 2440)], [])


# Single-sample pulses with ENV = 0 (the envelope equals the power
# floor((D - offset)^2 / 8192)), so the detector's threshold and hold-off act on
# exact samples. HOLDOFF = 300: two events are at least 301 samples apart.
HOLDOFF_PULSES = [
    # (first sample of the pattern, offsets of the pulses, power of each pulse over the threshold, sign of d)
    (1500, (0, 300), (1, 1), (1, 1)),          # the second pulse falls in the hold-off: one event
    (3000, (0, 301), (1, 1), (1, -1)),         # the second pulse is just after it: two events
    (4700, (0, 200), (0, 1), (1, -1)),         # power = thr is not above it; thr + 1 is
]
# A negative pulse at thr + 1 whose magnitude is within 4 of the threshold's: |d| - 4 is not above it, and d = -|d|
# has bit 2 clear. The magnitude of a negative d then rests on every bit of the negation, down to bit 2 (the REF
# pulses above have it set).
EDGE_PULSE = 7700
HOLDOFF_SETTING = 300
TGT_LAG = 10                                   # target pulses follow the reference pulses by 10 samples


def magnitude_for_power(power):
    """The smallest |d| whose power floor(d^2 / 8192) equals power."""
    d = math.isqrt(power * 8192 - 1) + 1
    if (d * d) >> 13 != power:
        raise AssertionError("no |d| gives the power %d" % power)
    return d


def magnitude_near_threshold(power, thr):
    """The smallest |d| with power floor(d^2 / 8192) = power, -|d| with bit 2 clear and |d| - 4 not above thr."""
    for d in range(magnitude_for_power(power), magnitude_for_power(power) + 64):
        if (d * d) >> 13 == power and ((-d) & 4) == 0 and ((d - 4) * (d - 4)) >> 13 <= thr:
            return d
    raise AssertionError("no |d| within 4 of the threshold %d gives the power %d" % (thr, power))


def holdoff_case():
    """Single-sample pulses that probe the threshold compare and the hold-off count to the sample."""
    scene = synth.Scene(samples=10500, bursts=0, noise=0.0, seed=20)
    base = dict(BASE_SETTINGS)
    offsets = (base[D.REF_OFFSET], fixed.wrap_s(base[D.TGT_OFFSET], 14))
    thresholds = (base[D.REF_THR], base[D.TGT_THR])
    markers = []
    for start, positions, excess, signs in HOLDOFF_PULSES:
        for position, extra, sign in zip(positions, excess, signs):
            for chan in (0, 1):
                data = offsets[chan] + sign * magnitude_for_power(thresholds[chan] + extra)
                markers.append((chan, start + position + chan * TGT_LAG, data & 0x3FFF))
    for chan in (0, 1):
        data = offsets[chan] - magnitude_near_threshold(thresholds[chan] + 1, thresholds[chan])
        markers.append((chan, EDGE_PULSE + chan * TGT_LAG, data & 0x3FFF))
    scene.markers = tuple(markers)
    return ("holdoff", "single-sample pulses with ENV 0 at the threshold and at the hold-off's end", scene,
            [(D.ENV, 0), (D.HOLDOFF, HOLDOFF_SETTING), (D.AVG, 0), (D.TMIN, 1000), (D.TMAX, 4000)], [])


def common_reads():
    reads = [D.ID, D.DROP_REF, D.DROP_TGT, D.UNMATCHED, D.NOPERIOD, D.OVR, D.T_LAST,
             D.STAMP_REF, D.STAMP_TGT, D.CENT_REF, D.CENT_TGT]
    reads += [D.BINS + i for i in range(16)]
    ops = []
    for addr in reads:
        mask = 0 if addr in (D.STAMP_REF, D.STAMP_TGT) else 0xFFFFFFFF
        ops.append((OP_READ, addr, None, mask))
    ops.append((OP_READ, D.STATUS, None, 0xFFF))
    ops.append((OP_READ, D.ERR, None, 0x3F))
    ops.append((OP_IRQ, 0, None, 0))
    return ops


def build_die(settings, timing=None):
    model = D.Die(timing)
    model.load_tables(tables.hann_window(), tables.carrier_table())
    for addr, value in settings:
        model.write(addr, value)
    return model


# The bench reads the results when the stream ends, so the last pair must have
# finished by then: every window closes at least this many samples before the
# end. A pair takes at most 2,600 CLK_CORE cycles (2,213 CLK_SMP cycles) plus
# the crossings, so 2,500 samples leave a margin of about 280 samples.
QUIET_TAIL = 2500


def run_case(scene, settings, extra_ops, timing=None, lead=0):
    """Runs one case through the model. Returns (model, resolved ops, records)."""
    samples = synth.synthesize(scene)
    model = build_die(settings, timing)
    model.run([(0, 0)] * lead + samples)
    last_close = max([w.close for p in model.pairs for w in (p.ref, p.tgt)], default=0)
    if last_close > lead + len(samples) - QUIET_TAIL:
        raise AssertionError("a window closes at sample %d, less than %d samples before the end"
                             % (last_close, QUIET_TAIL))
    ops = []
    for op, addr, value, mask in common_reads() + extra_ops:
        if op == OP_WRITE:
            model.write(addr, value)
            ops.append((op, addr, value, 0, None))
        elif op == OP_IRQ:
            got = model.irq()
            if value is not None and value != got:
                raise AssertionError("IRQ is %d, the case expects %d" % (got, value))
            ops.append((op, 0, got, 0, None))
        else:
            got = model.read(addr)
            if value is not None and value != got & mask:
                raise AssertionError("register 0x%02x reads 0x%x, the case expects 0x%x" % (addr, got, value))
            ops.append((op, addr, got & mask, mask, got))
    records = list(model.queue)
    return model, ops, records, samples


def check_insensitive(scene, settings, extra_ops, reference):
    """The records and every read-back except the stamps must not depend on timing or lead."""
    _, ops, records, _ = reference
    for timing in TIMING_VARIANTS:
        for lead in LEAD_VARIANTS:
            variant = run_case(scene, settings, extra_ops, D.Timing(*timing), lead)
            if variant[2] != records or [op[:4] for op in variant[1]] != [op[:4] for op in ops]:
                raise AssertionError("case depends on timing %s or lead %d" % (timing, lead))


def header(what):
    return "// generated by %s; %s\n" % (COMMAND, what)


def file_text(what, lines):
    return header(what) + "".join(line + "\n" for line in lines)


def op_line(op, addr, value, mask, raw):
    line = "%x %02x %08x %08x" % (op, addr, value, mask)
    if op == OP_IRQ:
        return line + " // IRQ"
    if addr >= D.BINS:
        name = "BINS[%d]" % (addr - D.BINS)
    else:
        name = REGISTER_NAMES.get(addr, "0x%02x" % addr)
    if op == OP_WRITE:
        return line + " // write " + name
    if mask == 0:
        return line + " // %s, 0x%08x when file sample n has cnt = n" % (name, raw)
    return line + " // " + name


def die_case_files(name, what, settings, samples, ops, records):
    """Text of the three files of a die case, keyed by path relative to tests/cases."""
    lines = ["%x" % len(ops)] + [op_line(*op) for op in ops]
    lines.append("%x" % len(records))
    lines += ["%016x" % record for record in records]
    return {
        name + "/adc.hex": file_text("%s: ADC samples {REF word, TGT word}" % name,
                                     ["%x" % len(samples)] + ["%04x%04x" % words for words in samples]),
        name + "/settings.hex": file_text("%s: SPI writes, address value" % name,
                                          ["%x" % len(settings)] + ["%02x %08x // %s" % (addr, value, REGISTER_NAMES[addr])
                                                                    for addr, value in settings]),
        name + "/expect.hex": file_text("%s: %s; operations, then records" % (name, what), lines),
    }


def delay_file(name, scene):
    """The true delay of each target burst, in 1/1024 sample, for the bench's burst-time check."""
    return {name + "/delay.hex": file_text("%s: true delay of each target burst, 1/1024 sample" % name,
                                           ["%x" % len(scene.truth)]
                                           + ["%05x" % int(round(t["delay"] * 1024)) for t in scene.truth])}


def table_files(win, car):
    return {
        "tables/win.hex": file_text("WIN table, periodic Hann, unsigned 16-bit", ["%04x" % word for word in win]),
        "tables/car.hex": file_text("CAR table {cos, sin} Q1.15", ["%08x" % word for word in car]),
    }


def bank_case_files(name, what, k0, ref_words, tgt_words, win, car):
    bins = fixed.dft_bank(ref_words, k0, win, [car] * 4) + fixed.dft_bank(tgt_words, k0, win, [car] * 4)
    return {
        name + "/cfg.hex": file_text("%s: cfg_k0" % name, ["%03x" % k0]),
        name + "/smp.hex": file_text("%s: smp_data, REF j = 0..511 then TGT j = 0..511" % name,
                                     ["%04x" % word for word in list(ref_words) + list(tgt_words)]),
        name + "/expect.hex": file_text("%s: %s; bin_re bin_im, chan 0 b 0..7 then chan 1" % (name, what),
                                        ["%06x %06x" % (re & 0xFFFFFF, im & 0xFFFFFF) for re, im in bins]),
    }


def bank_wrap_windows():
    """A full-scale tone at k = 510 (REF) and random full-range words with random OR bits (TGT)."""
    ref = []
    for j in range(512):
        value = int(round(8191 * math.cos(2.0 * math.pi * 510 * j / 512 + 0.3)))
        ref.append(value & 0x3FFF)
    generator = random.Random(21)
    tgt = [generator.randrange(0, 1 << 15) for _ in range(512)]
    return ref, tgt


def generate(check_timing=True):
    """Returns ({relative path: text}, summary rows)."""
    win = tables.hann_window()
    car = tables.carrier_table()
    files = table_files(win, car)
    summary = []
    bank_source = None
    for name, what, scene, extra_settings, extra_ops in case_definitions():
        settings = BASE_SETTINGS + [(D.CARRIERS, scene.carriers_q8())] + extra_settings + [(D.CTRL, 1)]
        result = run_case(scene, settings, extra_ops)
        if check_timing:
            check_insensitive(scene, settings, extra_ops, result)
        model, ops, records, samples = result
        files.update(die_case_files(name, what, settings, samples, ops, records))
        summary.append((name, len(samples), len(model.pairs), len(records)))
        if name == "workload":
            bank_source = model.pairs[1]
        if name == "quarter":
            files.update(delay_file(name, scene))
    files.update(bank_case_files("bank", "windows of the workload case's pair 1, k0 = 60", 60,
                                 bank_source.ref.words, bank_source.tgt.words, win, car))
    ref, tgt = bank_wrap_windows()
    files.update(bank_case_files("bank_wrap", "full-scale tone at k = 510 and random words, k0 = 508", 508,
                                 ref, tgt, win, car))
    return files, summary


def main():
    parser = argparse.ArgumentParser(description="Generate tests/cases from the model.")
    parser.add_argument("--quick", action="store_true", help="skip the timing-insensitivity check")
    args = parser.parse_args()
    files, summary = generate(not args.quick)
    for path, text in sorted(files.items()):
        full = os.path.join(CASES, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        with open(full, "w") as handle:
            handle.write(text)
    print("case        samples  pairs  records")
    for name, samples, pairs, records in summary:
        print("%-10s %8d %6d %8d" % (name, samples, pairs, records))


if __name__ == "__main__":
    main()
