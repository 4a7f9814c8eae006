#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import branch  # noqa: E402
import dvbs2  # noqa: E402

SCENARIOS = {
    # frames as (modulation, short, pilots, delivered symbols or None for all)
    "pilots": [(dvbs2.QPSK, 1, 1, None), (dvbs2.PSK8, 1, 1, None), (dvbs2.QPSK, 1, 1, None)],
    "mixed": [(dvbs2.APSK16, 1, 1, None), (dvbs2.DUMMY, 1, 0, None), (dvbs2.QPSK, 1, 0, 100),
              (dvbs2.QPSK, 1, 0, None), (dvbs2.APSK32, 1, 1, None)],
    "long": [(dvbs2.APSK32, 0, 1, None), (dvbs2.QPSK, 1, 1, None)],
}
LEAD = 57
LEVEL = 1000.0


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--scenario", default="pilots", choices=sorted(SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--code", type=int, default=0, help="scrambling code n")
    parser.add_argument("--frequency", type=float, default=2e-4, help="carrier offset, cycles per symbol")
    parser.add_argument("--snr", type=float, default=15.0, help="dB")
    parser.add_argument("--gap", type=float, default=0.3, help="share of three-cycle symbol spacings")
    parser.add_argument("--level", type=float, default=LEVEL, help="RMS of a symbol in counts")
    parser.add_argument("--phase-gain", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--freq-shift", type=int, default=None)
    args = parser.parse_args()

    # symbols as the frame tracker hands them over, with a lead-in in search
    rng = np.random.default_rng(args.seed)
    seed_state = dvbs2.x_seed(args.code)
    pieces = [np.exp(2j * np.pi * rng.random(LEAD))]
    index = [np.full(LEAD, 0xFFFF)]
    deliver = [np.zeros(LEAD, dtype=bool)]
    flags = [np.zeros(LEAD, dtype=np.int64)]
    for kind, short, pilots, cut in SCENARIOS[args.scenario]:
        frame = dvbs2.build_frame(dvbs2.make_pls(kind, short, pilots), seed_state, rng)
        length = frame.length
        positions = np.arange(length)
        last = length if cut is None else 90 + cut
        pieces.append(frame.symbols)
        index.append(positions)
        deliver.append((positions >= 90) & (positions < last))
        frame_flags = np.zeros(length, dtype=np.int64)
        frame_flags[90] |= 1
        if cut is None:
            frame_flags[length - 1] |= 2
        for position in range(90, length):
            if dvbs2.is_pilot_index(position, dvbs2.has_pilots(frame.pls)):
                frame_flags[position] |= 4
        flags.append(np.where(deliver[-1], frame_flags, 0))
    symbols = np.concatenate(pieces)
    index = np.concatenate(index)
    deliver = np.concatenate(deliver)
    flags = np.concatenate(flags)

    # carrier offset, phase, noise and the ADC scale
    count = len(symbols)
    n = np.arange(count)
    received = symbols * np.exp(1j * (2 * np.pi * args.frequency * n + 0.7)) * args.level
    sigma = args.level / np.sqrt(2.0 * 10.0 ** (args.snr / 10.0))
    received += rng.normal(0.0, sigma, count) + 1j * rng.normal(0.0, sigma, count)
    sym_i = np.clip(np.round(received.real), -2048, 2047).astype(np.int64).tolist()
    sym_q = np.clip(np.round(received.imag), -2048, 2047).astype(np.int64).tolist()
    spacing = np.where(rng.random(count) < args.gap, 3, 2)
    cycles = (np.cumsum(spacing) - spacing[0]).tolist()

    config = branch.Config(scramble_seed=seed_state, phase_gain=args.phase_gain, freq_shift=args.freq_shift)
    delivered, _port, reports, freq_trace = branch.phase_side(cycles, sym_i, sym_q, index, deliver, flags, config)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    count = len(cycles)

    # the files of a partition case that the phase unit needs
    write_hex(out / "cfg.hex", config.values(), 5)
    write_hex(out / "ontime.hex", [(cycles[k] << 24) | ((sym_i[k] & 0xFFF) << 12) | (sym_q[k] & 0xFFF)
                                    for k in range(count)], 12)
    write_hex(out / "frm.hex", [(cycles[k] << 24) | (int(deliver[k]) << 21) | (int(index[k] != 0xFFFF) << 20)
                                 | (int(flags[k]) << 16) | int(index[k]) for k in range(count)], 12)
    write_hex(out / "sym.hex", [(index_k << 48) | (flags_k << 40) | (weight << 32) | ((z_i & 0xFFF) << 12) | (z_q & 0xFFF)
                                 for _, index_k, flags_k, weight, z_i, z_q in delivered], 16)
    write_hex(out / "snr.hex", [(weight << 16) | (phase & 0xFFF) for _, weight, phase in reports], 6)
    write_hex(out / "meta.hex", [0, len(delivered), 0, len(reports)], 8)

    # frequency word in force for each symbol's advance
    words = []
    freq = 0
    updates = list(freq_trace)
    for k in range(count):
        while updates and updates[0][0] <= k:
            freq = updates.pop(0)[1]
        words.append(freq & 0xFFFFF)
    write_hex(out / "freq.hex", words, 5)

    print(f"{args.scenario}: {count} symbols, {len(delivered)} delivered, "
          f"{len(reports)} estimates, {len(freq_trace)} frequency updates")


if __name__ == "__main__":
    main()
