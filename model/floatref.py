"""Floating-point reference of the processing after capture.

It takes the windows that the bit-accurate model captured and paired, and
processes them in float64: complex DFT with a float Hann window, atan2 phase,
float envelope centroid, float coarse delay and phase difference, the same
unwrapping and one rounding of N per record. The difference to the fixed-point
records is the error of the fixed-point arithmetic alone.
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


def centroid(words, offset, thr, env_shift):
    a = np.abs(signed_samples(words) - offset)
    e = 0.0
    s0 = 0.0
    s1 = 0.0
    for j in range(512):
        e += (a[j] - e) / (1 << env_shift)
        weight = max(e - thr, 0.0)
        s0 += weight
        s1 += j * weight
    return s1 / s0 if s0 > 0 else None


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


if __name__ == "__main__":
    main()
