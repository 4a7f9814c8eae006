import os

import numpy as np

import branch
import casefiles
import defaults
import dvbs2
import stream
import top

APSK32_SHORT = dvbs2.make_pls(dvbs2.APSK32, 1, 1)
APSK32_NORMAL = dvbs2.make_pls(dvbs2.APSK32, 0, 1)
APSK16_SHORT = dvbs2.make_pls(dvbs2.APSK16, 1, 1)
PSK8_SHORT = dvbs2.make_pls(dvbs2.PSK8, 1, 1)
QPSK_SHORT = dvbs2.make_pls(dvbs2.QPSK, 1, 1)
DUMMY = dvbs2.make_pls(dvbs2.DUMMY, 0, 0)
RESERVED = dvbs2.make_pls(dvbs2.RESERVED, 1, 1, modcod=30)

CONTROL = 0x004
CARRIER_BLOCK = 0x100
NCO_STEP = 0x00
SCRAMBLE_SEED = 0x14
CONFIG_REGISTERS = dict(timing_gain=0x04, phase_gain=0x08, freq_shift=0x0C, sof_threshold=0x10)


class CarrierSpec:
    def __init__(self, frames, seed, code=0, start=600, antennas=None, config=None):
        self.frames = frames
        self.seed = seed
        self.code = code
        self.start = start
        self.antennas = antennas or [{}, {}]
        self.config = config or {}


class TopCase:
    def __init__(self, name, cycles, carriers, control=3):
        self.name = name
        self.cycles = cycles
        self.carriers = carriers
        self.control = control


ANTENNA_DEFAULTS = dict(snr_db=20.0, drift_ppm=200, frequency=6e-5, fraction=0.4,
                        phase_noise=5e-4)


def antenna(**options):
    merged = dict(ANTENNA_DEFAULTS)
    merged.update(options)
    return merged


TOP_CASES = [
    TopCase("workload", 76000, [
        CarrierSpec([APSK32_SHORT] * 13, 3000, code=0, start=700,
                    antennas=[antenna(fraction=0.2), antenna(lag_symbols=12, snr_db=17.0,
                                                               fraction=1.3, phase=1.1)]),
        CarrierSpec([QPSK_SHORT, PSK8_SHORT, APSK16_SHORT, DUMMY, APSK32_SHORT, QPSK_SHORT,
                     APSK16_SHORT, PSK8_SHORT, APSK32_SHORT, APSK32_SHORT], 3100, code=3,
                    start=7900,
                    antennas=[antenna(snr_db=16.0, drift_ppm=350, frequency=-7e-5, fraction=0.9),
                              antenna(lag_symbols=31, snr_db=19.0, drift_ppm=350,
                                      frequency=-7e-5, fraction=0.1, phase=2.0)]),
    ]),
    TopCase("lead_0_27", 58000, [
        CarrierSpec([APSK32_SHORT, APSK32_SHORT, APSK32_NORMAL, QPSK_SHORT, APSK32_SHORT], 3200,
                    antennas=[antenna(), antenna(lag_symbols=0, fraction=0.9, snr_db=18.0)]),
        CarrierSpec([APSK32_SHORT, APSK32_SHORT, APSK32_NORMAL, QPSK_SHORT, APSK32_SHORT], 3300,
                    code=1, antennas=[antenna(fraction=1.7), antenna(lag_symbols=27, snr_db=17.0)]),
    ]),
    TopCase("lead_513_1000", 60000, [
        CarrierSpec([APSK32_SHORT, APSK32_SHORT, APSK32_NORMAL, QPSK_SHORT, APSK32_SHORT], 3400,
                    antennas=[antenna(), antenna(lag_symbols=513, snr_db=18.0, fraction=1.2)]),
        CarrierSpec([APSK32_SHORT, APSK32_SHORT, APSK32_NORMAL, QPSK_SHORT, APSK32_SHORT], 3500,
                    code=2, antennas=[antenna(fraction=0.6),
                                      antenna(lag_symbols=1000, snr_db=17.0, fraction=1.5)]),
    ]),
    TopCase("late_and_blocked", 62000, [
        CarrierSpec([APSK32_SHORT] * 11, 3600,
                    antennas=[antenna(), antenna(lag_symbols=40, fraction=1.1, snr_db=18.0,
                                                 blockages_symbols=[(3302, 3602)])]),
        CarrierSpec([APSK32_SHORT] * 11, 3702, code=4,
                    antennas=[antenna(fraction=0.8, blockages_symbols=[(8700, 12000)]),
                              antenna(lag_symbols=20, snr_db=18.0, fraction=1.9,
                                      blockages_symbols=[(20000, 24000)])]),
    ]),
    TopCase("false_sof", 50000, [
        CarrierSpec([APSK32_SHORT] * 9, 3800,
                    antennas=[antenna(), antenna(lag_symbols=15, fraction=1.4, snr_db=2.0,
                                                 false_headers=[(3 * 3402 + 300, DUMMY, 5.0)])]),
        CarrierSpec([APSK32_SHORT] * 9, 3900, code=6,
                    antennas=[antenna(fraction=0.5), antenna(
                        lag_symbols=10, fraction=1.0, snr_db=2.0,
                        false_headers=[(3 * 3402 + 1100, APSK32_SHORT, 5.0)])]),
    ]),
    TopCase("lost_and_failed", 56000, [
        CarrierSpec([APSK32_SHORT] * 10, 4200,
                    antennas=[antenna(blockages_symbols=[(9000, 13500)]),
                              antenna(lag_symbols=22, fraction=1.6, snr_db=18.0,
                                      blockages_symbols=[(9100, 40000)])]),
        CarrierSpec([APSK32_SHORT] * 10, 4300, code=11,
                    antennas=[antenna(fraction=0.9),
                              antenna(lag_symbols=8, blockages_symbols=[(0, 40000)])]),
    ]),
    TopCase("carrier1_off", 30000, [
        CarrierSpec([APSK32_SHORT] * 6, 4400,
                    antennas=[antenna(), antenna(lag_symbols=9, fraction=1.2, snr_db=18.0)]),
        CarrierSpec([QPSK_SHORT] * 3, 4500, code=12,
                    antennas=[antenna(snr_db=16.0), antenna(lag_symbols=4, snr_db=16.0)]),
    ], control=1),
    # branch 1 leads. Branch 0 loses 40 PLS symbols of the QPSK frame, decided
    # by the tie rule, and is blocked later, so that carrier 0 runs on branch 1
    # alone. A burst over the start of one SOF of branch 1 makes it miss that
    # SOF alone. Branch 3 stays at 0.07 of the nominal level.
    TopCase("impaired", 70000, [
        CarrierSpec([APSK32_SHORT, APSK32_SHORT, QPSK_SHORT] + [APSK32_SHORT] * 10, 4600, code=7,
                    config=dict(phase_gain=0xF4),
                    antennas=[antenna(blanks_symbols=[(2 * 3402 + 36.5, 2 * 3402 + 76.5)],
                                      blockages_symbols=[(15600, 23000)]),
                              antenna(lag_symbols=-18, fraction=1.3, snr_db=18.0,
                                      bursts_symbols=[(8370 + 3 * 3402 - 2, 8370 + 3 * 3402 + 17, 1500.0)])]),
        CarrierSpec([APSK32_SHORT, APSK32_SHORT, RESERVED] + [APSK32_SHORT] * 10, 4700, code=9,
                    antennas=[antenna(fraction=0.7), antenna(lag_symbols=6, fraction=1.8, gain=0.07)]),
    ]),
    # branch 1 leads and is blocked, so that it comes back while out of the
    # set and is taken in by branch 0's pairing start. On carrier 1 branch 3
    # leads, and branch 2 sees a reserved header in place of the fourth
    # frame's and a dummy header 300 symbols later, so that it starts a
    # second frame while branch 3's frame is open and already paired.
    TopCase("second_start", 56000, [
        CarrierSpec([APSK32_SHORT] * 10, 5000,
                    antennas=[antenna(), antenna(lag_symbols=-25, fraction=1.2, snr_db=18.0,
                                                 blockages_symbols=[(9000, 14000)])]),
        CarrierSpec([APSK32_SHORT] * 10, 5100, code=14,
                    antennas=[antenna(fraction=0.6, false_headers=[(3 * 3402, RESERVED, 1.0),
                                                                   (3 * 3402 + 300, DUMMY, 1.0)]),
                              antenna(lag_symbols=-30, fraction=1.6, snr_db=18.0)]),
    ]),
]


def frames_and_points(carrier):
    frames = []
    points = []
    for frame in carrier.frames:
        kind = dvbs2.modulation(frame.pls >> 2)
        length = dvbs2.frame_length(frame.pls)
        if kind in (dvbs2.DUMMY, dvbs2.RESERVED):
            frames.append((0 << 32) | (length << 16) | frame.pls)
            continue
        table = dvbs2.constellation(kind)
        frames.append((len(frame.points) << 32) | (length << 16) | frame.pls)
        for number in frame.points:
            value = table[number]
            points.append((int(value.real < 0) << 7) | (int(value.imag < 0) << 6) | int(number))
    return frames, points


def generate(case, folder, verbose=True):
    os.makedirs(folder, exist_ok=True)
    columns = []
    outputs = []
    for c, spec in enumerate(case.carriers):
        carrier = stream.Carrier(spec.frames, spec.seed, code=spec.code)
        results = []
        for a, options in enumerate(spec.antennas):
            options = dict(options)
            adc_i, adc_q = stream.antenna_samples(carrier, case.cycles, spec.seed + 10 + a,
                                                  spec.start, **options)
            columns.append((adc_i, adc_q))
            if case.control >> c & 1:
                config = branch.Config(nco_step=stream.NCO_STEP,
                                       scramble_seed=carrier.scramble_seed, **spec.config)
                start = defaults.D_START
                results.append(branch.run_branch(adc_i[start:], adc_q[start:], config))
            else:
                results.append(None)
        if case.control >> c & 1:
            control, words, frames = top.run_carrier(results)
        else:
            control, words, frames = None, [], []
        outputs.append((carrier, results, control, words, frames))

    casefiles.write_adc(os.path.join(folder, "adc.hex"), columns)

    writes = []
    for c, (carrier, _, _, _, _) in enumerate(outputs):
        block = CARRIER_BLOCK + 0x40 * c
        writes.append(((block + NCO_STEP) << 32) | stream.NCO_STEP)
        writes.append(((block + SCRAMBLE_SEED) << 32) | carrier.scramble_seed)
        for name, value in sorted(case.carriers[c].config.items()):
            writes.append(((block + CONFIG_REGISTERS[name]) << 32) | value)
    writes.append((CONTROL << 32) | case.control)
    casefiles.write_lines(os.path.join(folder, "cfg.hex"), writes, 11)

    counts = [case.cycles]
    frame_lists = []
    point_lists = []
    for c, (carrier, _, _, words, _) in enumerate(outputs):
        casefiles.write_lines(os.path.join(folder, f"fec{c}.hex"), words, 8)
        counts.append(len(words))
        frame_words, points = frames_and_points(carrier)
        casefiles.write_lines(os.path.join(folder, f"frames{c}.hex"), frame_words, 12)
        casefiles.write_lines(os.path.join(folder, f"points{c}.hex"), points, 2)
        frame_lists.append(len(frame_words))
        point_lists.append(len(points))
    casefiles.write_lines(os.path.join(folder, "meta.hex"),
                          counts + frame_lists + point_lists + [defaults.D_START], 8)

    if verbose:
        for c, (carrier, results, control, words, frames) in enumerate(outputs):
            if control is None:
                print(f"top_{case.name} carrier {c}: off")
                continue
            locks = [[(k, v) for k, v in r.lock_events] for r in results]
            heads = [[(k, pls >> 2, length) for k, pls, length in r.reports] for r in results]
            print(f"top_{case.name} carrier {c}: {len(words)} words, lock {locks}")
            print(f"  headers {heads}")
            print(f"  control {[(t, a, what, p) for t, a, what, p in control.log]}")
            print(f"  frames read (base, modcod, L, words, complete) "
                  f"{[(b, p >> 2, l, n, done) for b, p, l, n, done in frames]}")
    return outputs
