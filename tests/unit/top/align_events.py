#!/usr/bin/env python3
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import dvbs2  # noqa: E402
import top  # noqa: E402

APSK32_SHORT = dvbs2.make_pls(dvbs2.APSK32, 1, 1)
APSK32_NORMAL = dvbs2.make_pls(dvbs2.APSK32, 0, 1)
QPSK_SHORT = dvbs2.make_pls(dvbs2.QPSK, 1, 1)
PSK8_SHORT = dvbs2.make_pls(dvbs2.PSK8, 1, 0)
APSK16_SHORT = dvbs2.make_pls(dvbs2.APSK16, 1, 1)
QPSK_NORMAL = dvbs2.make_pls(dvbs2.QPSK, 0, 1)
DUMMY = dvbs2.make_pls(dvbs2.DUMMY, 0, 0)
RESERVED = (30 << 2) | 0b11


# plan entries are (start, length, pls, mode): the symbol slot of index 0, the
# frame length, the PLS code and what the branch makes of it
#   track    delivers index 90 to L - 1 and reports at index 190
#   acquire  the same, and sts_lock rises with the report
#   reject   delivers index 90 to 189, reports L = 0 and drops sts_lock
#   lose     delivers nothing and drops sts_lock at index 25
#   early_reject  as reject, but at index 120, which the partition's interface never does
#   drop_after_header  as acquire with the length of its PLS code, but sts_lock falls again at index 191 and
#            nothing more is delivered, which the partition's interface never does either
# a stall holds a locked branch's symbol clock for a number of slots, after
# which it goes on with the next index
class Branch:
    """Outputs of one partition, in the form that the reference model takes."""

    def __init__(self, first_cycle, plan, seed, stalls=(), extra_cycles=()):
        self.cycles = []
        self.slot_cycles = []
        self.symbols = []
        self.reports = []
        self.lock_events = []
        self.outputs = {}
        draw = random.Random(seed)
        weight = draw.randrange(32)
        end = max(start + length for start, length, _, _ in plan)
        frames = {}
        for start, length, pls, mode in plan:
            for slot in range(start, start + length):
                frames[slot] = (slot - start, length, pls, mode)
        cycle = first_cycle
        locked = False
        pauses = dict(stalls)
        for slot in range(end):
            cycle += 2 + (slot in extra_cycles) + 2 * pauses.get(slot, 0)
            self.slot_cycles.append(cycle)
            if slot not in frames:
                continue
            index, length, pls, mode = frames[slot]
            k = len(self.cycles)
            self.cycles.append(cycle)
            output = {}
            if mode == "lose" and index == 25 and locked:
                self.lock_events.append((k, 0))
                locked = False
            if mode == "lose":
                output["lock"] = locked
                self.outputs[cycle] = output
                continue
            if mode == "drop_after_header" and index > 190:
                if index == 191 and locked:
                    self.lock_events.append((k, 0))
                    locked = False
                output["lock"] = locked
                self.outputs[cycle] = output
                continue
            rejecting = mode in ("reject", "early_reject")
            decision = 120 if mode == "early_reject" else 190
            deliver = index >= 90 and not (rejecting and index >= decision)
            if slot % 1476 == 0:
                weight = draw.randrange(32)
            if deliver:
                kind = dvbs2.modulation(pls >> 2)
                pilot = kind != dvbs2.DUMMY and dvbs2.is_pilot_index(index, bool(pls & 1))
                flags = int(index == 90) | (int(index == length - 1) << 1) | (int(pilot) << 2)
                value_i = draw.randrange(-2048, 2048)
                value_q = draw.randrange(-2048, 2048)
                self.symbols.append((k, index, flags, weight, value_i, value_q))
                output["symbol"] = (index, flags, weight, value_i, value_q)
            if index == decision:
                reported = 0 if rejecting else length
                if mode == "drop_after_header":
                    reported = dvbs2.frame_length(pls)
                self.reports.append((k, pls, reported))
                output["report"] = (pls, reported)
                if rejecting:
                    if locked:
                        self.lock_events.append((k, 0))
                    locked = False
                else:
                    locked = True
            output["lock"] = locked
            self.outputs[cycle] = output


def frames_from(start, plan):
    """Plan entries for frames back to back from a slot."""
    entries = []
    for pls, mode in plan:
        length = dvbs2.frame_length(pls)
        entries.append((start, length, pls, mode))
        start += length
    return entries


def line(output):
    """One antenna's outputs in 80 bits: [74] symbol slot, [73] valid, [72:57] index, [56:54] flags,
    [53:49] weight, [48:37] I, [36:25] Q, [24] lock, [23] header valid, [22:16] PLS, [15:0] frame length."""
    value = 0
    if output is None:
        return value
    if output.get("slot"):
        value |= 1 << 74
    if "symbol" in output:
        index, flags, weight, value_i, value_q = output["symbol"]
        value |= 1 << 73 | index << 57 | flags << 54 | weight << 49
        value |= (value_i & 0xFFF) << 37 | (value_q & 0xFFF) << 25
    if output.get("lock"):
        value |= 1 << 24
    if "report" in output:
        pls, length = output["report"]
        value |= 1 << 23 | pls << 16 | length
    elif "decision" in output:
        pls, length = output["decision"]
        value |= pls << 16 | length
    return value


# With partition timing, a lock change or header report leaves 6 cycles ahead of its symbol and the last
# decision stays on sts_pls and sts_frame_len. The older cases give both in the symbol's line instead.
def columns(branch, cycles, partition):
    lead = 6 if partition else 0
    status = {cycle - lead: output for cycle, output in branch.outputs.items()}
    slots = set(branch.slot_cycles)
    values = []
    held = {"lock": False}
    for cycle in range(cycles):
        output = {"slot": cycle in slots}
        if "symbol" in branch.outputs.get(cycle, {}):
            output["symbol"] = branch.outputs[cycle]["symbol"]
        if cycle in status:
            held["lock"] = status[cycle].get("lock", False)
            if "report" in status[cycle]:
                output["report"] = status[cycle]["report"]
                if partition:
                    held["decision"] = status[cycle]["report"]
        output.update({key: value for key, value in held.items() if key not in output})
        values.append(line(output))
    return values


# Without partition timing a line carries the lock and report of its own symbol. The control takes a report that
# passes with its frame's symbol of index 190 all the same, but it delays a lock change, and a report that rejects
# its frame, by 6 cycles, so it takes them 6 cycles after their line. The model is given them there, so that its
# read timing is the control's.
def status_late(branch):
    seen = copy.copy(branch)
    late = sorted({k for k, _, length in branch.reports if length == 0} | {k for k, _ in branch.lock_events})
    seen.cycles = branch.cycles + [branch.cycles[k] + 6 for k in late]
    places = {k: len(branch.cycles) + n for n, k in enumerate(late)}
    seen.reports = [(places[k] if length == 0 else k, pls, length) for k, pls, length in branch.reports]
    seen.lock_events = [(places[k], value) for k, value in branch.lock_events]
    return seen


def cut(branch, end):
    """What the carrier sees of a branch before the cycle at which it is turned off."""
    part = copy.copy(branch)
    part.symbols = [entry for entry in branch.symbols if branch.cycles[entry[0]] < end]
    part.reports = [entry for entry in branch.reports if branch.cycles[entry[0]] < end]
    part.lock_events = [entry for entry in branch.lock_events if branch.cycles[entry[0]] < end]
    part.outputs = {cycle: output for cycle, output in branch.outputs.items() if cycle < end}
    return part


# Bit 79 of a line turns the carrier off while it is set. The carrier takes the lines before the first such line.
# The partitions go on until they are reset and are fresh from the line given as the fourth entry of meta.hex.
# A case with listed set is a miss that the README lists: the file listed_miss names it, and the Makefile reports
# the case's failure as listed instead of stopping. A case with earlier_runs set fails unless the largest numbers of
# live earlier runs that the bench counts on the two branches are those given. A case with runs_at_off set fails
# unless the control still holds an earlier run when the carrier is cleared, its gate then stays closed for some
# edges, and a branch joins after the carrier is on again.
def write_case(folder, name, branches, tail=3000, partition=False, restart=None, listed=None, earlier_runs=None,
               runs_at_off=False):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    flag = os.path.join(path, "runs_at_off")
    if runs_at_off:
        open(flag, "w").close()
    elif os.path.exists(flag):
        os.remove(flag)
    marker = os.path.join(path, "listed_miss")
    if listed is not None:
        with open(marker, "w") as out:
            out.write(listed + "\n")
    elif os.path.exists(marker):
        os.remove(marker)
    bound = os.path.join(path, "earlier_runs.hex")
    if earlier_runs is not None:
        with open(bound, "w") as out:
            out.write("".join(f"{count:08x}\n" for count in earlier_runs))
    elif os.path.exists(bound):
        os.remove(bound)
    seen = [branch if partition else status_late(branch) for branch in branches]
    runs = [seen]
    off = range(0)
    resume = 0
    off_cycle = None
    if restart is not None:
        off_cycle, off_length, later = restart
        runs = [[cut(branch, off_cycle) for branch in seen],
                [branch if partition else status_late(branch) for branch in later]]
        off = range(off_cycle - 1, off_cycle - 1 + off_length)
        resume = off_cycle + off_length + 50
        assert min(min(branch.outputs) for branch in later) > resume + 6
    cycles = max(max(branch.outputs) for branch in runs[-1]) + tail
    lines = [columns(branch, cycles, partition) for branch in branches]
    if restart is not None:
        after = [columns(branch, cycles, partition) for branch in later]
        for a in range(2):
            lines[a] = lines[a][:resume] + after[a][resume:]
    with open(os.path.join(path, "events.hex"), "w") as events:
        for cycle in range(cycles):
            first = lines[0][cycle] | (cycle in off) << 79
            events.write(f"{lines[1][cycle]:020x}{first:020x}\n")
    results = [top.run_carrier(run) for run in runs]
    words = [word for _, run_words, _ in results for word in run_words]
    with open(os.path.join(path, "words.hex"), "w") as out:
        for word in words:
            out.write(f"{word:08x}\n")
    # The carrier's first run makes no read from the cycle after carrier_on falls. Each read is {cycle, position,
    # branches counted}.
    timing = os.path.join(path, "reads.hex")
    if all(hasattr(carrier, "reads") for carrier, _, _ in results):
        with open(timing, "w") as out:
            for number, (carrier, _, _) in enumerate(results):
                for cycle, position, counted in carrier.reads:
                    if number == 0 and off_cycle is not None and cycle >= off_cycle:
                        continue
                    out.write(f"{cycle:08x}{position & 0xFFFF:04x}{counted:02x}\n")
    elif os.path.exists(timing):
        os.remove(timing)
    with open(os.path.join(path, "meta.hex"), "w") as out:
        out.write(f"{cycles:08x}\n{len(words):08x}\n{len(results[0][1]):08x}\n{resume:08x}\n")
    for number, (carrier, run_words, frames) in enumerate(results):
        label = name if len(results) == 1 else f"{name} run {number + 1}"
        print(f"{label}: {cycles} cycles, {len(run_words)} words, "
              f"{sum(1 for f in frames if f[4])} complete frames, log {[entry[2] for entry in carrier.log]}")


def main():
    if sys.argv[1] == "--beyond":
        beyond_cases(sys.argv[2])
        return
    folder = sys.argv[1]
    mixed = [APSK32_SHORT, QPSK_SHORT, DUMMY, PSK8_SHORT, APSK16_SHORT, APSK32_SHORT]

    # leads within and beyond the window, over a normal frame and a short one
    for lead in (0, 27, 513, 1000):
        plan = [(APSK32_SHORT, "acquire"), (APSK32_NORMAL, "track"), (QPSK_SHORT, "track"),
                (APSK32_SHORT, "track")]
        first = Branch(40, frames_from(0, plan), 10 + lead)
        second = Branch(40 + 2 * lead, frames_from(0, plan), 20 + lead)
        write_case(folder, f"lead_{lead}", [first, second])

    # antenna 0 leads by 100 with both ways of lagging, and a mix of frames with a dummy
    plan = [(mixed[0], "acquire")] + [(pls, "track") for pls in mixed[1:]]
    write_case(folder, "mixed", [Branch(40, frames_from(0, plan), 31),
                                 Branch(240, frames_from(0, plan), 32, extra_cycles=range(0, 30000, 7))])
    write_case(folder, "antenna_one_leads", [Branch(300, frames_from(0, plan), 33),
                                             Branch(40, frames_from(0, plan), 34)])

    # one branch locks a frame late
    late = [(APSK32_SHORT, "lose"), (APSK32_SHORT, "acquire"), (QPSK_SHORT, "track"), (APSK32_SHORT, "track")]
    both = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (QPSK_SHORT, "track"), (APSK32_SHORT, "track")]
    write_case(folder, "late_lock", [Branch(40, frames_from(0, both), 41),
                                     Branch(90, frames_from(0, late), 42)])

    # a branch loses lock in mid-stream and locks again two frames later
    lost = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "lose"),
            (APSK32_SHORT, "lose"), (APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")]
    steady = [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 5
    write_case(folder, "relock_zero", [Branch(40, frames_from(0, lost), 51),
                                       Branch(80, frames_from(0, steady), 52)])
    write_case(folder, "relock_one", [Branch(80, frames_from(0, steady), 53),
                                      Branch(40, frames_from(0, lost), 54)])

    # both lose lock, and only antenna 1 recovers
    down = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "lose"),
            (APSK32_SHORT, "lose"), (APSK32_SHORT, "lose")]
    up = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "lose"),
          (APSK32_SHORT, "lose"), (APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")]
    write_case(folder, "one_recovers", [Branch(40, frames_from(0, down), 61),
                                        Branch(60, frames_from(0, up), 62)])

    # power-up with antenna 1 failed
    write_case(folder, "one_failed", [Branch(40, frames_from(0, steady), 71),
                                      Branch(40, [(0, 10, APSK32_SHORT, "lose")], 72)])

    # a false start of frame on the antenna outside the set, with a dummy frame's length
    false_start = [(1500, 3330, DUMMY, "acquire"), (1500 + 3330, 3402, APSK32_SHORT, "track")]
    write_case(folder, "false_dummy", [Branch(40, frames_from(0, steady[:4]), 81),
                                       Branch(40, false_start, 82)])

    # a branch that stops delivering without losing lock, until the lead passes the removal margin
    write_case(folder, "stall", [Branch(40, frames_from(0, steady), 91),
                                 Branch(60, frames_from(0, steady), 92, stalls=[(5000, 1200)])])
    write_case(folder, "short_stall", [Branch(40, frames_from(0, steady), 93),
                                       Branch(60, frames_from(0, steady), 94, stalls=[(5000, 600)])])

    # a reserved MODCOD rejected in mid-stream, on one branch and then on both
    rejected = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (RESERVED, "reject"),
                (APSK32_SHORT, "lose"), (APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")]
    write_case(folder, "reject_one", [Branch(40, frames_from(0, rejected), 101),
                                      Branch(70, frames_from(0, steady), 102)])
    both_rejected = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (RESERVED, "reject"),
                     (APSK32_SHORT, "lose"), (APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")]
    write_case(folder, "reject_both", [Branch(40, frames_from(0, both_rejected), 103),
                                       Branch(70, frames_from(0, both_rejected), 104)])

    # random plans: leads that drift, lost and rejected frames, stalls and short frames
    for seed in range(6):
        draw = random.Random(1000 + seed)
        kinds = [APSK32_SHORT, QPSK_SHORT, PSK8_SHORT, APSK16_SHORT, DUMMY, APSK32_SHORT]
        frames = [draw.choice(kinds) for _ in range(7)]
        branches = []
        for a in range(2):
            plan = []
            locked = False
            for pls in frames:
                roll = draw.random()
                if not locked:
                    mode = "acquire" if roll < 0.6 else "lose"
                elif roll < 0.1:
                    mode = "lose"
                elif roll < 0.15:
                    mode = "reject"
                else:
                    mode = "track"
                locked = mode in ("acquire", "track")
                plan.append((RESERVED if mode == "reject" else pls, mode))
            entries = []
            start = 0
            for pls, (told, mode) in zip(frames, plan):
                entries.append((start, dvbs2.frame_length(pls), told, mode))
                start += dvbs2.frame_length(pls)
            lead = draw.randrange(0, 1100)
            drift = draw.choice([5, 7, 11, 1000000])
            stalls = [(draw.randrange(3000, 20000), draw.randrange(100, 1400))] if draw.random() < 0.4 else []
            branches.append(Branch(40 + 2 * lead, entries, 2000 + 10 * seed + a, stalls=stalls,
                                   extra_cycles=range(0, 60000, drift)))
        write_case(folder, f"random_{seed}", branches)

    # the remaining cases give the partition's output timing

    # antenna 1 joins a frame of antenna 0 between two of its symbols that are three cycles apart
    second = Branch(90, frames_from(0, late), 111)
    join = second.cycles[second.symbols[0][0]]
    slot = Branch(40, frames_from(0, both), 112).cycles.index(join - 2) + 1
    write_case(folder, "join_after_gap", [Branch(40, frames_from(0, both), 112, extra_cycles=[slot]), second],
               partition=True)

    # antenna 0 rejects a paired frame and finds a false start of frame inside antenna 1's pairing window
    again = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    again += [(6804, 300, RESERVED, "reject")]
    again += frames_from(7104, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "track")])
    write_case(folder, "sof_after_reject", [Branch(40, again, 121), Branch(40, frames_from(0, steady), 122)],
               partition=True)

    # Antenna 1 trails by 700 symbols and joins alone on a false start of frame while the combiner still reads
    # antenna 0's last frame, and then the carrier goes off. A CONTROL bit cleared and set in back-to-back writes
    # holds carrier_on low for 9 cycles at 115 MHz, and here that clears the carrier for a single cycle.
    ahead = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "track"), (APSK32_SHORT, "lose"),
             (APSK32_SHORT, "lose")]
    behind = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    behind += [(6804, 2800, APSK32_SHORT, "lose")]
    behind += frames_from(9604, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    trailing = Branch(1440, behind, 132)
    off_cycle = trailing.cycles[9604 + 90] + 150
    for name, off_length in (("restart_short_off", 9), ("restart_long_off", 100)):
        later = [Branch(off_cycle + off_length + 100, frames_from(0, both[:3]), 133),
                 Branch(off_cycle + off_length + 160, frames_from(0, both[:3]), 134)]
        write_case(folder, name, [Branch(40, frames_from(0, ahead), 131), trailing], partition=True,
                   restart=(off_cycle, off_length, later))

    # The carrier goes off in the cycle after antenna 1's first report, with both branches locked and the combiner
    # still idle, so the report is in the control's delay lines when the shortest drain and stop begin. The lines
    # must be empty, or cleared, by the last edge that the gate lets through.
    plan = [(mixed[0], "acquire")] + [(pls, "track") for pls in mixed[1:]]
    lagging = Branch(240, frames_from(0, plan), 32, extra_cycles=range(0, 30000, 7))
    off_cycle = lagging.cycles[lagging.reports[0][0]] + 1
    off_length = 100
    later = [Branch(off_cycle + off_length + 100, frames_from(0, both[:3]), 135),
             Branch(off_cycle + off_length + 160, frames_from(0, both[:3]), 136)]
    write_case(folder, "off_locked", [Branch(40, frames_from(0, plan), 31), lagging],
               restart=(off_cycle, off_length, later))

    # antenna 0's false start is rejected at its index 190 (cycle 422, index 189 at cycle 420), and antenna 1's true
    # first symbol comes a cycle before or after index 189, so that both pair the false frame
    true_frames = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    for first_cycle in (419, 421):
        late = first_cycle % 2
        second = Branch(first_cycle - 182 - late, true_frames, 182, extra_cycles=[0] if late else [])
        assert second.cycles[90] == first_cycle
        write_case(folder, f"reject_pair_{first_cycle}", [Branch(40, [(0, 191, RESERVED, "reject")], 181), second],
                   partition=True)

    # Antenna 0 trails by exactly 100 symbols, so its first symbol pairs antenna 1's frame in the cycle at which
    # antenna 1's report of that frame counts. Antenna 0 must forget its report of its previous frame, whose length
    # differs, by then, or it leaves the set.
    plan = [(APSK32_SHORT, "acquire"), (QPSK_SHORT, "track"), (APSK32_SHORT, "track"), (PSK8_SHORT, "track"),
            (APSK32_SHORT, "track")]
    write_case(folder, "pair_at_report_100", [Branch(240, frames_from(0, plan), 301),
                                              Branch(40, frames_from(0, plan), 302)], partition=True)

    rejoin_cases(folder)
    close_joins_case(folder)
    long_cases(folder)
    stale_cases(folder)
    lengths_case(folder)
    bound_case(folder, "rejoin_at_bound", 0)
    bound_case(folder, "bound_plus_14", 14)
    bound_case(folder, "bound_plus_16", 16)
    restart_case(folder)
    overwrite_cases(folder)
    same_base_case(folder)
    earlier_highest_case(folder)
    long_frames_case(folder)
    quiet_read_case(folder)
    long_trailing_cases(folder)
    far_false_start_cases(folder)
    reject_at_pairing_case(folder)
    uncounted_start_case(folder)


def false_start(plan, lost, hit, pls, mode):
    """Plan entries for a tracker that returns to search at slot lost and hits a false SOF at slot hit.

    The false frame's index 25 falls on slot hit. Its entry goes first, so that the entry of the frame lost at
    slot lost (its index 0 to lost - start) overwrites the slots that the false frame's index 0 to 24 would take.
    """
    start, _, lost_pls, lost_mode = plan.pop()
    entries = [(hit - 25, dvbs2.frame_length(pls) or 300, pls, mode), (start, lost - start + 1, lost_pls, lost_mode)]
    return plan + entries


# A branch that leaves and rejoins while the combiner has not yet read every position that it wrote before it
# left. The specification keeps the branch counting for those positions, as the reference model does with its
# list of intervals. Every branch delivers a symbol every two cycles.
def rejoin_cases(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    steady = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 4)
    again = frames_from(3 * length, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])

    # Antenna 0 leads by 120 symbols. The header of its third frame decodes as a reserved MODCOD, so it delivers
    # index 90 to 189 and leaves with the report, before antenna 1's SOF can pair that frame. Its tracker hits a
    # false SOF at the frame's index 201, and the false frame's first symbol pairs with antenna 1's frame while the
    # combiner still waits for that frame's report: antenna 0 rejoins in the frame that it left, and the positions
    # of its index 90 to 189 up to antenna 1's last written one count for it in the model but not in the control.
    plan = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    plan = false_start(plan + [(2 * length, length, RESERVED, "reject")], 2 * length + 190, 2 * length + 201,
                       RESERVED, "reject") + again
    write_case(folder, "rejoin_within_frame", [Branch(40, plan, 141), Branch(280, steady, 142)])

    # Antennas in step. Antenna 1 missed its second frame's SOF and misses the third's, so its lock falls at that
    # frame's index 25, and it hits a false SOF at the next symbol. The false frame's first symbol pairs with
    # antenna 0's open frame while the combiner is still some positions short of the end of the second frame,
    # which antenna 1 wrote whole.
    plan = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "lose")])
    plan = false_start(plan, 2 * length + 25, 2 * length + 26, RESERVED, "reject") + again
    write_case(folder, "rejoin_after_lock_loss", [Branch(40, steady, 143), Branch(40, plan, 144)])

    # The same loss on antenna 1 leading by two symbols: its false frame is provisional, and antenna 0's SOF
    # pairs it, so antenna 1 rejoins at the other branch's start of frame.
    write_case(folder, "rejoin_at_partner_sof", [Branch(44, steady, 145), Branch(40, plan, 146)])

    # Antenna 0 rejects its second frame and leaves, so antenna 1 counts that frame alone. Antenna 1 then loses
    # lock as above, and the set is empty when antenna 0 finds its third SOF and joins alone. Antenna 1's false
    # frame pairs with that frame. No branch counts the last positions of the second frame any more, so the control
    # abandons it before its last word, where the model reads it whole.
    rejecting = frames_from(0, [(APSK32_SHORT, "acquire")]) + [(length, length, RESERVED, "reject")]
    rejecting += frames_from(2 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    write_case(folder, "rejoin_after_both_left", [Branch(40, rejecting, 147), Branch(40, plan, 148)])


# Antenna 1's false start begins 20 symbols ahead of antenna 0's third frame, which pairs it, so antenna 1 joins
# there. Both headers are rejected at index 190 and both branches leave. Antenna 1's tracker hits again at the next
# symbol, 166 symbols after its last first symbol, and with the set empty it joins alone, 146 symbols after its last
# join. The interface spaces first symbols, not joins.
def close_joins_case(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    lead = 20
    zero = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    zero += [(2 * length, length, RESERVED, "reject")]
    zero += frames_from(3 * length, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    start = 2 * length - lead
    one = frames_from(start + 191 - 25, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    one += [(start, 191, RESERVED, "reject")]
    write_case(folder, f"close_joins_{lead}", [Branch(40, zero, 191), Branch(40, one, 192)], partition=True)


# rejoin_after_lock_loss after a long stay in the set, so that antenna 1's interval before its loss is 32,768
# positions or more
def long_cases(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    frames = 10
    steady = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * (frames + 3))
    plan = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * (frames - 1)
                       + [(APSK32_SHORT, "lose")])
    plan = false_start(plan, frames * length + 25, frames * length + 26, RESERVED, "reject")
    plan += frames_from((frames + 1) * length, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    write_case(folder, f"long_{frames}", [Branch(40, steady, 143), Branch(40, plan, 144)])

    # the same with a single QPSK normal frame of 33,282 symbols in the set
    normal = dvbs2.frame_length(QPSK_NORMAL)
    steady = frames_from(0, [(QPSK_NORMAL, "acquire")] + [(APSK32_SHORT, "track")] * 4)
    plan = frames_from(0, [(QPSK_NORMAL, "acquire"), (APSK32_SHORT, "lose")])
    plan = false_start(plan, normal + 25, normal + 26, RESERVED, "reject")
    plan += frames_from(normal + length, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    write_case(folder, "normal_1", [Branch(40, steady, 161), Branch(40, plan, 162)])


# Antenna 1 joins alone on a false start and writes index 90 to 189 of it before its header is rejected. Antenna 0
# then joins alone at the same base with a true frame, and antenna 1 pairs that frame some symbols later and
# writes the same positions again. Antenna 0's join ends the false start's interval, and antenna 1 counts again
# only from the position after the last one that antenna 0 had written when they pair, which the combiner has not
# read yet.
def stale_cases(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    steady = frames_from(length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    for lag in (60, 300):
        late = [(300, 191, RESERVED, "reject")] + steady
        write_case(folder, f"stale_{lag}", [Branch(40, steady, 171), Branch(40 + 2 * lag, late, 172)], partition=True)


# QPSK short frames of MODCOD 5 without pilots, with the symbol clock 2,000 ppm slow. Antenna 0 is in the set
# alone when antenna 1, silent until then and 300 symbols ahead, opens the third frame provisionally and reports
# L = 8,190. Antenna 0 pairs that frame, so antenna 1 joins, but antenna 0 decides the frame's header as a normal
# frame of the same MODCOD and tracks it for 32,490 symbols. Its report counts, and antenna 1's earlier report gives
# another L, so antenna 1 leaves at antenna 0's report. The next frame that antenna 0 tracks begins 270 symbols
# before the true SOF, and its lock falls at that frame's index 25. Antenna 1 then joins alone, and antenna 0 pairs
# that frame at the true SOF.
def lengths_case(folder):
    short = dvbs2.make_pls(dvbs2.QPSK, 1, 0, modcod=5)
    normal = dvbs2.make_pls(dvbs2.QPSK, 0, 0, modcod=5)
    length = dvbs2.frame_length(short)
    wrong = dvbs2.frame_length(normal)
    zero = frames_from(0, [(short, "acquire"), (short, "track")])
    zero += [(2 * length, wrong, normal, "track"), (2 * length + wrong, 26, short, "lose")]
    zero += frames_from(6 * length, [(short, "acquire"), (short, "track"), (short, "track")])
    one = frames_from(2 * length, [(short, "acquire")] + [(short, "track")] * 6)
    slow = range(0, 10 * length, 250)
    write_case(folder, "lengths_differ_before_join", [Branch(40 + 2 * 300, zero, 201, extra_cycles=slow),
                                                      Branch(40, one, 202, extra_cycles=slow)], partition=True)


# Antenna 0 leaves twice more while the combiner still reads what it wrote before its first departure. Antenna 1
# trails by 700 symbols, so after the first frame the combiner waits on it about 700 positions behind antenna 0.
# Antenna 1 loses lock at its fourth frame and stays silent, and the combiner reads the fourth frame on antenna 0
# alone, still about 630 positions behind. Antenna 0 loses lock at its fifth frame, whose base its report of the
# fourth had already set, so interval A ends with the fourth frame. A false start one symbol after the loss joins
# alone at that base and is rejected at its header (interval B, its index 90 to 189). The tracker hits again at the
# next symbol, and this false start joins alone at the same base (interval C). C's join ends B, which starts at
# C's first position, so antenna 0 has one live earlier run, A, which the combiner is about 380 positions short of.
# Antenna 0 joins once more at its next true start of frame, again at the same base, by when A has been read.
# More tracked frames in front move the same events along the 16-bit positions, with 16 of them beyond 65,535.
def bound_plans(extra, mode="reject"):
    length = dvbs2.frame_length(APSK32_SHORT)
    loss = (4 + extra) * length
    first = loss + 1
    span = {"early_reject": 121, "drop_after_header": 192}.get(mode, 191)
    told = APSK32_SHORT if mode == "drop_after_header" else RESERVED
    second = first + span - 25
    ahead = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * (3 + extra))
    # later entries take the slots that they share with earlier ones
    ahead += [(second, 300, RESERVED, "reject"), (first, span, told, mode), (loss, 26, APSK32_SHORT, "lose")]
    ahead += frames_from(loss + length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    behind = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * (2 + extra)
                         + [(APSK32_SHORT, "lose")] * 5)
    return ahead, behind, second + 90


def bound_case(folder, name, extra):
    ahead, behind, _ = bound_plans(extra)
    write_case(folder, name, [Branch(40, ahead, 151), Branch(40 + 2 * 700, behind, 152)], earlier_runs=(1, 0))


# rejoin_at_bound with its carrier turned off 20 cycles after antenna 0's third join, while its earlier run A is
# live, and on again 100 cycles later. The control's clock stops while the carrier is off, and fresh branches join
# once it runs again.
def restart_case(folder):
    ahead, behind, third = bound_plans(0)
    leading = Branch(40, ahead, 151)
    off_cycle = leading.slot_cycles[third] + 20
    off_length = 100
    fresh = [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track"), (QPSK_SHORT, "track")]
    later = [Branch(off_cycle + off_length + 100, frames_from(0, fresh), 153),
             Branch(off_cycle + off_length + 160, frames_from(0, fresh), 154)]
    write_case(folder, "restart_with_runs", [leading, Branch(40 + 2 * 700, behind, 152)],
               restart=(off_cycle, off_length, later), runs_at_off=True, earlier_runs=(1, 0))


# Antenna 1 leads by 734 symbols at the top rate less 737 ppm. Antenna 0 leaves, then antenna 1, and antenna 0 joins
# alone with some 500 positions of antenna 1 still to read. Antenna 1 comes back and joins by pairing with its writes
# more than 1,024 positions ahead of the read. The mirror has antenna 0 ahead.
def overwrite_cases(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    lead = 734
    rate = range(0, 8 * length, 678)
    ahead = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    ahead += [(3 * length + 675, length - 675, APSK32_SHORT, "lose")]
    ahead += frames_from(4 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    behind = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    behind += [(2 * length, length, RESERVED, "reject")]
    behind += frames_from(3 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    write_case(folder, "overwrite_after_departure",
               [Branch(40 + 2 * lead, behind, 221, extra_cycles=rate), Branch(40, ahead, 222, extra_cycles=rate)],
               partition=True)
    write_case(folder, "overwrite_after_departure_mirror",
               [Branch(40, ahead, 223, extra_cycles=rate), Branch(40 + 2 * lead, behind, 224, extra_cycles=rate)],
               partition=True)


# Antenna 1's provisional frame is paired, antenna 0 rejects its header and leaves, and no report of the frame counts,
# so antenna 1's next frame starts at the same base. Antenna 0 pairs that frame and joins behind antenna 1.
def same_base_case(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    zero = frames_from(0, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    zero += [(2 * length, length, RESERVED, "reject")]
    zero += frames_from(3 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    one = frames_from(2 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    write_case(folder, "same_base_restart", [Branch(40 + 2 * 167, zero, 231), Branch(40, one, 232)], partition=True)


# antenna 0 loses lock and its two rejected false starts at the next base pass over slots that it still counts for,
# while antenna 1 stalls, so the first false frame's highest write decides reads before the second
def earlier_highest_case(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    base = 3 * length
    lead = 734
    zero = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    zero += frames_from(base + 2 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    zero += [(base + 167, 191, RESERVED, "reject"), (base + 1, 191, RESERVED, "reject"),
             (base, 26, APSK32_SHORT, "lose")]
    one = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 7)
    write_case(folder, "earlier_highest", [Branch(40, zero, 241),
                                           Branch(40 + 2 * lead, one, 242, stalls=[(base - lead - 175, 450)])],
               partition=True)


# frames of 33,282 positions, longer than half the position range, on one antenna
def long_frames_case(folder):
    plan = [(QPSK_NORMAL, "acquire"), (QPSK_NORMAL, "track"), (APSK32_SHORT, "track"), (APSK32_SHORT, "track")]
    write_case(folder, "long_frames", [Branch(40, frames_from(0, plan), 501),
                                       Branch(40, [(0, 10, APSK32_SHORT, "lose")], 502)], partition=True)


# a read after quiet cycles, with antenna 1 stalled and antenna 0 gone, needs the buffers' clock open in time
def quiet_read_case(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    lead = 300
    zero = frames_from(0, [(APSK32_SHORT, "acquire")]) + [(length, 26, APSK32_SHORT, "lose")]
    one = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 2)
    write_case(folder, "quiet_read", [Branch(40 + 2 * lead, zero, 951),
                                      Branch(40, one, 952, stalls=[(length + 250, 400)])], partition=True)


# Antenna 1 trails by 488 symbols and pairs a short frame, and QPSK normal frames of 33,282 positions follow, all at
# the top rate less 500 ppm. Antenna 1 loses lock at the first normal frame's index 25, or stalls in that frame until
# the removal margin takes it out and loses lock at the next one. Antenna 0 tracks three normal frames alone, with the
# read some hundreds of positions behind its writes.
def long_trailing_cases(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    lead = 488
    rate = range(0, 4 * dvbs2.frame_length(QPSK_NORMAL), 1000)
    zero = frames_from(0, [(APSK32_SHORT, "acquire")] + [(QPSK_NORMAL, "track")] * 3)
    lost = frames_from(0, [(APSK32_SHORT, "acquire"), (QPSK_NORMAL, "lose")])
    write_case(folder, "long_trailing_loss", [Branch(40, zero, 511, extra_cycles=rate),
                                              Branch(40 + 2 * lead, lost, 512, extra_cycles=rate)], partition=True)
    stalled = frames_from(0, [(APSK32_SHORT, "acquire"), (QPSK_NORMAL, "track"), (QPSK_NORMAL, "lose")])
    write_case(folder, "long_trailing_removal",
               [Branch(40, zero, 513, extra_cycles=rate),
                Branch(40 + 2 * lead, stalled, 514, stalls=[(length + 16000, 1500)], extra_cycles=rate)],
               partition=True)


# Antenna 1 joins alone on an APSK32 normal frame. Antenna 0, 1,115 symbols ahead and outside the set, makes false
# starts on its data, each provisional at the base of antenna 1's second frame: one that its header rejects, one
# that passes as a QPSK short frame and writes up to 8,369 positions past that base, and the rejected frame after it.
# Antenna 1's report of that base counts with 3,402, and its lock falls at the next frame's index 25. Antenna 0
# misses two SOFs and joins alone at next_base, so that the frames that it tracks from there start below the false
# start's highest write. In the second case antenna 0 tracks the two frames between provisionally and joins alone at
# the base of its own previous frame. In the third it leads by 400 symbols and tracks those frames too, and antenna
# 1's second first symbol pairs its frame, so that it joins and counts alone once antenna 1 has left.
def far_false_start_cases(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    normal = dvbs2.frame_length(APSK32_NORMAL)
    one = frames_from(0, [(APSK32_NORMAL, "acquire"), (APSK32_SHORT, "track"), (APSK32_SHORT, "lose")])
    later = frames_from(normal + 2 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    between = frames_from(normal, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    for seed, name, lead, hit, tracked in ((711, "far_false_start", 1115, 2000, []),
                                           (713, "far_false_start_tracking", 1115, 2000, between),
                                           (715, "far_false_start_paired", 400, 1300, between)):
        far = hit + 175
        after = far + dvbs2.frame_length(QPSK_SHORT)
        zero = [(hit - 25, 300, RESERVED, "reject"), (far, after - far, QPSK_SHORT, "acquire"),
                (after, 300, RESERVED, "reject")] + tracked + later
        write_case(folder, name, [Branch(40, zero, seed), Branch(40 + 2 * lead, one, seed + 1)], partition=True)


# Antenna 0 is in the set alone. Antenna 1 hits a false SOF 100 symbols ahead of antenna 0's second frame and opens
# a provisional frame at next_base. Its header is rejected at the slot of its index 190, in which antenna 0's first
# symbol of the second frame pairs it, so antenna 1 joins and leaves in one cycle and counts for the 100 positions
# that it wrote. It acquires antenna 0's fourth frame 30 symbols behind.
def reject_at_pairing_case(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    lag = 30
    start = length - 100 - lag
    zero = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 4)
    one = [(start, 191, RESERVED, "reject")]
    one += frames_from(3 * length, [(APSK32_SHORT, "acquire"), (APSK32_SHORT, "track")])
    leading = Branch(40, zero, 261)
    trailing = Branch(40 + 2 * lag, one, 262)
    assert leading.slot_cycles[length + 90] == trailing.slot_cycles[start + 190]
    write_case(folder, "reject_at_pairing", [leading, trailing], partition=True)


# Antenna 1 leads by 260 symbols and joins alone on a false start at base 0. Antenna 0's first symbol of the true frame
# pairs that frame 85 symbols later, so antenna 0 counts from position 175 on. Antenna 1's header is rejected, and its
# next false start, 166 symbols after the first, begins at its own base before antenna 0's report of base 0 counts,
# which ends what antenna 1 wrote there. No branch counts position 90 and no join waits, while antenna 0 stays in the
# set, so the read stands there until antenna 0's report of the second frame counts and the read moves to that frame.
# Antenna 1 acquires the third frame and pairs it.
def uncounted_start_case(folder):
    length = dvbs2.frame_length(APSK32_SHORT)
    first = 265
    lag = first + 85 - 90
    zero = frames_from(0, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 5)
    # the first false start keeps the slots that the second one's index 0 to 24 would take
    one = [(first + 76, 191, RESERVED, "reject"), (first - 90, 191, RESERVED, "reject")]
    one += frames_from(2 * length, [(APSK32_SHORT, "acquire")] + [(APSK32_SHORT, "track")] * 3)
    write_case(folder, "uncounted_start", [Branch(40 + 2 * lag, zero, 271), Branch(40, one, 272)], partition=True)


# Cases outside the partition's interface, written only with --beyond, for the testbench's own checks to fail on.
# In joins_96_apart, antenna 0 of rejoin_at_bound rejects its first false start at index 120, so the next false
# start's first symbol comes 96 symbols after the last, where a partition spaces them at least 166 apart.
# In header_then_loss, antenna 0's first false start passes its header and its lock falls at the next symbol. The
# report is counted and moves next_base, so the second false start joins alone one frame further on and ends
# neither A nor B, and antenna 0 has two live earlier runs. A partition keeps its lock for at least 3,265 symbols
# after a header that passes.
def beyond_cases(folder):
    ahead, behind, _ = bound_plans(0, "early_reject")
    write_case(folder, "joins_96_apart", [Branch(40, ahead, 151), Branch(40 + 2 * 700, behind, 152)])
    ahead, behind, _ = bound_plans(0, "drop_after_header")
    write_case(folder, "header_then_loss", [Branch(40, ahead, 151), Branch(40 + 2 * 700, behind, 152)],
               earlier_runs=(2, 0))


if __name__ == "__main__":
    main()
