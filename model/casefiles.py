import os

import numpy as np


def word(value, bits):
    return int(value) & ((1 << bits) - 1)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def pack_sample(adc_i, adc_q):
    return (np.asarray(adc_i, dtype=np.int64) & 0xFFF) << 12 | (np.asarray(adc_q, dtype=np.int64) & 0xFFF)


def write_adc(path, columns):
    """columns: list of (I, Q) arrays, branch 0 in the lowest bits."""
    digits = 6 * len(columns)
    packed = [pack_sample(i, q) for i, q in columns]
    with open(path, "w") as handle:
        for n in range(len(packed[0])):
            value = 0
            for b, column in enumerate(packed):
                value |= int(column[n]) << (24 * b)
            handle.write(f"{value:0{digits}x}\n")


def symbol_word(index, flags, weight, sym_i, sym_q):
    return (word(index, 16) << 48) | (word(flags, 3) << 40) | (word(weight, 5) << 32) \
        | (word(sym_i, 12) << 12) | word(sym_q, 12)


def write_branch_case(folder, config, adc_i, adc_q, result):
    os.makedirs(folder, exist_ok=True)
    write_adc(os.path.join(folder, "adc.hex"), [(adc_i, adc_q)])
    write_lines(os.path.join(folder, "cfg.hex"), config.values(), 5)

    symbols = [symbol_word(index, flags, weight, z_i, z_q)
               for _, index, flags, weight, z_i, z_q in result.symbols]
    write_lines(os.path.join(folder, "sym.hex"), symbols, 16)
    headers = [(length << 16) | pls for _, pls, length in result.reports]
    write_lines(os.path.join(folder, "hdr.hex"), headers, 8)
    reports = [(weight << 16) | word(phase, 12) for _, weight, phase in result.snr_reports]
    write_lines(os.path.join(folder, "snr.hex"), reports, 6)
    write_lines(os.path.join(folder, "meta.hex"),
                [result.samples, len(symbols), len(headers), len(reports)], 8)

    port = [(word(freq, 20) << 64) | (int(delivered) << 44) | symbol_word(index, flags, weight, z_i, z_q)
            for delivered, index, flags, weight, z_i, z_q, freq in result.port]
    write_lines(os.path.join(folder, "port.hex"), port, 21)

    cycles = result.cycles
    ontime = [(word(c, 24) << 24) | (word(i, 12) << 12) | word(q, 12)
              for c, i, q in zip(cycles, result.ontime_i, result.ontime_q)]
    write_lines(os.path.join(folder, "ontime.hex"), ontime, 12)

    lock = np.zeros(len(cycles), dtype=np.int64)
    for k, value in result.lock_events:
        lock[k:] = value
    first = cycles[0] if cycles else 0
    frame = []
    for k in range(len(cycles)):
        tracked = result.index[k] >= 0
        value = (word(cycles[k] - first, 24) << 24) | (int(lock[k]) << 22) \
            | (int(result.deliver[k]) << 21) | (int(tracked) << 20) \
            | (int(result.flags[k]) << 16) | (int(result.index[k]) & 0xFFFF if tracked else 0)
        frame.append(value)
    write_lines(os.path.join(folder, "frm.hex"), frame, 12)
