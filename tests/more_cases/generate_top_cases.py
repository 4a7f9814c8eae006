#!/usr/bin/env python3
"""Writes the project's own top cases into tests/cases, in the form of the model's top cases.

Every folder is written by the reference model (the partitions' model on the case's samples, then the alignment
control and combiner), as model/generate_cases.py writes the others, and must not be edited by hand. The top
bench runs them with the sign-off's extra bench runs (signoff/sicuani_demod.checks.toml), each case aimed at a
behaviour of the alignment control that the other cases leave untested:

top_restart_backlog
    In each carrier one branch rejects a frame (a reserved header) and leaves, so the other counts alone. Two
    missed SOFs in a row then drop the other's lock at index 25 of the next frame while the combiner still has
    about 60 positions of its previous frame to read, and the first branch, found again at that frame's SOF,
    joins alone about 90 cycles later. The read must finish those positions before it moves to the join's
    first position, and the cut that the join makes must leave them alone.

top_false_pair
    In each carrier branch 0 sees a reserved header in place of its fourth frame's and a valid header of the
    same MODCOD 300 symbols later, so its second start falls while branch 1's frame is open and already paired
    with the rejected one. That start is provisional and must not pair again: if it did, branch 0 would count
    symbols 300 positions off.

top_apb_reset_backlog
    Carrier 1 takes the join of top_restart_backlog at its third frame, and carrier 0's frames are placed so
    that the top bench's APB reset (test reset_apb) turns both carriers off while carrier 1's read still
    drains the positions before that join. After the carriers are on again the combiner must start from the
    new joins, with no restart left over from before the off.

top_weak_antenna
    Impairments of every kind on both carriers, with antenna 1 of carrier 1 (partition 3) at 9.6 dB, so that
    its SOF correlations lie near the threshold. The parameters were drawn at random once and are written
    out here.

top_long_frames
    Carrier 0 carries QPSK normal frames with pilots (33,282 symbols). Antenna 1 trails antenna 0 by 488 symbols,
    pairs with it at the first frame that both track and is blocked for good from the middle of that frame. It
    leaves the set when its header of the next frame, decoded from noise, gives another length, and later loses
    lock. Antenna 0 goes on alone, and when it starts its third frame the read, held back by antenna 1 until it
    left, is still about 420 positions short of that frame's first data symbol. The read must finish the second
    frame and go on into the third, since antenna 0's slots still hold those positions. Carrier 1 is off.

Run from the repository root: python3 tests/more_cases/generate_top_cases.py
"""
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dvbs2  # noqa: E402
import topcases  # noqa: E402
from topcases import APSK32_SHORT, QPSK_SHORT, RESERVED, CarrierSpec, TopCase, antenna  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases")
L = 3402  # symbols of a short 32APSK frame with pilots
QPSK_NORMAL = dvbs2.make_pls(dvbs2.QPSK, 0, 1)
NORMAL_LENGTH = dvbs2.frame_length(QPSK_NORMAL)


def sof_bursts(frame):
    """Noise over the SOFs of frames frame - 1 and frame, so that the tracker misses both."""
    return [((frame - 1) * L - 2, (frame - 1) * L + 17, 1500.0), (frame * L - 2, frame * L + 17, 1500.0)]


def restart_backlog():
    # the join alone at the fifth frame; antenna 1 of each carrier leads by 20 symbols
    j = 5
    return TopCase("restart_backlog", 50000, [
        CarrierSpec([APSK32_SHORT] * 12, 7000, start=600, antennas=[
            antenna(bursts_symbols=sof_bursts(j)),
            antenna(lag_symbols=-20, fraction=0.9, snr_db=18.0, false_headers=[((j - 1) * L, RESERVED, 1.0)])]),
        CarrierSpec([APSK32_SHORT] * 12, 7100, code=3, start=600, antennas=[
            antenna(fraction=0.6, false_headers=[((j - 1) * L, RESERVED, 1.0)]),
            antenna(lag_symbols=-20, fraction=1.4, snr_db=18.0, bursts_symbols=sof_bursts(j))]),
    ])


def false_pair():
    headers = [(3 * L, RESERVED, 1.0), (3 * L + 300, APSK32_SHORT, 1.0)]
    return TopCase("false_pair", 45000, [
        CarrierSpec([APSK32_SHORT] * 12, 7400, start=600, antennas=[
            antenna(false_headers=headers),
            antenna(lag_symbols=-30, fraction=1.6, snr_db=18.0)]),
        CarrierSpec([APSK32_SHORT] * 12, 7500, code=5, start=600, antennas=[
            antenna(fraction=0.6, false_headers=headers),
            antenna(lag_symbols=-30, fraction=1.6, snr_db=18.0)]),
    ])


def apb_reset_backlog():
    # Carrier 0 is blocked for its first frame, and its start symbol sets where its FEC words stand when the
    # bench's reset_apb test asserts rst_apb_n. Starts of 1,200 to 1,240 put the carriers' off inside carrier 1's
    # drain on the RTL of release 1.9 (starts 1,180 and 1,260 miss it); 1,220 is the middle.
    j = 3
    blocked = [(0, L)]
    return TopCase("apb_reset_backlog", 45000, [
        CarrierSpec([APSK32_SHORT] * 12, 7200, start=1220, antennas=[
            antenna(blockages_symbols=blocked),
            antenna(lag_symbols=12, fraction=0.9, snr_db=18.0, blockages_symbols=blocked)]),
        CarrierSpec([APSK32_SHORT] * 12, 7300, code=3, start=600, antennas=[
            antenna(fraction=0.6, false_headers=[((j - 1) * L, RESERVED, 1.0)]),
            antenna(lag_symbols=45, fraction=1.4, snr_db=18.0, bursts_symbols=sof_bursts(j))]),
    ])


def weak_antenna():
    q, p8, a16, a32, d, r = 19, 51, 75, 99, 0, 123  # PLS codes: QPSK, 8PSK, 16APSK, 32APSK short, dummy, reserved
    return TopCase("weak_antenna", 45000, [
        CarrierSpec([a32, a32, a32, q, a32, d, a32, a32, d, a32, q, q, a32, a32, a32, a32], 74189, code=3, start=3550,
                    antennas=[
                        antenna(snr_db=16.38205415986733, drift_ppm=350, fraction=1.6618053046781338,
                                phase=1.8148788345047802,
                                blockages_symbols=[(9721, 12721), (12992, 13142)],
                                false_headers=[(10206, r, 1.0), (20412, q, 1.0)]),
                        antenna(snr_db=10.618098224677436, drift_ppm=350, fraction=1.7009242151505768,
                                phase=4.50811104350705,
                                lag_symbols=-31, blockages_symbols=[(15826, 15976), (17572, 17972)])]),
        CarrierSpec([a32, a32, a32, a32, d, a16, a16, a32, p8, a32, q, a32, q, a32, a16, a32], 98177, code=7,
                    start=3030, antennas=[
                        antenna(snr_db=18.46350963445071, drift_ppm=0, fraction=0.41222215496912606,
                                phase=3.582720571846686,
                                blockages_symbols=[(15449, 15849)]),
                        antenna(snr_db=9.575083439688868, drift_ppm=0, fraction=0.9345812290028068,
                                phase=4.08408842300575,
                                lag_symbols=565, blockages_symbols=[(11156, 11306), (11955, 13155)],
                                false_headers=[(23814, r, 1.0)])]),
    ])


def long_frames():
    # both antennas acquire on the tail of frame 0 and track from frame 1
    blocked = [(NORMAL_LENGTH * 3 // 2, 4 * NORMAL_LENGTH)]
    return TopCase("long_frames", 150000, [
        CarrierSpec([QPSK_NORMAL] * 4, 7600, start=NORMAL_LENGTH - 1000, antennas=[
            antenna(),
            antenna(lag_symbols=488, fraction=1.2, blockages_symbols=blocked)]),
        CarrierSpec([QPSK_SHORT] * 3, 7700, code=2, antennas=[
            antenna(snr_db=16.0),
            antenna(lag_symbols=4, snr_db=16.0)]),
    ], control=1)


CASES = [restart_backlog, false_pair, apb_reset_backlog, weak_antenna, long_frames]


def main():
    only = sys.argv[1] if len(sys.argv) > 1 else ""
    for make in CASES:
        case = make()
        if only not in case.name:
            continue
        folder = os.path.join(OUTPUT, "top_" + case.name)
        shutil.rmtree(folder, ignore_errors=True)
        topcases.generate(case, folder)


if __name__ == "__main__":
    main()
