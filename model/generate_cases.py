#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import branch
import casefiles
import dvbs2
import stream
import topcases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

APSK32_SHORT = dvbs2.make_pls(dvbs2.APSK32, 1, 1)
APSK16_SHORT = dvbs2.make_pls(dvbs2.APSK16, 1, 1)
PSK8_SHORT = dvbs2.make_pls(dvbs2.PSK8, 1, 1)
QPSK_SHORT = dvbs2.make_pls(dvbs2.QPSK, 1, 1)
DUMMY = dvbs2.make_pls(dvbs2.DUMMY, 0, 0)
RESERVED = dvbs2.make_pls(dvbs2.RESERVED, 1, 1, modcod=30)

BRANCH_CASES = [
    dict(name="acq_32apsk", seed=2000, frames=[APSK32_SHORT] * 7, code=0, cycles=40000,
         start=400, snr_db=20.0, drift_ppm=200, frequency=1e-4, fraction=0.3),
    dict(name="qpsk", seed=2001, frames=[APSK32_SHORT, QPSK_SHORT, APSK32_SHORT], code=5,
         cycles=26000, start=600, snr_db=15.0, drift_ppm=-150, frequency=-6e-5, fraction=1.1),
    dict(name="8psk_16apsk", seed=2002, frames=[APSK32_SHORT, PSK8_SHORT, APSK16_SHORT, APSK32_SHORT],
         code=0, cycles=27800, start=600, snr_db=17.0, drift_ppm=300, frequency=8e-5, fraction=0.7),
    dict(name="dummy", seed=2003, frames=[APSK32_SHORT, APSK32_SHORT, DUMMY, APSK32_SHORT, APSK32_SHORT],
         code=0, cycles=28400, start=600, snr_db=20.0, drift_ppm=100, frequency=5e-5, fraction=1.6),
    dict(name="blockage", seed=2000, frames=[APSK32_SHORT] * 7, code=0, cycles=40000, start=600,
         snr_db=20.0, drift_ppm=250, frequency=7e-5, fraction=0.2,
         blockages_symbols=[(2 * 3402 - 50, 3 * 3402 + 600)]),
    dict(name="freq_offset", seed=2005, frames=[QPSK_SHORT] * 3, code=0, cycles=40000, start=600,
         snr_db=15.0, drift_ppm=200, frequency=2e-4, fraction=0.9),
    dict(name="reserved", seed=2006, frames=[APSK32_SHORT, APSK32_SHORT, RESERVED, APSK32_SHORT, APSK32_SHORT],
         code=0, cycles=31000, start=600, snr_db=20.0, drift_ppm=150, frequency=-4e-5, fraction=0.5),
    # blanked samples are exact zeros. Forty PLS symbols of the QPSK frame
    # leave its codeword tied at distance 10 with two higher values, and a
    # blank over the next SOF makes the reference zero, so that every PLS bit
    # of that frame is 0 and decodes as a 32APSK normal frame.
    dict(name="blanking", seed=2007, frames=[APSK32_SHORT, APSK32_SHORT, QPSK_SHORT] + [APSK32_SHORT] * 7,
         code=0, cycles=76000, start=600, snr_db=20.0, drift_ppm=120, frequency=3e-5, fraction=0.6,
         blanks_symbols=[(2 * 3402 + 36.5, 2 * 3402 + 76.5), (2 * 3402 + 8370 - 8, 2 * 3402 + 8370 + 27)]),
    # products of a few counts, where one LSB decides a hit
    dict(name="weak_signal", seed=2009, frames=[APSK32_SHORT] * 14, code=0, cycles=40000, start=600,
         snr_db=20.0, drift_ppm=-80, frequency=2e-5, fraction=0.45, gain=0.08,
         config=dict(sof_threshold=160)),
    # a carrier 12 dB over the nominal level clips at the ADC, with both loop
    # gains lowered to suit the level
    dict(name="full_scale", seed=2010, frames=[APSK32_SHORT, PSK8_SHORT, APSK32_SHORT, APSK32_SHORT], code=0,
         cycles=26000, start=600, snr_db=25.0, drift_ppm=250, frequency=6e-5, fraction=0.55, gain=4.2,
         config=dict(timing_gain=0xD5, phase_gain=0xF4)),
    # kp = 15 leaves the pilot phase error standing through each block
    dict(name="phase_open", seed=2010, frames=[APSK32_SHORT, PSK8_SHORT] + [APSK32_SHORT] * 3, code=0,
         cycles=34000, start=600, snr_db=25.0, drift_ppm=250, frequency=5e-5, fraction=0.55, gain=4.2,
         config=dict(timing_gain=0xD5, phase_gain=0xFF)),
    # kp = 0 with cfg_freq_shift = 0 overshoots, and freq reaches both limits
    dict(name="freq_limit", seed=2013, frames=[APSK32_SHORT, PSK8_SHORT] + [APSK32_SHORT] * 3, code=0,
         cycles=30000, start=600, snr_db=20.0, drift_ppm=-100, frequency=-4e-5, fraction=0.35,
         config=dict(freq_shift=0, phase_gain=0xF0)),
]


def summary(name, result):
    locks = [(k, value) for k, value in result.lock_events]
    headers = [(k, pls >> 2, length) for k, pls, length in result.reports]
    weights = sorted(set(weight for _, weight, _ in result.snr_reports))
    print(f"{name}: {result.samples} cycles, {len(result.cycles)} on-time symbols, "
          f"{len(result.symbols)} delivered, lock events (symbol, value) {locks}, "
          f"headers (symbol, modcod, L) {headers}, weight codes {weights}, "
          f"final freq {result.freq_trace[-1][1] if result.freq_trace else 0}")


def branch_case(spec, seed):
    carrier = stream.Carrier(spec["frames"], seed, code=spec["code"])
    options = {key: spec[key] for key in ("snr_db", "drift_ppm", "frequency", "fraction")}
    for key in ("blockages_symbols", "blanks_symbols", "gain"):
        if key in spec:
            options[key] = spec[key]
    adc_i, adc_q = stream.antenna_samples(carrier, spec["cycles"], seed + 1, spec["start"],
                                          phase=0.4 * seed, phase_noise=5e-4, **options)
    fields = dict(nco_step=stream.NCO_STEP, scramble_seed=carrier.scramble_seed)
    fields.update(spec.get("config", {}))
    config = branch.Config(**fields)
    result = branch.run_branch(adc_i, adc_q, config)
    return config, adc_i, adc_q, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="generate only cases whose name contains this")
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args()
    started = time.time()

    for spec in BRANCH_CASES:
        name = "branch_" + spec["name"]
        if args.only and args.only not in name:
            continue
        folder = os.path.join(args.output, name)
        shutil.rmtree(folder, ignore_errors=True)
        config, adc_i, adc_q, result = branch_case(spec, spec["seed"])
        casefiles.write_branch_case(folder, config, adc_i, adc_q, result)
        summary(name, result)

    for spec in topcases.TOP_CASES:
        name = "top_" + spec.name
        if args.only and args.only not in name:
            continue
        folder = os.path.join(args.output, name)
        shutil.rmtree(folder, ignore_errors=True)
        topcases.generate(spec, folder)

    print(f"generated in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
