import math
import random

FULL_SCALE = 2047
OVERDRIVE = 1.03                    # both polarities clip slightly, so -2048 occurs


class Band:
    """One optical sub-band: carrier near its NCO word, amplitudes per channel."""

    def __init__(self, nco, phase_period, detune, reference, measurement, phase=0.0,
                 extra_delay=0.0):
        self.nco = nco
        self.phase_period = phase_period
        self.frequency = nco / 2**32 + detune
        self.reference = reference
        self.measurement = measurement
        self.phase = phase
        self.extra_delay = extra_delay

    def optical_phase(self, delay):
        # The measurement carrier turns once per phase period (K, decimated samples) of delay,
        # so the correlator phase follows the delay the way the solver expects.
        mixer = self.nco / 2**32
        return 2 * math.pi * delay * (mixer + 1 / (16 * self.phase_period / 65536))


def burst(t, band, amplitude, width, phase):
    envelope = math.exp(-t * t / (2 * width * width))
    return amplitude * envelope * math.cos(2 * math.pi * band.frequency * t + phase)


def interferogram(period, center, delay, bands, width, noise=0.0, seed=1, full_scale=False):
    """One period of both channels as float samples before quantisation."""
    reach = 40 * width
    reference = []
    measurement = []
    for n in range(period):
        ref = 0.0
        meas = 0.0
        for band in bands:
            total_delay = delay + band.extra_delay
            extra_phase = band.optical_phase(total_delay)
            for image in (-2, -1, 0, 1, 2):
                t = n - center + image * period
                if abs(t) < reach:
                    ref += burst(t, band, band.reference, width, band.phase)
                u = t - total_delay
                if abs(u) < reach:
                    meas += burst(u, band, band.measurement, width, band.phase + extra_phase)
        reference.append(ref)
        measurement.append(meas)

    if full_scale:
        for samples in (reference, measurement):
            gain = OVERDRIVE * (FULL_SCALE + 1) / min(max(samples), -min(samples))
            samples[:] = [x * gain for x in samples]

    generator = random.Random(seed)
    reference = [x + generator.gauss(0.0, noise) for x in reference]
    measurement = [x + generator.gauss(0.0, noise) for x in measurement]
    return quantise(reference), quantise(measurement)


def pulse(period, center, delay, length, levels, edge, noise=0.0, seed=1):
    """One period of flat pulses at constant levels, with raised-cosine edges of edge samples."""

    def envelope(t):
        t = (t + period / 2) % period - period / 2
        rise = abs(t) - (length / 2 - edge)
        if rise <= 0:
            return 1.0
        if rise >= edge:
            return 0.0
        return 0.5 + 0.5 * math.cos(math.pi * rise / edge)

    reference = [levels[0] * envelope(n - center) for n in range(period)]
    measurement = [levels[1] * envelope(n - center - delay) for n in range(period)]
    generator = random.Random(seed)
    reference = [x + generator.gauss(0.0, noise) for x in reference]
    measurement = [x + generator.gauss(0.0, noise) for x in measurement]
    return quantise(reference), quantise(measurement)


def quarter_pulse(period, start, length, low, high, quadrature, edge, align):
    """Integer samples of a carrier at a quarter of the sample rate under a flat envelope. The
    in-phase level steps from low to high over the pulse, and sample n takes pattern position
    (n - align) mod 4 of (I, -Q, -I, Q)."""
    samples = [0] * period
    for t in range(length):
        rise = min(t, length - 1 - t)
        scale = 1.0 if rise >= edge else 0.5 - 0.5 * math.cos(math.pi * rise / edge)
        level = low + (high - low + 1) * t // length
        n = (start + t) % period
        value = (level, -quadrature, -level, quadrature)[(start + t - align) % 4]
        samples[n] = math.floor(scale * value + 0.5)
    return samples


def quantise(samples):
    return [max(-FULL_SCALE - 1, min(FULL_SCALE, math.floor(x + 0.5))) for x in samples]


def lowpass(taps, cutoff, peak):
    """Hamming-windowed sinc, scaled so the largest coefficient is peak."""
    middle = (taps - 1) / 2
    shape = []
    for j in range(taps):
        x = 2 * cutoff * (j - middle)
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * j / (taps - 1))
        shape.append(sinc * window)
    scale = peak / max(abs(value) for value in shape)
    return [max(-32768, min(32767, math.floor(value * scale + 0.5))) for value in shape]
