#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import branch
import casefiles
import dvbs2
import stream

# the correlator flags a slip in the tracker seven cycles after the on-time
# output, which is 13 cycles after the strobe
SLIP_FLAG_DELAY = 13

# the first SOF arrives 60 symbols after reset, before the timing loop has
# pulled in, with the mid-points nearer the symbol centres.
MID_SEARCH = dict(name="mid_search", seed=2100, frames=4, cycles=16000, start=3402 - 60, fraction=0.0)


def read_case(folder):
    def signed(value):
        return value - 4096 if value & 2048 else value

    with open(os.path.join(folder, "adc.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(folder, "cfg.hex")) as handle:
        fields = [int(line, 16) for line in handle if line.strip()]
    adc_i = [signed((word >> 12) & 0xFFF) for word in words]
    adc_q = [signed(word & 0xFFF) for word in words]
    return branch.Config(*fields), adc_i, adc_q


def mid_search_case():
    spec = MID_SEARCH
    pls = dvbs2.make_pls(dvbs2.APSK32, 1, 1)
    carrier = stream.Carrier([pls] * spec["frames"], spec["seed"])
    adc_i, adc_q = stream.antenna_samples(carrier, spec["cycles"], spec["seed"] + 1, spec["start"],
                                          snr_db=20.0, drift_ppm=150, frequency=5e-5,
                                          fraction=spec["fraction"], phase=0.3, phase_noise=5e-4)
    config = branch.Config(nco_step=stream.NCO_STEP, scramble_seed=carrier.scramble_seed)
    return config, adc_i, adc_q


def write_case(folder, config, adc_i, adc_q):
    result = branch.run_branch(adc_i, adc_q, config, lags=52)
    casefiles.write_branch_case(folder, config, adc_i, adc_q, result)

    # held mid-point per symbol, with the raw hit of the mid-point lanes in bit 24
    _, _, _, magnitude, power = branch.correlate(result.mid_i, result.mid_q, config.sof_threshold)
    raw = (power > 0) & (magnitude * 256 >= config.sof_threshold * power)
    held = [(int(hit) << 24) | (casefiles.word(i, 12) << 12) | casefiles.word(q, 12)
            for hit, i, q in zip(raw, result.mid_i, result.mid_q)]
    casefiles.write_lines(os.path.join(folder, "held.hex"), held, 7)
    casefiles.write_lines(os.path.join(folder, "slip.hex"), result.slips + [0xFFFFFF], 6)
    flags = [result.cycles[k] + SLIP_FLAG_DELAY for k in result.slips]
    casefiles.write_lines(os.path.join(folder, "slip_cycle.hex"), flags + [0xFFFFFF], 6)

    tracking = int(np.sum(result.mid_hit & (result.index >= 0)))
    print(f"{os.path.basename(folder)}: {len(result.cycles)} symbols, slips at symbols {result.slips}, "
          f"{int(np.sum(raw))} raw mid-point hits, {tracking} while tracking, "
          f"lock events {result.lock_events[:3]}")
    return result


def timing_slips_case(folder, source, count=40, spacing=509):
    """Slip flags at fixed cycles, open loop, for the timing unit alone.

    The spacing is odd, so the flags fall before on-time and before mid-point
    strobes alike.
    """
    config, adc_i, adc_q = read_case(source)
    flags = [4000 + spacing * number for number in range(count)]
    cycles, _, sym_i, sym_q = branch.timing_loop(adc_i, adc_q, config, [flag + 1 for flag in flags])
    os.makedirs(folder, exist_ok=True)
    casefiles.write_adc(os.path.join(folder, "adc.hex"), [(adc_i, adc_q)])
    casefiles.write_lines(os.path.join(folder, "cfg.hex"), config.values(), 5)
    casefiles.write_lines(os.path.join(folder, "meta.hex"), [len(adc_i), 0, 0, 0], 8)
    ontime = [(casefiles.word(c, 24) << 24) | (casefiles.word(i, 12) << 12) | casefiles.word(q, 12)
              for c, i, q in zip(cycles, sym_i, sym_q)]
    casefiles.write_lines(os.path.join(folder, "ontime.hex"), ontime, 12)
    casefiles.write_lines(os.path.join(folder, "slip_cycle.hex"), flags + [0xFFFFFF], 6)
    print(f"{os.path.basename(folder)}: {len(cycles)} symbols, {count} slip flags")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "unit_corr", "lag_cases"))
    args = parser.parse_args()
    shutil.rmtree(args.output, ignore_errors=True)

    cases = sorted(name for name in os.listdir(os.path.join(ROOT, "tests", "cases")) if name.startswith("branch_"))
    for name in cases:
        config, adc_i, adc_q = read_case(os.path.join(ROOT, "tests", "cases", name))
        write_case(os.path.join(args.output, name), config, adc_i, adc_q)

    config, adc_i, adc_q = mid_search_case()
    result = write_case(os.path.join(args.output, "branch_" + MID_SEARCH["name"]), config, adc_i, adc_q)
    if not result.slips:
        sys.exit("the mid-point search case gives no slip")

    timing_slips_case(os.path.join(args.output, "timing_slips"),
                      os.path.join(ROOT, "tests", "cases", "branch_acq_32apsk"))


if __name__ == "__main__":
    main()
