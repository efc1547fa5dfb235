"""Synthesized dual-comb interferograms for the two ADC channels.

Each burst is a Gaussian envelope times a carrier. The reference channel holds
the reference bursts. The target channel holds the same bursts delayed by the
target delay, carrier included, so the true distance in carrier cycles is the
carrier frequency times the delay. The burst period T drifts slowly and the
whole interferogram scales with it: the delay, the envelope width and the
carrier period are fixed fractions of T, so M (carrier cycles per burst period)
stays constant.

By default each burst has a carrier phase of its own, drawn at random, which
both channels share, so a target window is related only to the reference window
of its own burst. A coherent scene instead advances the carrier phase by M cycles
from one burst to the next, as the lines of a dual-comb interferogram do
(x(n + T) = x(n) * exp(j*2*pi*M)): the target is then the delayed reference at
any delay, and a target window may pair with the reference window of another
burst, as it does when the target crosses the reference. A slip adds a phase
step per burst beyond M cycles, as a carrier off bin k_c or a drift of the two
combs' relative phase over one period would.

Samples are 14-bit two's complement at 100 MHz. A sample beyond full scale is
clipped and its OR bit is set.
"""

from dataclasses import dataclass, field

import numpy as np

FULL_SCALE = 8191


@dataclass
class Scene:
    samples: int
    period: float = 3000.0          # burst period T at burst 0, samples
    drift: float = 0.0              # change of T per period, samples
    first: float = 1200.0           # centre of the first reference burst, sample index
    bursts: int = 6
    k_c: int = 64                   # carrier frequency k_c/512 cycles per sample at T = period
    sigma: float = 40.0             # envelope standard deviation, samples
    amplitude: float = 4000.0       # carrier amplitude, ADC counts
    target_gain: float = 0.8        # target amplitude relative to the reference
    offset: tuple = (37, -25)       # ADC offset of REF and TGT, counts
    noise: float = 12.0             # Gaussian noise rms, counts
    delay: float = 102.0            # target delay at T = period, samples
    delay_step: float = 0.0         # change of the delay per burst, samples (target motion)
    delays: tuple = ()              # delay of each burst at T = period, samples; replaces delay and delay_step
    coherent: bool = False          # carrier phase advances by M cycles per burst, else random per burst
    slip: float = 0.0               # coherent scenes: carrier phase beyond M per burst, cycles
    missing: tuple = ((), ())       # burst indices below threshold, per channel
    overrange: tuple = ((), ())     # burst indices beyond full scale, per channel
    markers: tuple = ()             # (channel, sample index, raw word) written over the stream
    seed: int = 1
    truth: list = field(default_factory=list)

    @property
    def carriers(self):
        """M, carrier cycles per burst period."""
        return self.k_c / 512.0 * self.period

    def carriers_q8(self):
        """M as the CARRIERS register value, unsigned Q16.8."""
        return int(round(self.carriers * 256))


def synthesize(scene):
    """Returns a list of (ref_word, tgt_word), one per sample, and fills scene.truth."""
    rng = np.random.default_rng(scene.seed)
    n = np.arange(scene.samples, dtype=np.float64)
    signal = [np.zeros(scene.samples), np.zeros(scene.samples)]
    scene.truth = []
    centre = scene.first
    first_phase = None
    for m in range(scene.bursts):
        period = scene.period + scene.drift * m
        scale = period / scene.period
        frequency = scene.k_c / 512.0 / scale
        sigma = scene.sigma * scale
        if scene.delays:
            delay = scene.delays[m] * scale
        else:
            delay = (scene.delay + scene.delay_step * m) * scale
        phase = rng.uniform(0.0, 2.0 * np.pi)
        if scene.coherent:
            # The draw above is kept so that the noise of a scene does not depend on this choice.
            if first_phase is None:
                first_phase = phase
            phase = first_phase + 2.0 * np.pi * (((scene.carriers + scene.slip) * m) % 1.0)
        scene.truth.append({
            "burst": m,
            "centre": centre,
            "period": period,
            "delay": delay,
            "frequency": frequency,
            "distance": frequency * delay,
        })
        for chan, shift in ((0, 0.0), (1, delay)):
            gain = scene.amplitude * (scene.target_gain if chan else 1.0)
            if m in scene.missing[chan]:
                gain *= 0.05
            if m in scene.overrange[chan]:
                gain = 2.5 * FULL_SCALE
            u = n - centre - shift
            near = np.abs(u) < 8 * sigma
            signal[chan][near] += gain * np.exp(-0.5 * (u[near] / sigma) ** 2) * np.cos(
                2.0 * np.pi * frequency * u[near] + phase)
        centre += period

    words = []
    for chan in (0, 1):
        raw = np.rint(signal[chan] + scene.offset[chan] + rng.normal(0.0, scene.noise, scene.samples))
        over = (raw > FULL_SCALE) | (raw < -FULL_SCALE - 1)
        data = np.clip(raw, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
        words.append(((over.astype(np.int64) << 14) | (data & 0x3FFF)).tolist())
    for chan, index, word in scene.markers:
        words[chan][index] = word
    return list(zip(words[0], words[1]))
