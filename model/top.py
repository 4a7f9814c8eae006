import math

import dvbs2

WEIGHT_TABLE = [int(math.floor(4096 / (1 + 2 ** (-d / 4)) + 0.5)) for d in range(-31, 32)]

PAIRING_WINDOW = 768
REMOVAL_MARGIN = 960


def combine(first, second):
    """Weighted sum of two stored symbols (index, flags, weight, I, Q)."""
    n = WEIGHT_TABLE[31 + first[2] - second[2]]
    value_i = (n * first[3] + (4096 - n) * second[3]) >> 12
    value_q = (n * first[4] + (4096 - n) * second[4]) >> 12
    return value_i, value_q


def fifo_word(flags, pls, value_i, value_q):
    word_flags = (flags & 3) | ((pls >> 2) << 2) | (((pls >> 1) & 1) << 7)
    return (word_flags << 24) | ((value_q & 0xFFF) << 12) | (value_i & 0xFFF)


class BranchState:
    def __init__(self):
        self.in_set = False
        self.base = None
        self.open = False
        self.paired = False
        self.written = None
        self.index = None
        self.intervals = []
        self.symbols = {}
        self.last_written = None
        self.reported = None

    def join(self, start):
        self.in_set = True
        self.intervals.append([start, None])

    def leave(self):
        self.in_set = False
        if self.intervals and self.intervals[-1][1] is None:
            until = self.written if self.written is not None else self.intervals[-1][0] - 1
            self.intervals[-1][1] = until

    def counts(self, position):
        for start, until in self.intervals:
            if position >= start and (until is None or position <= until):
                return True
        return False

    def counts_open(self, position):
        return bool(self.intervals) and self.intervals[-1][1] is None \
            and position >= self.intervals[-1][0]


class Carrier:
    """Alignment control and combiner of one carrier.

    Positions are kept as unbounded integers, because every decision depends
    only on differences that stay far below the 16-bit range.
    """

    def __init__(self):
        self.next_base = 0
        self.branches = [BranchState(), BranchState()]
        self.frames = {}
        self.restarts = []
        self.log = []

    def drop_from(self, start):
        """A join alone or of both branches starts a frame at a base that no counted report has passed, so what
        either branch wrote from there on belongs to another frame and stops counting."""
        for branch in self.branches:
            kept = []
            for first, until in branch.intervals:
                if first >= start:
                    continue
                kept.append([first, until if until is None or until < start else start - 1])
            branch.intervals = kept

    def in_set_count(self):
        return sum(branch.in_set for branch in self.branches)

    def first_symbol(self, a, time):
        mine = self.branches[a]
        other = self.branches[1 - a]
        if other.open and not other.paired:
            base = other.base
            mine.paired = True
            other.paired = True
            if mine.in_set != other.in_set:
                if not mine.in_set:
                    start = base + 90
                    if other.written is not None:
                        start = max(start, other.written + 1)
                    mine.join(start)
                    self.log.append((time, a, "joins paired", start))
                else:
                    other.join(base + 90)
                    self.log.append((time, 1 - a, "joins paired", base + 90))
            elif not mine.in_set:
                self.drop_from(base + 90)
                mine.join(base + 90)
                other.join(base + 90)
                self.restarts.append(base + 90)
                self.log.append((time, a, "both join", base + 90))
        elif mine.in_set:
            base = self.next_base
            mine.paired = False
        elif self.in_set_count() == 0:
            base = self.next_base
            mine.paired = False
            self.drop_from(base + 90)
            mine.join(base + 90)
            self.restarts.append(base + 90)
            self.log.append((time, a, "joins alone", base + 90))
        else:
            base = self.next_base
            mine.paired = False
            self.log.append((time, a, "provisional", base + 90))
        mine.base = base
        mine.open = True
        mine.reported = None

    def symbol(self, a, time, index, flags, weight, value_i, value_q):
        mine = self.branches[a]
        other = self.branches[1 - a]
        if index == 90:
            self.first_symbol(a, time)
        if mine.base is None:
            return
        position = mine.base + index
        mine.written = position
        mine.index = index
        mine.symbols[position] = (index, flags, weight, value_i, value_q)

        if mine.open and index >= 90 + PAIRING_WINDOW:
            mine.open = False
            if mine.in_set and not mine.paired and other.in_set:
                other.leave()
                self.log.append((time, 1 - a, "leaves, no pairing SOF", other.written))

        if mine.in_set and other.in_set:
            target = position - REMOVAL_MARGIN
            if other.counts_open(target) and (other.written is None or other.written < target):
                other.leave()
                self.log.append((time, 1 - a, "leaves, removal margin", other.written))

    def report(self, a, time, pls, length):
        mine = self.branches[a]
        other = self.branches[1 - a]
        mine.reported = length
        if length == 0:
            mine.open = False
        if not mine.in_set or mine.base is None:
            return
        if length == 0:
            mine.leave()
            self.log.append((time, a, "leaves, rejected frame", mine.written))
            return
        known = self.frames.get(mine.base)
        if known is None:
            self.frames[mine.base] = (length, pls)
            self.next_base = mine.base + length
            # a report that the paired branch gave before it joined is held to the counted length too
            if other.in_set and other.paired and other.base == mine.base and \
                    other.reported not in (None, 0, length):
                other.leave()
                self.log.append((time, 1 - a, "leaves, other length", other.written))
        elif known[0] != length:
            mine.leave()
            self.log.append((time, a, "leaves, other length", mine.written))

    def lock_lost(self, a, time):
        mine = self.branches[a]
        mine.open = False
        if mine.in_set:
            mine.leave()
            self.log.append((time, a, "leaves, lock lost", mine.written))

    def combine_words(self):
        """FIFO words in order, as far as the run's symbols determine them."""
        words = []
        frames_out = []
        if not self.restarts:
            return words, frames_out
        restarts = sorted(set(self.restarts))
        position = restarts[0]
        base = position - 90
        while True:
            frame = self.frames.get(base)
            if frame is None:
                later = [r for r in restarts if r - 90 > base]
                if not later:
                    break
                position = later[0]
                base = position - 90
                continue
            length, pls = frame
            dummy = dvbs2.modulation(pls >> 2) == dvbs2.DUMMY
            complete = True
            stopped = False
            count = 0
            while position < base + length:
                counting = [branch for branch in self.branches if branch.counts(position)]
                if not counting:
                    complete = False
                    break
                if any(position not in branch.symbols for branch in counting):
                    stopped = True
                    break
                stored = [branch.symbols[position] for branch in counting]
                flags = stored[0][1]
                if not dummy and not flags & 4:
                    if len(stored) == 1:
                        value_i, value_q = stored[0][3], stored[0][4]
                    else:
                        value_i, value_q = combine(*stored)
                    words.append(fifo_word(flags, pls, value_i, value_q))
                    count += 1
                position += 1
            if stopped:
                break
            frames_out.append((base, pls, length, count, complete))
            if complete:
                base += length
                position = base + 90
            else:
                later = [r for r in restarts if r > position]
                if not later:
                    break
                position = later[0]
                base = position - 90
        return words, frames_out


def run_carrier(results):
    """results: the two branch results of one carrier, on one time base."""
    events = []
    for a, result in enumerate(results):
        if result is None:
            continue
        cycles = result.cycles
        for k, index, flags, weight, value_i, value_q in result.symbols:
            events.append((cycles[k], 1, a, ("symbol", index, flags, weight, value_i, value_q)))
        for k, pls, length in result.reports:
            events.append((cycles[k], 2, a, ("report", pls, length)))
        for k, value in result.lock_events:
            if value == 0:
                events.append((cycles[k], 0, a, ("lock", 0)))
    events.sort(key=lambda event: (event[0], event[2], event[1]))
    carrier = Carrier()
    for time, _, a, event in events:
        if event[0] == "symbol":
            carrier.symbol(a, time, *event[1:])
        elif event[0] == "report":
            carrier.report(a, time, event[1], event[2])
        else:
            carrier.lock_lost(a, time)
    words, frames = carrier.combine_words()
    return carrier, words, frames
