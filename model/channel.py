import numpy as np

ROLL_OFF = 0.35
PULSE_SPAN = 12
FADE = 1000.0


def raised_cosine(x, beta=ROLL_OFF):
    x = np.asarray(x, dtype=float)
    out = np.sinc(x) * np.cos(np.pi * beta * x)
    denominator = 1.0 - (2.0 * beta * x) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    out = out / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * beta))
    return np.where(singular, limit, out)


class Antenna:
    """One antenna's view of a carrier.

    delay is in samples and places transmitted symbol 0 at that sample time.
    frequency is the carrier offset in cycles per sample.
    """

    def __init__(self, delay=0.0, frequency=0.0, phase=0.0, phase_noise=0.0,
                 gain=1.0, snr_db=20.0, blockages=(), extra_delay=None):
        self.delay = delay
        self.extra_delay = extra_delay
        self.frequency = frequency
        self.phase = phase
        self.phase_noise = phase_noise
        self.gain = gain
        self.snr_db = snr_db
        self.blockages = list(blockages)


def receive(symbols, period, antenna, samples, rng, level=700.0):
    """ADC samples (I, Q as int arrays) of one antenna.

    period is the symbol period in samples and level the RMS of a unit-energy
    symbol in ADC counts at gain 1.
    """
    n = np.arange(samples, dtype=float)
    delay = antenna.delay
    if antenna.extra_delay is not None:
        delay = delay + antenna.extra_delay(n)
    position = (n - delay) / period
    nearest = np.floor(position).astype(np.int64)
    signal = np.zeros(samples, dtype=complex)
    count = len(symbols)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        k = nearest + offset
        valid = (k >= 0) & (k < count)
        pulse = raised_cosine(position - k)
        signal += np.where(valid, symbols[np.clip(k, 0, count - 1)] * pulse, 0.0)

    walk = np.cumsum(rng.normal(0.0, antenna.phase_noise, samples)) if antenna.phase_noise > 0 else 0.0
    rotation = np.exp(1j * (2 * np.pi * antenna.frequency * n + antenna.phase + walk))
    amplitude = level * antenna.gain
    signal = signal * rotation * amplitude

    # a blockage fades in and out over FADE samples, as a mast's shadow edge
    # does at this symbol rate, so that no SOF sum is made of a few strong terms
    envelope = np.ones(samples)
    for start, stop in antenna.blockages:
        fall = np.clip((start - n) / FADE, 0.0, 1.0)
        rise = np.clip((n - stop) / FADE, 0.0, 1.0)
        shadow = np.maximum(fall, rise)
        envelope = np.minimum(envelope, 0.5 - 0.5 * np.cos(np.pi * shadow))
    signal = signal * envelope

    sigma = amplitude / np.sqrt(2.0 * 10.0 ** (antenna.snr_db / 10.0))
    noise = rng.normal(0.0, sigma, samples) + 1j * rng.normal(0.0, sigma, samples)
    received = signal + noise

    adc_i = np.clip(np.round(received.real), -2048, 2047).astype(np.int64)
    adc_q = np.clip(np.round(received.imag), -2048, 2047).astype(np.int64)
    return adc_i, adc_q
