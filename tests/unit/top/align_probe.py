#!/usr/bin/env python3
import argparse
import importlib
import os
import random
import sys
import time
import traceback

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
BUFFER_DEPTH = 1024
HEADER_DECISION = 190
LOST_AT = 25

dvbs2 = None
top = None
align_events = None


def load(folder):
    """Imports the model from a folder ahead of the project's. align_events puts the project's model first on the
    path as it loads, so the model's own modules are imported before it."""
    global dvbs2, top, align_events
    sys.path.insert(0, os.path.abspath(folder))
    dvbs2 = importlib.import_module("dvbs2")
    top = importlib.import_module("top")
    sys.path.insert(1, HERE)
    align_events = importlib.import_module("align_events")


class Drift:
    """Slots that take a third cycle: a rate common to both antennas, and a spell in which one antenna drifts
    from it."""

    def __init__(self, common, spacing=0, first=0, last=0):
        self.common = common
        self.spacing = spacing
        self.first = first
        self.last = last

    def __contains__(self, slot):
        if self.common and slot % self.common == 0:
            return True
        return bool(self.spacing) and self.first <= slot < self.last and slot % self.spacing == 0

    def __str__(self):
        common = f"1/{self.common}" if self.common else "none"
        if not self.spacing:
            return common
        return f"{common}, 1/{self.spacing} over slots {self.first} to {self.last}"


def wrong_pls(draw, avoid):
    """A PLS code that a header decoded from data or with bit errors can give, of another length."""
    while True:
        modcod = draw.randrange(29)
        short = int(draw.random() < 0.75)
        pls = (modcod << 2) | (short << 1) | draw.randrange(2)
        if dvbs2.frame_length(pls) != avoid:
            return pls


def name_of(pls):
    kind = dvbs2.modulation(pls >> 2)
    if kind in (dvbs2.DUMMY, dvbs2.RESERVED):
        return kind
    return f"{kind}-{'s' if pls & 2 else 'n'}{'p' if pls & 1 else ''}"


def transmitted(draw, body, stretch):
    shorts = [align_events.APSK32_SHORT, align_events.QPSK_SHORT, align_events.PSK8_SHORT,
              align_events.APSK16_SHORT, align_events.DUMMY]
    normals = [align_events.QPSK_NORMAL, align_events.QPSK_NORMAL, align_events.APSK32_NORMAL]
    frames = []
    start = 0
    for n in range(body + stretch):
        pls = draw.choice(normals) if n < body and draw.random() < 0.15 else draw.choice(shorts)
        length = dvbs2.frame_length(pls)
        frames.append((start, length, pls))
        start += length
    return frames


class Tracker:
    """One antenna's frame tracker over the transmitted frames, as plan entries in time order.

    In the stretch from frame calm on, a clean antenna acquires the first SOF that it can and then tracks every
    frame, a quiet one goes to search at its next allowed miss and finds nothing more, and a steady one tracks
    as the clean one does."""

    def __init__(self, frames, calm, role, draw, prompt=0.0, loss=0.07):
        self.draw = draw
        self.entries = []
        self.events = []
        self.cursor = LOST_AT
        index = 0
        locked = False
        since = 0
        while index < len(frames):
            start, length, pls = frames[index]
            quiet = index >= calm

            # search
            if not locked:
                if start + LOST_AT < self.cursor or (quiet and role == "quiet"):
                    index += 1
                    continue
                lost = self.entries and self.entries[-1][3] in ("lose", "reject")
                if not quiet and lost and draw.random() < prompt and start + LOST_AT > self.cursor + 60:
                    self.false_start(self.cursor + draw.randrange(60))
                    continue
                roll = 0.0 if quiet else draw.random()
                if roll < 0.7:
                    outcome = 0.0 if quiet else draw.random()
                    if outcome < 0.85:
                        self.add(start, length, pls, "acquire", "acquire")
                        locked = True
                        since = 0
                    elif outcome < 0.95:
                        self.reject(start, "acquire, reject")
                    else:
                        self.wrong(start, length, "acquire, wrong length")
                    index += 1
                elif roll < 0.9 and start + LOST_AT > self.cursor:
                    hit = draw.randrange(self.cursor, start + LOST_AT)
                    if draw.random() < 0.6:
                        hit = min(hit, self.cursor + draw.randrange(60))
                    self.false_start(hit)
                else:
                    self.cursor = start + LOST_AT + 1
                    index += 1
                continue

            # locked on frame index
            event = "track"
            if quiet:
                event = "lose" if role == "quiet" else "track"
            else:
                roll = draw.random()
                if roll < loss:
                    event = "lose"
                elif roll < loss + 0.05:
                    event = "reject"
                elif roll < loss + 0.08:
                    event = "wrong"

            # a second missed SOF in a row needs a tracked frame after the acquisition
            if event == "lose" and since < 1:
                event = "track"
            if event == "track":
                self.add(start, length, pls, "track", None)
                since += 1
            elif event == "lose":
                self.entries.append((start, LOST_AT + 1, pls, "lose"))
                self.events.append(f"lose {start}")
                self.cursor = start + LOST_AT + 1
                locked = False
            elif event == "reject":
                self.reject(start, "reject")
                locked = False
            else:
                self.wrong(start, length, "wrong length")
                locked = False
            index += 1

    def add(self, start, length, pls, mode, event):
        self.entries.append((start, length, pls, mode))
        if event:
            self.events.append(f"{event} {start} {name_of(pls)}")

    def reject(self, start, event):
        self.entries.append((start, HEADER_DECISION + 1, align_events.RESERVED, "reject"))
        self.events.append(f"{event} {start}")
        self.cursor = start + HEADER_DECISION + 1

    def false_start(self, hit):
        start = hit - LOST_AT
        if self.draw.random() < 0.75:
            self.reject(start, "false start, reject")
        else:
            self.wrong(start, None, "false start")

    def wrong(self, start, avoid, event):
        # wrong length, then a garbage frame
        pls = wrong_pls(self.draw, avoid)
        length = dvbs2.frame_length(pls)
        self.add(start, length, pls, "track", event)
        start += length
        if self.draw.random() < 0.35:
            self.reject(start, "reject")
            return
        pls = wrong_pls(self.draw, None)
        length = dvbs2.frame_length(pls)
        self.add(start, length, pls, "track", "garbage")
        start += length
        self.entries.append((start, LOST_AT + 1, align_events.APSK32_SHORT, "lose"))
        self.events.append(f"lose {start}")
        self.cursor = start + LOST_AT + 1

    def tracked(self):
        return {entry[:3] for entry in self.entries if entry[3] in ("acquire", "track")}

    def losses(self):
        return [start + (LOST_AT if mode == "lose" else HEADER_DECISION)
                for start, _, _, mode in self.entries if mode in ("lose", "reject")]

    def plan(self):
        # an earlier entry keeps the slots that the next one's index 0 to 24 would take
        return list(reversed(self.entries)) or [(0, 10, align_events.APSK32_SHORT, "lose")]


class Sequence:
    def __init__(self, seed, number):
        self.name = f"seed {seed} sequence {number}"
        draw = random.Random(f"{seed}/{number}")
        body = draw.randrange(3, 9)
        stretch = draw.randrange(5, 7)
        clean = draw.randrange(2)
        roles = ["clean", "clean"]
        roles[1 - clean] = draw.choice(["steady", "quiet"])
        seeds = [draw.randrange(1 << 30) for _ in range(4)]

        # a pressed sequence keeps the antennas within the pairing window near the top rate, and its leading
        # antenna often finds a false start soon after a loss, so that the read lags the writes the most
        pressed = draw.random() < 0.5
        leading = draw.randrange(2)
        if pressed:
            lead = draw.randrange(500, 768)
            common = draw.choice([0, 0, 500])
        else:
            lead = draw.choice([draw.randrange(50), draw.randrange(768), draw.randrange(1501)])
            common = draw.choice([0, 0, 3, 5, 11, 40, 500])
        restless = [(0.8, 0.2) if pressed and a == leading else (0.0, 0.07) for a in range(2)]

        # plans that settle before the last frames
        while True:
            frames = transmitted(random.Random(seeds[0]), body, stretch)
            trackers = [Tracker(frames, body, roles[a], random.Random(seeds[1 + a]), *restless[a])
                        for a in range(2)]
            settled = frames[-4][0] + LOST_AT + 1
            if all(frame in trackers[clean].tracked() for frame in frames[-4:]) and \
                    all(entry[:3] in frames or entry[0] + entry[1] <= settled
                        for tracker in trackers for entry in tracker.entries):
                break
            stretch += 3
        self.last = {frame[0] for frame in frames[-2:]}

        # rates and stalls
        spells = [(0, 0, 0), (0, 0, 0)]
        if draw.random() < (0.3 if pressed else 0.6):
            spacing = draw.randrange(400, 5000)
            if not pressed:
                spacing = draw.choice([5, 7, 11, 40, spacing])
            first = draw.randrange(frames[body][0])
            spells[draw.randrange(2)] = (spacing, first, first + 2 * spacing * draw.randrange(100, 1000))
        calm_from = frames[body][0]
        self.branches = []
        self.notes = []
        for a in range(2):
            tracker = trackers[a]
            drift = Drift(common, *spells[a])
            lag = 0 if a == leading else lead
            held = [entry for entry in tracker.entries
                    if entry[3] in ("acquire", "track") and entry[0] + entry[1] < calm_from]
            stalls = []
            while held and draw.random() < 0.35 and len(stalls) < 2:
                start, length, _, _ = draw.choice(held)
                stalls.append((draw.randrange(start + 200, start + length - 10), draw.randrange(50, 1400)))

            # a trailing antenna that stalls until the other loses its frame 830 to 959 symbols ahead, short of
            # the removal margin, holds the read back from the other's next writes
            for slot in trackers[1 - a].losses() if lag else []:
                stall = slot - draw.randrange(830, 960)
                if draw.random() < (0.9 if pressed else 0.4) and slot - stall > lag and \
                        any(start + 200 <= stall < start + length - 10 for start, length, _, _ in held):
                    stalls.append((stall, slot - stall - lag + draw.randrange(100, 600)))
            branch = align_events.Branch(40 + 2 * lag, tracker.plan(), seeds[3] + a, stalls=stalls,
                                         extra_cycles=drift)
            self.branches.append(branch)
            self.notes.append(f"antenna {a} ({roles[a]}): lag {lag}, drift {drift}, stalls {stalls}, "
                              f"{'; '.join(tracker.events) or 'silent'}")
        listing = " ".join(f"{start}:{name_of(pls)}" for start, _, pls in frames)
        self.notes.insert(0, ("pressed, " if pressed else "") + "frames " + listing)


class Probe:
    """Shadow buffers of one carrier and the checks of its reads."""

    def __init__(self, sequence):
        self.sequence = sequence
        self.slot_of = [{cycle: slot for slot, cycle in enumerate(branch.slot_cycles)}
                        for branch in sequence.branches]
        self.shadow = [[None] * BUFFER_DEPTH for _ in range(2)]
        self.serial = 0
        self.time = None
        self.deciding = None
        self.carrier = None
        self.reads = 0
        self.unsafe = []
        self.excluded = {}
        self.guarded = set()
        self.counted = []

    def attach(self, carrier):
        self.carrier = carrier
        for a, branch in enumerate(carrier.branches):
            self.hook(a, branch)
        symbol, report, step = carrier.symbol, carrier.report, carrier.step

        def probed_symbol(a, time, *fields):
            self.time = time
            symbol(a, time, *fields)

        def probed_report(a, time, pls, length):
            base = carrier.branches[a].base
            known = base in carrier.frames
            report(a, time, pls, length)
            if base is not None and not known and base in carrier.frames:
                self.counted.append((time, a, base, self.slot_of[a][time] - HEADER_DECISION))

        def probed_step(cycle):
            reads = len(carrier.reads)
            self.deciding = cycle
            changed = step(cycle)
            self.deciding = None
            if len(carrier.reads) > reads:
                self.check_read(*carrier.reads[-1])
            return changed

        carrier.symbol, carrier.report, carrier.step = probed_symbol, probed_report, probed_step

    def hook(self, a, branch):
        write, counts = branch.write, branch.counts

        def probed_write(position, symbol):
            write(position, symbol)
            self.serial += 1
            self.shadow[a][position % BUFFER_DEPTH] = (position, symbol, self.serial, self.time)

        def probed_counts(position):
            result = counts(position)
            if not result and self.deciding is not None:
                self.check_exclusion(a, branch, position)
            return result

        branch.write, branch.counts = probed_write, probed_counts

    def holds(self, a, position, symbol):
        held = self.shadow[a][position % BUFFER_DEPTH]
        return held is not None and held[0] == position and held[1] == symbol

    def check_read(self, cycle, position, mask):
        self.reads += 1
        for a, branch in enumerate(self.carrier.branches):
            if not mask >> a & 1:
                continue
            symbol = branch.stored(position)
            if symbol is not None and self.holds(a, position, symbol):
                continue
            held = self.shadow[a][position % BUFFER_DEPTH]
            if symbol is None:
                what = "the model has no stored symbol"
            elif held is None:
                what = "the slot was never written"
            elif held[0] != position:
                what = f"the slot holds position {held[0]} (write {held[2]}, cycle {held[3]})"
            else:
                what = f"the slot holds a later write of the position (write {held[2]}, cycle {held[3]})"
            self.unsafe.append(f"{self.sequence.name}: read at cycle {cycle} of position {position}, "
                               f"branch {a}: {what}")

    def check_exclusion(self, a, branch, position):
        key = (a, position)
        if key in self.excluded or key in self.guarded or \
                not any(interval.covers(position) for interval in branch.intervals):
            return
        symbol = branch.stored(position)
        if symbol is None:
            return
        if not self.holds(a, position, symbol):
            self.guarded.add(key)
            return
        held = self.shadow[a][position % BUFFER_DEPTH]
        self.excluded[key] = (f"{self.sequence.name}: cycle {self.deciding}, position {position}, "
                              f"branch {a} (write {held[2]}, cycle {held[3]})")

    def stop(self, frames_read):
        """Why the read did not reach the stretch's last frames, or None."""
        bases = {base for _, _, base, start in self.counted if start in self.sequence.last}
        carrier = self.carrier
        if not bases:
            return f"{self.sequence.name}: no report of the last two frames counted"
        if any(entry[4] and entry[0] in bases for entry in frames_read):
            return None
        last = carrier.reads[-1] if carrier.reads else None
        complete = [entry[0] for entry in frames_read if entry[4]]
        return (f"{self.sequence.name}: the read stops at position {carrier.position} with the last frames at "
                f"{sorted(bases)}, last read {last}, last complete frame at "
                f"{complete[-1] if complete else None}, {len(carrier.words)} words")


def run(sequence):
    probe = Probe(sequence)
    model = top.Carrier

    def probed():
        carrier = model()
        probe.attach(carrier)
        return carrier

    top.Carrier = probed
    try:
        carrier, _, frames_read = top.run_carrier(sequence.branches)
    finally:
        top.Carrier = model
    return probe, carrier, frames_read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sequences", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--strict", action="store_true", help="fail on over-exclusions as well")
    parser.add_argument("--model", default=os.path.join(HERE, "..", "..", "..", "model"),
                        help="folder of the reference model, put first on the path")
    parser.add_argument("--only", type=int, help="run this sequence of the seed alone")
    parser.add_argument("--verbose", action="store_true", help="print each sequence's plan and the model's log")
    options = parser.parse_args()
    load(options.model)

    began = time.time()
    numbers = [options.only] if options.only is not None else range(options.sequences)
    reads = 0
    guarded = 0
    guarding = 0
    unsafe = []
    unsafe_count = 0
    excluded = []
    excluding = 0
    stops = []
    errors = []
    for number in numbers:
        name = f"seed {options.seed} sequence {number}"
        try:
            sequence = Sequence(options.seed, number)
            probe, carrier, frames_read = run(sequence)
            stop = probe.stop(frames_read)
        except Exception:
            errors.append(f"{name}: {traceback.format_exc().strip().splitlines()[-1]}")
            if options.verbose:
                traceback.print_exc()
            continue
        reads += probe.reads
        guarded += len(probe.guarded)
        guarding += bool(probe.guarded)
        unsafe += probe.unsafe
        unsafe_count += bool(probe.unsafe)
        excluded += list(probe.excluded.values())
        excluding += bool(probe.excluded)
        if stop:
            stops.append(stop)
        if options.verbose:
            print(name)
            for note in sequence.notes:
                print("  " + note)
            print(f"  {probe.reads} reads, {len(carrier.words)} words, "
                  f"{sum(1 for entry in frames_read if entry[4])} complete frames, counted "
                  f"{[(base, a) for _, a, base, _ in probe.counted]}")
            for entry in carrier.log:
                print(f"  log {entry}")

    # summary
    for line in errors + unsafe[:5] + excluded[:5] + stops[:5]:
        print(line)
    run_count = len(numbers) - len(errors)
    print(f"safety: {len(unsafe)} of {reads} reads took a slot that no longer held the symbol ({unsafe_count} of "
          f"{run_count} sequences), and {guarded} positions in {guarding} sequences were kept off overwritten slots")
    print(f"exactness: {len(excluded)} over-exclusions in {excluding} sequences"
          f"{'' if options.strict else ' (findings)'}")
    print(f"liveness: {len(stops)} of {run_count} sequences stop short of the last frames")
    if errors:
        print(f"{len(errors)} sequences could not be run")
    failed = errors or unsafe or stops or (options.strict and excluded)
    print(f"PROBE {'FAIL' if failed else 'PASS'} ({len(numbers)} sequences, seed {options.seed}, "
          f"{time.time() - began:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
