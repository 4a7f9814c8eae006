import itertools
import math

import dvbs2

WEIGHT_TABLE = [int(math.floor(4096 / (1 + 2 ** (-d / 4)) + 0.5)) for d in range(-31, 32)]

PAIRING_WINDOW = 768
REMOVAL_MARGIN = 960
BUFFER_DEPTH = 1024


def combine(first, second):
    """Weighted sum of two stored symbols (index, flags, weight, I, Q)."""
    n = WEIGHT_TABLE[31 + first[2] - second[2]]
    value_i = (n * first[3] + (4096 - n) * second[3]) >> 12
    value_q = (n * first[4] + (4096 - n) * second[4]) >> 12
    return value_i, value_q


def fifo_word(flags, pls, value_i, value_q):
    word_flags = (flags & 3) | ((pls >> 2) << 2) | (((pls >> 1) & 1) << 7)
    return (word_flags << 24) | ((value_q & 0xFFF) << 12) | (value_i & 0xFFF)


def ahead(later, earlier):
    """How far one position is ahead of another, as a 16-bit difference from -32,768 to 32,767."""
    return (later - earlier + 32768) % 65536 - 32768


def reaches(first, length, position):
    """Whether a sweep from first, length positions long beyond it, has written a slot that the position shares."""
    return length >= BUFFER_DEPTH - 1 or (position - first) % BUFFER_DEPTH <= length


class Interval:
    def __init__(self, first, symbols):
        self.first = first
        self.until = None
        self.symbols = symbols

    def covers(self, position):
        return position >= self.first and (self.until is None or position <= self.until)


class BranchState:
    def __init__(self):
        self.in_set = False
        self.base = None
        self.open = False
        self.paired = False
        self.written = None
        self.first = None
        self.previous_first = None
        self.previous_written = None
        self.earlier_highest = None
        self.gone_back = False
        self.frame_symbols = {}
        self.intervals = []
        self.reported = None

    def join(self, start):
        self.in_set = True
        self.intervals.append(Interval(start, dict(self.frame_symbols)))

    def leave(self):
        self.in_set = False
        latest = self.intervals[-1]
        latest.until = self.written if self.written is not None else latest.first - 1

    def start_frame(self, base):
        # the previous sweep becomes an earlier one, and the current sweep the previous one
        if self.previous_first is not None:
            self.fold(self.previous_first, self.previous_written)
        if self.first is not None and self.written is not None:
            self.previous_first = self.first
            self.previous_written = self.written
        self.first = base + 90

        # a later frame of the branch unwrites what its latest interval holds from the frame's first position on
        self.base = base
        self.frame_symbols = {}
        if self.in_set:
            symbols = self.intervals[-1].symbols
            for position in [p for p in symbols if p >= base + 90]:
                del symbols[position]

    def write(self, position, symbol):
        self.written = position
        self.frame_symbols[position] = symbol
        if self.in_set:
            self.intervals[-1].symbols[position] = symbol

    def fold(self, first, last):
        """The previous sweep joins the earlier sweeps. One that lies wholly behind their highest position leaves it,
        and marks them as gone back, since its writes below that position can reach slots that the highest cannot
        show. A sweep that reaches every slot and does not lie behind clears the mark."""
        highest = self.earlier_highest
        length = (last - first) % 65536
        behind = highest is not None and (highest - first) % 65536 > length and \
            not 1 <= (first - highest) % 65536 <= 32767 and not 1 <= (last - highest) % 65536 <= 32767
        if behind:
            self.gone_back = True
            return
        self.earlier_highest = last
        if length >= BUFFER_DEPTH - 1:
            self.gone_back = False

    def overwritten(self, position):
        """The slot rule: whether the branch's slot of the position may hold a later write than its symbol there."""
        if self.written is None:
            return False
        # the current sweep wrote the position
        length = (self.written - self.first) % 65536
        lead = (self.written - position) % 65536
        if lead <= length:
            return lead >= BUFFER_DEPTH
        # a position of the latest interval that the branch has not written yet is waited for
        latest = self.intervals[-1] if self.intervals else None
        if self.in_set and latest is not None and latest.until is None and latest.covers(position) and \
                position not in latest.symbols:
            return False
        if reaches(self.first, length, position):
            return True
        # the previous sweep
        if self.previous_first is not None:
            length = (self.previous_written - self.previous_first) % 65536
            lead = (self.previous_written - position) % 65536
            if lead <= length:
                return lead >= BUFFER_DEPTH
            if reaches(self.previous_first, length, position):
                return True
        # the earlier sweeps
        if self.gone_back:
            return True
        return self.earlier_highest is not None and \
            BUFFER_DEPTH <= (self.earlier_highest - position) % 65536 <= 32767

    def counts(self, position):
        if self.overwritten(position):
            return False
        return any(interval.covers(position) for interval in self.intervals)

    def counts_open(self, position):
        return self.in_set and position >= self.intervals[-1].first

    def stored(self, position):
        for interval in reversed(self.intervals):
            if interval.covers(position) and position in interval.symbols:
                return interval.symbols[position]
        return None


class Carrier:
    """Alignment control and combiner of one carrier.

    Positions are unbounded integers. The slot rule and the read's compares with a waiting join take 16-bit
    differences.
    """

    def __init__(self):
        self.next_base = 0
        self.branches = [BranchState(), BranchState()]
        self.frames = {}
        self.latest = None
        self.log = []

        # combiner
        self.cycle = -1
        self.waiting = None
        self.position = None
        self.base = None
        self.taken_up = False
        self.started = False
        self.last_read = None
        self.count = 0
        self.words = []
        self.frames_read = []
        self.reads = []

    def drop_from(self, start):
        """What either branch wrote from start on belongs to a frame that no report counted, so every closed
        interval and earlier run stops counting there."""
        for branch in self.branches:
            kept = []
            for interval in branch.intervals:
                if interval.until is not None:
                    if interval.first >= start:
                        continue
                    interval.until = min(interval.until, start - 1)
                kept.append(interval)
            branch.intervals = kept

    def join_afresh(self, time, a, what, start, joining):
        self.drop_from(start)
        for branch in joining:
            branch.join(start)
        self.waiting = start
        self.log.append((time, a, what, start))

    def in_set_count(self):
        return sum(branch.in_set for branch in self.branches)

    def first_symbol(self, a, time):
        mine = self.branches[a]
        other = self.branches[1 - a]
        pairs = other.open and not other.paired
        base = other.base if pairs else self.next_base
        if mine.base == base and base not in self.frames:
            self.drop_from(base + 90)
            self.log.append((time, a, "restarts at own base", base + 90))
        mine.start_frame(base)
        mine.open = True
        mine.reported = None
        mine.paired = pairs
        if pairs:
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
                self.join_afresh(time, a, "both join", base + 90, [mine, other])
        elif mine.in_set:
            pass
        elif self.in_set_count() == 0:
            self.join_afresh(time, a, "joins alone", base + 90, [mine])
        else:
            self.log.append((time, a, "provisional", base + 90))

    def symbol(self, a, time, index, flags, weight, value_i, value_q):
        mine = self.branches[a]
        other = self.branches[1 - a]
        if index == 90:
            self.first_symbol(a, time)
        if mine.base is None:
            return
        position = mine.base + index
        mine.write(position, (index, flags, weight, value_i, value_q))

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
            self.latest = mine.base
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

    def move(self, position, complete=False):
        if self.taken_up:
            length, pls = self.frames[self.base]
            self.frames_read.append((self.base, pls, length, self.count, complete))
        self.position = position
        self.base = position - 90
        self.taken_up = False
        self.count = 0

    def next_frame(self):
        length, _ = self.frames[self.base]
        self.move(self.base + length + 90, complete=True)

    def step(self, cycle):
        """One cycle of the combiner, on the events of cycle - 2 and before. Returns whether anything changed."""
        changed = False
        join = self.waiting
        if join is not None and self.position is not None and ahead(self.position, join) >= 0:
            self.waiting = join = None
            changed = True
        later = join is not None and self.position is not None and ahead(join, self.position) > 0

        # move to a join until the first move
        if not self.started and join is not None:
            self.move(join)
            self.started = True
            return True
        if self.position is None:
            return changed

        # take up the frame
        frame = self.frames.get(self.base)
        if not self.taken_up:
            if frame is not None:
                self.taken_up = True
                return True
            if later:
                self.move(join)
                return True
            return changed

        # skip a dummy frame
        length, pls = frame
        if dvbs2.modulation(pls >> 2) == dvbs2.DUMMY:
            self.next_frame()
            return True

        # abandon the frame for the latest counted one, or else for a later join
        position = self.position
        counting = [branch for branch in self.branches if branch.counts(position)]
        if not counting:
            if self.latest is not None and self.latest != self.base:
                self.log.append((cycle, None, "abandons for the latest frame", position))
                self.move(self.latest + 90)
                return True
            if later:
                self.log.append((cycle, None, "abandons for a join", position))
                self.move(join)
                return True
            return changed

        # read
        stored = [branch.stored(position) for branch in counting]
        if None in stored or self.last_read == cycle - 1:
            return changed
        flags = stored[0][1]
        if not flags & 4:
            if len(stored) == 1:
                value_i, value_q = stored[0][3], stored[0][4]
            else:
                value_i, value_q = combine(*stored)
            self.words.append(fifo_word(flags, pls, value_i, value_q))
            self.count += 1
        mask = sum(1 << a for a, branch in enumerate(self.branches) if branch in counting)
        self.reads.append((cycle, position, mask))
        self.last_read = cycle
        self.started = True
        if position + 1 < self.base + length:
            self.position = position + 1
        else:
            self.next_frame()
        return True

    def advance(self, until=None):
        """Steps the combiner through cycle until, or while anything changes. A cycle that changes nothing and
        follows one without a read leaves the combiner as it is until the next event is seen."""
        while until is None or self.cycle < until:
            cycle = self.cycle + 1
            changed = self.step(cycle)
            self.cycle = cycle
            if not changed and self.last_read != cycle - 1:
                if until is None:
                    break
                self.cycle = until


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
    for time, group in itertools.groupby(events, key=lambda event: event[0]):
        # the combiner sees a cycle's events two cycles later
        carrier.advance(time + 1)
        for _, _, a, event in group:
            if event[0] == "symbol":
                carrier.symbol(a, time, *event[1:])
            elif event[0] == "report":
                carrier.report(a, time, event[1], event[2])
            else:
                carrier.lock_lost(a, time)
    carrier.advance()
    return carrier, carrier.words, carrier.frames_read
