#!/usr/bin/env python3
"""Writes the top case top_rejoin, in the form of tests/cases/top_*, into the folder given.

In both carriers a branch leaves and rejoins before the combiner has read every position that it wrote before it
left, and must still count for those positions. The partitions are the reference model's, on the samples of the
case, as in every top case.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import topcases  # noqa: E402
from topcases import APSK32_SHORT, RESERVED, CarrierSpec, TopCase, antenna  # noqa: E402

LENGTH = 3402
# the frame in which the rejoining branch leaves; frame 1 is the first that the branches lock on
FRAME = 4
START = FRAME * LENGTH

# Carrier 0: branch 0 leads by 120 symbols. A header echo with a reserved MODCOD stands in for the header of its
# fourth frame, so branch 0 rejects that frame at index 190 and leaves before branch 1's SOF can pair the frame.
# A second echo, whose SOF ends 11 symbols after the rejection, gives a false start whose first symbol pairs with
# branch 1's frame while the combiner waits for that frame's report: branch 0 rejoins in the frame that it left.
# Carrier 1: branch 3 rejects the third frame and leaves, so branch 2 counts it alone. A burst over the third SOF
# and an echo one symbol after the fourth frame's start make branch 2 miss two SOFs in a row, so that its lock
# falls at index 25 of the fourth frame, and the echo's SOF hits at the next symbol. The set is empty when branch 3
# joins alone at the fourth frame, and branch 2's false start pairs with it while the combiner is still short of
# the end of the third frame.
CASE = TopCase("rejoin", 40000, [
    CarrierSpec([APSK32_SHORT] * 9, 6000, start=600, antennas=[
        antenna(false_headers=[(START, RESERVED, 1.0), (START + 176, RESERVED, 1.0)]),
        antenna(lag_symbols=120, fraction=0.9, snr_db=18.0)]),
    CarrierSpec([APSK32_SHORT] * 9, 6100, code=3, start=600, antennas=[
        antenna(fraction=0.6, bursts_symbols=[(START - LENGTH - 2, START - LENGTH + 17, 1500.0)],
                false_headers=[(START + 1, RESERVED, 1.0)]),
        antenna(fraction=1.4, snr_db=18.0, false_headers=[(START - LENGTH, RESERVED, 1.0)])]),
])


def main():
    topcases.generate(CASE, sys.argv[1])


if __name__ == "__main__":
    main()
