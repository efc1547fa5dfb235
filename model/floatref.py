"""Floating-point reference of the processing after capture.

It takes the windows that the bit-accurate model captured and paired, and
processes them in float64: complex DFT with a float Hann window, atan2 phase,
float envelope centroid, float coarse delay and phase difference, the same
unwrapping and one rounding of N per record. The difference to the fixed-point
records is the error of the fixed-point arithmetic alone.

It also times random burst pairs over the carrier frequency, in float and in
the model's integer arithmetic, for the burst-time bound of the specification
(section Centroid timer).
"""

import math

import numpy as np

from . import die, fixed

WINDOW = 0.5 * (1.0 - np.cos(2.0 * np.pi * np.arange(512) / 512))


def signed_samples(words):
    return np.array([fixed.sample_fields(word)[0] for word in words], dtype=np.float64)


def phase_turns(words, k):
    x = signed_samples(words) * WINDOW
    spectrum = np.sum(x * np.exp(-2j * np.pi * k * np.arange(512) / 512))
    return math.atan2(spectrum.imag, spectrum.real) / (2.0 * math.pi)


def power(d):
    """Signal power in envelope units, d*d / 8192 (specification, section Capture)."""
    return d * d / 8192.0


def magnitude(d):
    """|d|, a rectifier envelope, for comparison: its 4f and 6f terms pass the low-pass near a quarter and a
    third of the sample rate."""
    return np.abs(d)


def envelope_centroids(d, thr, env_shift, detector=power):
    """Float centroids of windows d (one window a row, 512 samples), in samples.

    thr and env_shift are scalars or one value a row. Returns an array with NaN
    for an untimed window.
    """
    d = np.atleast_2d(np.asarray(d, dtype=np.float64))
    a = detector(d)
    gain = 1.0 / (2.0 ** np.broadcast_to(np.asarray(env_shift, dtype=np.float64), (d.shape[0],)))
    thr = np.broadcast_to(np.asarray(thr, dtype=np.float64), (d.shape[0],))
    e = np.zeros(d.shape[0])
    s0 = np.zeros(d.shape[0])
    s1 = np.zeros(d.shape[0])
    for j in range(512):
        e += (a[:, j] - e) * gain
        weight = np.maximum(e - thr, 0.0)
        s0 += weight
        s1 += j * weight
    with np.errstate(invalid="ignore", divide="ignore"):
        return np.where(s0 > 0, s1 / s0, np.nan)


def centroid(words, offset, thr, env_shift):
    c = envelope_centroids(signed_samples(words) - offset, thr, env_shift)[0]
    return None if np.isnan(c) else float(c)


# BURST-TIME ERROR OVER THE CARRIER

def burst_pairs(k_c, count, seed):
    """Random burst pairs at carrier k_c/512 cycle per sample.

    Each pair has a Gaussian envelope of sigma 12 to 24 samples, env_shift 2 to
    4, a carrier phase of its own and a target delay of 20 to 200 samples with a
    random fraction. The reference window starts 200 to 201 samples before the
    reference burst's centre, the target window an integer 0 to 40 samples later
    than its burst's centre minus 220. Returns a dict of arrays: x (the float
    signal, one window a row, reference rows then target rows), start (each
    row's first sample index), delay, sigma, env_shift.
    """
    rng = np.random.default_rng(seed)
    sigma = rng.uniform(12.0, 24.0, count)
    shift = rng.integers(2, 5, count)
    delay = rng.uniform(20.0, 200.0, count)
    phase = rng.uniform(0.0, 2.0 * np.pi, count)
    centre = 1000.0 + rng.uniform(0.0, 1.0, count)
    start_ref = np.floor(centre) - 200.0
    start_tgt = np.floor(centre + delay) - 220.0 + rng.integers(0, 41, count)
    start = np.concatenate([start_ref, start_tgt])
    burst = np.concatenate([centre, centre + delay])
    n = start[:, None] + np.arange(512)[None, :]
    u = n - burst[:, None]
    sig = np.concatenate([sigma, sigma])[:, None]
    x = AMPLITUDE * np.exp(-0.5 * (u / sig) ** 2) * np.cos(2.0 * np.pi * k_c / 512.0 * u
                                                            + np.concatenate([phase, phase])[:, None])
    return {"x": x, "start": start, "delay": delay, "sigma": sigma, "env_shift": shift}


AMPLITUDE = 4000.0                 # burst amplitude in the burst-time study, ADC counts
THR_FRACTION = 0.2                 # threshold in the burst-time study, fraction of the envelope's peak


def peak_envelope(detector):
    """The envelope's peak for a burst of AMPLITUDE without low-pass: A*A/16384 for the power, 2A/pi for |d|."""
    return AMPLITUDE ** 2 / 16384.0 if detector is power else 2.0 * AMPLITUDE / math.pi


def burst_time_errors(k_c, count=200, seed=1, detector=power, integer=False):
    """Burst-time errors (t_tgt - t_ref) - d, in samples, of count random burst pairs at carrier k_c/512.

    The float path uses envelope_centroids on the float signal. The integer
    path rounds the signal to ADC counts and uses the model's fixed-point
    centroid, with c in 1/64 sample; it has only the power detector.
    """
    pairs = burst_pairs(k_c, count, seed)
    shift = np.concatenate([pairs["env_shift"], pairs["env_shift"]])
    if integer:
        thr = int(round(THR_FRACTION * peak_envelope(power)))
        words = np.rint(pairs["x"]).astype(np.int64) & 0x3FFF
        cent = []
        for row, env_shift in zip(words, shift):
            c = fixed.centroid(row.tolist(), 0, thr, int(env_shift))[2]
            cent.append(np.nan if c is None else c / 64.0)
        cent = np.array(cent)
    else:
        thr = THR_FRACTION * peak_envelope(detector)
        cent = envelope_centroids(pairs["x"], thr, shift, detector)
    times = pairs["start"] + cent
    return times[count:] - times[:count] - pairs["delay"]


def burst_time_worst(k_values, count=200, seed=1, detector=power, integer=False):
    """Worst burst-time error over k_values: (samples, k_c), (carrier cycles, k_c), untimed windows."""
    worst_samples = (0.0, None)
    worst_cycles = (0.0, None)
    untimed = 0
    for k_c in k_values:
        errors = burst_time_errors(k_c, count, seed + k_c, detector, integer)
        untimed += int(np.count_nonzero(np.isnan(errors)))
        worst = float(np.nanmax(np.abs(errors)))
        if worst > worst_samples[0]:
            worst_samples = (worst, k_c)
        if worst * k_c / 512.0 > worst_cycles[0]:
            worst_cycles = (worst * k_c / 512.0, k_c)
    return worst_samples, worst_cycles, untimed


# k_c range of the burst-time bound (specification, section Centroid timer)
BOUND_K = range(8, 225)
BOUND_SAMPLES = 0.35
BOUND_CYCLES = 0.15


def wrap_turns(value):
    return value - math.floor(value + 0.5)


def process(model):
    """Float distances of the model's records.

    Uses the model's pair logs and its T validity decisions. Returns a list of
    (fixed distance, float distance) in carrier cycles, one per record.
    """
    offsets = model.offsets()
    thresholds = model.thresholds()
    shift = model.env_shift()
    k_c = model.k_c()
    carriers = model.regs[die.CARRIERS] / 256.0
    avg = model.averager.avg
    results = []
    previous = None
    group = []
    for log in model.pairs:
        times = []
        for chan, window in enumerate((log.ref, log.tgt)):
            c = centroid(window.words, offsets[chan], thresholds[chan], shift)
            times.append(None if c is None else window.s + c)
        t_ref, t_tgt = times
        prior = previous
        previous = t_ref
        if not log.valid or t_tgt is None:
            continue
        period = t_ref - prior
        coarse = (t_tgt - t_ref) / period
        phi_ref = phase_turns(log.ref.words, k_c)
        phi_tgt = phase_turns(log.tgt.words, k_c)
        dphi = wrap_turns(phi_tgt - phi_ref - k_c * ((log.tgt.s - log.ref.s) % 512) / 512.0)
        group.append((coarse, dphi))
        if len(group) < (1 << avg):
            continue
        coarse0, dphi0 = group[0]
        sum_mc = 0.0
        sum_dphi = 0.0
        for coarse_i, dphi_i in group:
            coarse_u = coarse_i - math.floor(coarse_i - coarse0 + 0.5)
            dphi_u = dphi_i + math.floor(carriers * (coarse0 - coarse_u) + dphi0 - dphi_i + 0.5)
            sum_mc += carriers * coarse_u
            sum_dphi += dphi_u
        mean_mc = sum_mc / len(group)
        mean_dphi = sum_dphi / len(group)
        n = math.floor(mean_mc + mean_dphi + 0.5)
        results.append((fixed.record_distance(log.record), n - mean_dphi))
        group = []
    return results



# ERROR FIGURES

OPTICAL_WAVELENGTH_UM = 1.55


def error_figures(drift=0.0, noise=12.0, pairs=40, avg=0, seed=31):
    """Distance errors of the fixed-point chain against the float64 chain and against the true delay.

    Returns a dict of maximum and rms errors in carrier cycles. The truth is the
    carrier frequency times the delay of the synthesized target.
    """
    from . import gen_cases, synth
    scene = synth.Scene(samples=1200 + pairs * 3000 + 3000, bursts=pairs + 1, drift=drift, noise=noise,
                        seed=seed)
    settings = gen_cases.BASE_SETTINGS + [(die.CARRIERS, scene.carriers_q8()), (die.AVG, avg),
                                          (die.TMIN, 2000), (die.TMAX, 4000), (die.CTRL, 1)]
    model = gen_cases.build_die(settings)
    model.run(synth.synthesize(scene))
    pairs_out = process(model)
    fixed_d = np.array([pair[0] for pair in pairs_out])
    float_d = np.array([pair[1] for pair in pairs_out])
    truth = np.array([burst["distance"] for burst in scene.truth[1:]])
    if avg:
        truth = truth[:len(fixed_d) << avg].reshape(-1, 1 << avg).mean(axis=1)

    def stats(error):
        return float(np.max(np.abs(error))), float(np.sqrt(np.mean(error ** 2)))

    return {
        "records": len(fixed_d),
        "fixed_vs_float": stats(fixed_d - float_d),
        "fixed_vs_truth": stats(fixed_d - truth),
        "float_vs_truth": stats(float_d - truth),
    }


def main():
    print("Distance error, carrier cycles (um of optical path difference at %.2f um per cycle)"
          % OPTICAL_WAVELENGTH_UM)
    print("%-34s %8s %24s %24s %24s" % ("scene", "records", "fixed-float max/rms", "fixed-truth max/rms",
                                      "float-truth max/rms"))
    for label, kwargs in (("T 3000, no drift, noise 12, A 0", {}),
                          ("T 3000, drift 0.5/period, A 0", {"drift": 0.5}),
                          ("T 3000, no drift, noise 40, A 2", {"noise": 40.0, "avg": 2, "pairs": 40}),
                          ("T 3000, no drift, no noise, A 0", {"noise": 0.0})):
        figures = error_figures(**kwargs)
        cells = []
        for key in ("fixed_vs_float", "fixed_vs_truth", "float_vs_truth"):
            worst, rms = figures[key]
            cells.append("%.2e/%.2e" % (worst, rms))
        print("%-34s %8d %24s %24s %24s" % (label, figures["records"], *cells))
        worst, rms = figures["fixed_vs_float"]
        print("%-34s %8s %24s" % ("  fixed-float in um", "", "%.2e/%.2e" % (worst * OPTICAL_WAVELENGTH_UM,
                                                                            rms * OPTICAL_WAVELENGTH_UM)))

    print()
    print("Burst-time error (t_tgt - t_ref) - d, worst of 300 random pairs per k_c: sigma 12 to 24 samples,")
    print("env_shift 2 to 4, threshold %.1f of the peak envelope, no noise; float path" % THR_FRACTION)
    print("%5s %10s %22s %22s" % ("k_c", "f", "power: samples cycles", "|d|: samples cycles"))
    for k_c in (2, 4, 8, 16, 32, 64, 96, 120, 124, 125, 126, 127, 128, 129, 130, 131, 132, 160, 168, 169, 170, 171,
                172, 192, 208, 216, 224, 228, 232, 236, 240, 244, 248):
        cells = []
        for detector in (power, magnitude):
            (worst, _), (cycles, _), untimed = burst_time_worst([k_c], 300, 1, detector)
            cells.append("%10.3f %7.3f%s" % (worst, cycles, "*" if untimed else " "))
        print("%5d %10.4f %22s %22s" % (k_c, k_c / 512.0, *cells))
    print("* some windows untimed")
    for label, detector, integer in (("power, float", power, False), ("power, integer", power, True),
                                     ("|d|, float", magnitude, False)):
        (worst, k_w), (cycles, k_c), _ = burst_time_worst(BOUND_K, 100 if integer else 300, 1, detector, integer)
        print("k_c %d to %d, %-15s worst %.3f sample (k_c %d), %.3f carrier cycle (k_c %d)"
              % (BOUND_K[0], BOUND_K[-1], label, worst, k_w, cycles, k_c))


if __name__ == "__main__":
    main()
