import math

import numpy as np

import channel
import dvbs2

# carrier symbol rate 2,000 ppm below half the sample rate, so that the timing
# loop has room above its nominal step before the NCO clamps at 65,536
NOMINAL_OFFSET = 2000e-6
NCO_STEP = int(round(65536 * (1 - NOMINAL_OFFSET)))


def symbol_period(drift_ppm=0.0):
    """Symbol period in samples of a carrier whose rate is drift_ppm below nominal."""
    return 2.0 / ((1 - NOMINAL_OFFSET) * (1 - drift_ppm * 1e-6))


class Carrier:
    """Transmitted frames of one carrier and their symbol positions."""

    def __init__(self, pls_list, seed, code=0, reserved_slots=36):
        rng = np.random.default_rng(seed)
        self.scramble_seed = dvbs2.x_seed(code)
        self.frames = [dvbs2.build_frame(pls, self.scramble_seed, rng, reserved_slots)
                       for pls in pls_list]
        self.starts = np.cumsum([0] + [frame.length for frame in self.frames])
        self.symbols = np.concatenate([frame.symbols for frame in self.frames])

    def frame_start(self, number):
        return int(self.starts[number])


def antenna_samples(carrier, samples, seed, start_symbol, drift_ppm=0.0,
                    fraction=0.3, lag_symbols=0, frequency=0.0, **options):
    """ADC samples of one antenna whose sample 0 falls at transmitted symbol start_symbol.

    lag_symbols delays this antenna against the carrier, and frequency is the
    carrier offset as a fraction of the symbol rate.  Blockages, blanks (samples
    forced to 0) and bursts (noise of a given RMS in ADC counts added to the
    samples) are given in symbols of the transmitted stream.
    """
    period = symbol_period(drift_ppm)
    delay = -(start_symbol - lag_symbols) * period + fraction
    blockages = [(int(round(delay + first * period)), int(round(delay + last * period)))
                 for first, last in options.pop("blockages_symbols", ())]
    blanks = [(max(0, math.floor(delay + first * period)), max(0, math.ceil(delay + last * period)))
              for first, last in options.pop("blanks_symbols", ())]
    bursts = [(max(0, math.floor(delay + first * period)), max(0, math.ceil(delay + last * period)), rms)
              for first, last, rms in options.pop("bursts_symbols", ())]
    symbols = carrier.symbols
    echoes = options.pop("false_headers", ())
    if echoes:
        symbols = symbols.copy()
        for position, pls, amplitude in echoes:
            symbols[position:position + dvbs2.HEADER_LENGTH] = amplitude * dvbs2.header_symbols(pls)
    ramp = options.pop("delay_ramp", None)
    extra_delay = None
    if ramp is not None:
        # the path delay grows smoothly by extra symbols over the given span
        first, span, extra = ramp
        begin = delay + first * period
        length = span * period

        def extra_delay(n):
            phase = np.clip((n - begin) / length, 0.0, 1.0)
            return extra * period * (phase - np.sin(2 * np.pi * phase) / (2 * np.pi))
    antenna = channel.Antenna(delay=delay, frequency=frequency / period,
                              blockages=blockages, extra_delay=extra_delay, **options)
    rng = np.random.default_rng(seed)
    adc_i, adc_q = channel.receive(symbols, period, antenna, samples, rng)

    # bursts draw from a generator of their own, so the rest of the stream is unchanged
    burst_rng = np.random.default_rng(seed + 1000)
    for begin, end, rms in bursts:
        count = len(adc_i[begin:end])
        adc_i[begin:end] = np.clip(adc_i[begin:end] + np.round(burst_rng.normal(0.0, rms, count)), -2048, 2047)
        adc_q[begin:end] = np.clip(adc_q[begin:end] + np.round(burst_rng.normal(0.0, rms, count)), -2048, 2047)
    for begin, end in blanks:
        adc_i[begin:end] = 0
        adc_q[begin:end] = 0
    return adc_i, adc_q
