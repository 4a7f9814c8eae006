from collections import deque

import numpy as np

import dvbs2

DECISION_INDEX = 190
SEARCH = 0
HEADER = 1
LOCKED = 2
MISS_LIMIT = 2


class Config:
    """Static configuration of one partition (the cfg_* ports)."""

    FIELDS = ("nco_step", "timing_gain", "phase_gain", "freq_shift",
              "sof_threshold", "scramble_seed")
    WIDTHS = (17, 8, 8, 4, 8, 18)

    def __init__(self, nco_step=0x0FF7D, timing_gain=None, phase_gain=None,
                 freq_shift=None, sof_threshold=None, scramble_seed=1):
        import defaults
        self.nco_step = nco_step
        self.timing_gain = defaults.TIMING_GAIN if timing_gain is None else timing_gain
        self.phase_gain = defaults.PHASE_GAIN if phase_gain is None else phase_gain
        self.freq_shift = defaults.FREQ_SHIFT if freq_shift is None else freq_shift
        self.sof_threshold = defaults.SOF_THRESHOLD if sof_threshold is None else sof_threshold
        self.scramble_seed = scramble_seed

    def values(self):
        return [getattr(self, name) for name in self.FIELDS]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


# timing loop

def farrow_coefficients(samples):
    padded = np.concatenate([np.zeros(3, dtype=np.int64), np.asarray(samples, dtype=np.int64)])
    x_m1 = padded[:-3]
    x0 = padded[1:-2]
    x1 = padded[2:-1]
    x2 = padded[3:]
    c0 = 6 * x0
    c1 = 6 * x1 - 3 * x0 - 2 * x_m1 - x2
    c2 = 3 * (x1 + x_m1) - 6 * x0
    c3 = (x2 - x_m1) + 3 * (x0 - x1)
    return c0.tolist(), c1.tolist(), c2.tolist(), c3.tolist()


def interpolate(c0, c1, c2, c3, mu):
    h2 = ((c3 * mu) >> 8) + c2
    h1 = ((h2 * mu) >> 8) + c1
    h0 = ((h1 * mu) >> 8) + c0
    return sat((h0 * 683) >> 12, 12)


TIMING_DELAY = 12


def timing_loop(adc_i, adc_q, config, slips=(), middles=None):
    """On-time interpolants: cycle of the strobe, I, Q (lists).

    slips holds cycles in ascending order. The first on-time strobe decided in
    or after each of them is taken as a mid-point strobe. When middles is a
    list, the mid-point interpolant held at each on-time strobe is appended.
    """
    slips = deque(slips)
    ci = farrow_coefficients(adc_i)
    cq = farrow_coefficients(adc_q)
    kp = config.timing_gain & 15
    ki = config.timing_gain >> 4
    step = config.nco_step
    acc = 0
    w = step
    integ = 0
    pending = deque()
    ontime = True
    previous = None
    middle = None
    cycles = []
    fractions = []
    out_i = []
    out_q = []
    c0i, c1i, c2i, c3i = ci
    c0q, c1q, c2q, c3q = cq
    for n in range(len(c0i)):
        if pending and pending[0][0] == n:
            w = pending.popleft()[1]
        total = acc + w
        if total < 65536:
            acc = total
            continue
        mu = ((65536 - acc) & 0xFFFF) >> 8
        acc = total & 0xFFFF
        yi = interpolate(c0i[n], c1i[n], c2i[n], c3i[n], mu)
        yq = interpolate(c0q[n], c1q[n], c2q[n], c3q[n], mu)
        if not ontime:
            middle = (yi, yq)
            ontime = True
            continue
        if slips and slips[0] <= n:
            slips.popleft()
            middle = (yi, yq)
            continue
        ontime = False
        if middles is not None:
            middles.append(middle if middle is not None else (0, 0))
        cycles.append(n)
        fractions.append(mu)
        out_i.append(yi)
        out_q.append(yq)
        if previous is not None:
            error = ((yi - previous[0]) * middle[0] + (yq - previous[1]) * middle[1]) >> 8
            error = sat(error, 16)
            integ = sat(integ + error, 24)
            new_w = step + (error >> kp) + (integ >> ki)
            new_w = min(max(new_w, 0), 65536)
            pending.append((n + TIMING_DELAY, new_w))
        previous = (yi, yq)
    return cycles, fractions, out_i, out_q


# correlator

HIT_START = 25

SIGMA = np.zeros(27, dtype=np.int64)
for _i in range(2, 27):
    _b = 1 - 2 * dvbs2.SOF_BITS[_i - 1]
    _b_prev = 1 - 2 * dvbs2.SOF_BITS[_i - 2]
    SIGMA[_i] = _b * _b_prev if _i % 2 == 0 else -_b * _b_prev


def reference_weights():
    """conj(s_i) for SOF symbols 19 to 26 as (real, imaginary) pairs."""
    weights = []
    for i in range(19, 27):
        b = 1 - 2 * dvbs2.SOF_BITS[i - 1]
        unit = (1, 1) if i % 2 == 1 else (-1, 1)
        weights.append((b * unit[0], -b * unit[1]))
    return weights


REFERENCE = reference_weights()


def correlate(sym_i, sym_q, threshold):
    """Per-symbol hit flags and coherent reference (Rr, Ri)."""
    count = len(sym_i)
    z_i = np.asarray(sym_i, dtype=np.int64)
    z_q = np.asarray(sym_q, dtype=np.int64)
    prev_i = np.concatenate([[0], z_i[:-1]])
    prev_q = np.concatenate([[0], z_q[:-1]])
    dr = (z_i * prev_i + z_q * prev_q) >> 11
    di = (z_q * prev_i - z_i * prev_q) >> 11

    pad = 26
    dr_p = np.concatenate([np.zeros(pad, dtype=np.int64), dr])
    di_p = np.concatenate([np.zeros(pad, dtype=np.int64), di])
    z_ip = np.concatenate([np.zeros(pad, dtype=np.int64), z_i])
    z_qp = np.concatenate([np.zeros(pad, dtype=np.int64), z_q])
    cr = np.zeros(count, dtype=np.int64)
    ci = np.zeros(count, dtype=np.int64)
    power = np.zeros(count, dtype=np.int64)
    for i in range(2, 27):
        # term for z[k - 26 + i] sits at padded index k + i
        sl = slice(i, i + count)
        cr += SIGMA[i] * di_p[sl]
        ci -= SIGMA[i] * dr_p[sl]
        power += np.abs(dr_p[sl]) + np.abs(di_p[sl])
    magnitude = np.abs(cr) + np.abs(ci)
    hit = (power > 0) & (magnitude * 256 >= threshold * power)
    hit[:HIT_START] = False

    rr = np.zeros(count, dtype=np.int64)
    ri = np.zeros(count, dtype=np.int64)
    for number, (wr, wi) in zip(range(19, 27), REFERENCE):
        sl = slice(number, number + count)
        rr += z_ip[sl] * wr - z_qp[sl] * wi
        ri += z_ip[sl] * wi + z_qp[sl] * wr
    rr = np.clip(rr, -32768, 32767)
    ri = np.clip(ri, -32768, 32767)
    return hit, rr, ri, magnitude, power


def pls_bit(z_i, z_q, index, rr, ri):
    position = index + 1
    if position % 2 == 1:
        # u = z (1 - j)
        u_re = z_i + z_q
        u_im = z_q - z_i
    else:
        # u = z (-1 - j)
        u_re = z_q - z_i
        u_im = -z_i - z_q
    return 1 if u_re * rr + u_im * ri < 0 else 0


class Tracker:
    """Frame tracker: gives every symbol its PL index and delivery flags."""

    def __init__(self):
        self.state = SEARCH
        self.index = 0
        self.length = 0
        self.pls = None
        self.pilots = False
        self.rejected = False
        self.miss = 0
        self.rr = 0
        self.ri = 0
        self.bits = []


def track(sym_i, sym_q, hit, rr, ri):
    """Returns per-symbol (index or -1, deliver, flags), header reports and lock events."""
    count = len(sym_i)
    index_out = np.full(count, -1, dtype=np.int64)
    deliver = np.zeros(count, dtype=bool)
    flags = np.zeros(count, dtype=np.int64)
    pilot_frame = np.zeros(count, dtype=bool)
    reports = []
    lock_events = []
    t = Tracker()
    for k in range(count):
        if t.state == SEARCH:
            if hit[k]:
                t.state = HEADER
                t.index = 25
                t.length = 0
                t.pls = None
                t.pilots = False
                t.rejected = False
                t.miss = 0
                t.rr = int(rr[k])
                t.ri = int(ri[k])
                t.bits = []
                index_out[k] = 25
            continue

        t.index += 1
        if t.length and t.index == t.length:
            t.index = 0
            t.length = 0
            t.pls = None
            t.pilots = False
            t.rejected = False
            t.bits = []
        index = t.index
        index_out[k] = index

        if index == 25:
            t.rr = int(rr[k])
            t.ri = int(ri[k])
            if hit[k]:
                t.miss = 0
            else:
                t.miss += 1
                if t.miss >= MISS_LIMIT:
                    t.state = SEARCH
                    lock_events.append((k, 0))
                    continue
        elif 26 <= index <= 89:
            t.bits.append(pls_bit(int(sym_i[k]), int(sym_q[k]), index, t.rr, t.ri))

        if index == DECISION_INDEX:
            pls = dvbs2.pls_decode(t.bits)
            length = dvbs2.frame_length(pls)
            reports.append((k, pls, length))
            if length == 0:
                if t.state == LOCKED:
                    lock_events.append((k, 0))
                t.state = SEARCH
                continue
            t.pls = pls
            t.length = length
            t.pilots = dvbs2.has_pilots(pls)
            if t.state == HEADER:
                t.state = LOCKED
                lock_events.append((k, 1))

        if index >= 90:
            deliver[k] = True
            value = 0
            if index == 90:
                value |= 1
            if t.length and index == t.length - 1:
                value |= 2
            if dvbs2.is_pilot_index(index, t.pilots):
                value |= 4
            flags[k] = value
            pilot_frame[k] = t.pilots
    return index_out, deliver, flags, reports, lock_events


# carrier phase side

SINE = [int(np.floor(2047 * np.sin(2 * np.pi * (k + 0.5) / 1024) + 0.5)) for k in range(256)]
PHASE_DELAY = 8
FREQ_DELAY = 16
WEIGHT_DELAY = 32


def sine(angle):
    quadrant = angle >> 8
    low = angle & 255
    if quadrant == 0:
        return SINE[low]
    if quadrant == 1:
        return SINE[255 - low]
    if quadrant == 2:
        return -SINE[low]
    return -SINE[255 - low]


def cosine(angle):
    return sine((angle + 256) & 1023)


def descramble(z_i, z_q, rotation):
    if rotation == 0:
        return z_i, z_q
    if rotation == 1:
        return z_q, sat(-z_i, 12)
    if rotation == 2:
        return sat(-z_i, 12), sat(-z_q, 12)
    return sat(-z_q, 12), z_i


def derotate(s_i, s_q, theta):
    angle = theta >> 10
    c = cosine(angle)
    s = sine(angle)
    return sat((s_i * c + s_q * s) >> 11, 12), sat((s_q * c - s_i * s) >> 11, 12)


def lg(value):
    if value < 1:
        value = 1
    top = value.bit_length() - 1
    if top >= 2:
        below = (value >> (top - 2)) & 3
    else:
        below = (value << (2 - top)) & 3
    return 4 * top + below


def weight_code(total, error):
    if total <= 0:
        return 0
    if error <= 0:
        error = 1
    return min(max(lg(total) - 2 * lg(error) + 48, 0), 31)


def phase_side(cycles, sym_i, sym_q, index, deliver, flags, config):
    """Descrambler, phase loop, frequency and SNR estimators."""
    kp = config.phase_gain & 15
    ki = config.phase_gain >> 4
    shift = config.freq_shift
    sequence = dvbs2.scramble_table(config.scramble_seed)
    theta = 0
    freq = 0
    pinteg = 0
    weight = 0
    corrections = deque()
    freq_pending = None
    weight_pending = None
    block = []
    symbols = []
    port = []
    snr_reports = []
    freq_trace = []
    for k in range(len(cycles)):
        t = cycles[k]
        while corrections and corrections[0][0] < t:
            theta = (theta + corrections.popleft()[1]) & 0xFFFFF
        if freq_pending is not None and freq_pending[0] == k:
            freq = freq_pending[1]
            freq_trace.append((k, freq))
            freq_pending = None
        if weight_pending is not None and weight_pending[0] == k:
            weight = weight_pending[1]
            snr_reports.append((k, weight, weight_pending[2]))
            weight_pending = None

        # symbols that are not delivered pass the descrambler unrotated
        if deliver[k]:
            position = int(index[k]) - 90
            s_i, s_q = descramble(sym_i[k], sym_q[k], int(sequence[position]))
        else:
            s_i, s_q = sym_i[k], sym_q[k]
        z_i, z_q = derotate(s_i, s_q, theta)
        tag_index = max(int(index[k]), 0)
        tag_flags = int(flags[k]) if deliver[k] else 0
        port.append([bool(deliver[k]), tag_index, tag_flags, weight, z_i, z_q, freq])

        if deliver[k]:
            symbols.append((k, int(index[k]), int(flags[k]), weight, z_i, z_q))
            if flags[k] & 4:
                error = z_q - z_i
                pinteg = sat(pinteg + error, 24)
                proportional = (error << 8) >> kp
                corrections.append((t + PHASE_DELAY - 1, proportional + (pinteg >> ki)))
                block.append((z_i, z_q, proportional))
                if len(block) == dvbs2.PILOT_LENGTH:
                    total = 0
                    difference = 0
                    spread = 0
                    rotation = 0
                    for p_i, p_q, proportional in block:
                        total += p_i + p_q
                        difference += abs(p_i - p_q)
                        spread += p_q - p_i
                        rotation += proportional
                    freq_pending = (k + FREQ_DELAY, sat(freq + (rotation >> shift), 20))
                    weight_pending = (k + WEIGHT_DELAY, weight_code(total, difference),
                                      sat(spread >> 6, 12))
                    block = []
        theta = (theta + freq) & 0xFFFFF

        # sts_freq from 18 cycles after this strobe on
        if freq_pending is not None and freq_pending[0] == k + 1:
            port[-1][6] = freq_pending[1]
    return symbols, port, snr_reports, freq_trace


class BranchResult:
    pass


# mid-point search at LAGS = 52

SLIP_DELAY = 14
SLIP_HOLD = 25


def search_slips(adc_i, adc_q, config):
    """Timing loop, hits and tracking with the mid-point lanes of LAGS = 52.

    A slip found at symbol k changes nothing up to symbol k, so the loop is
    run again with each new slip until no further one is found.
    """
    slips = []
    slip_cycles = []
    while True:
        middles = []
        cycles, fractions, sym_i, sym_q = timing_loop(adc_i, adc_q, config, slip_cycles, middles)
        mid_i = [m[0] for m in middles]
        mid_q = [m[1] for m in middles]
        hit, rr, ri, magnitude, power = correlate(sym_i, sym_q, config.sof_threshold)
        mid_hit = correlate(mid_i, mid_q, config.sof_threshold)[0]
        for k in slips:
            hit[k + 1:k + 1 + SLIP_HOLD] = False
            mid_hit[k + 1:k + 1 + SLIP_HOLD] = False
        index, deliver, flags, reports, lock_events = track(sym_i, sym_q, hit, rr, ri)
        later = np.arange(len(sym_i)) > (slips[-1] if slips else -1)
        found = np.flatnonzero((index < 0) & mid_hit & ~hit & later)
        if found.size == 0:
            break
        slips.append(int(found[0]))
        slip_cycles.append(cycles[slips[-1]] + SLIP_DELAY)
    return dict(cycles=cycles, fractions=fractions, sym_i=sym_i, sym_q=sym_q, mid_i=mid_i, mid_q=mid_q,
                hit=hit, mid_hit=mid_hit, rr=rr, ri=ri, magnitude=magnitude, power=power, index=index,
                deliver=deliver, flags=flags, reports=reports, lock_events=lock_events, slips=slips)


def run_branch(adc_i, adc_q, config, lags=13):
    if lags == 52:
        search = search_slips(adc_i, adc_q, config)
        cycles, fractions, sym_i, sym_q = (search[name] for name in ("cycles", "fractions", "sym_i", "sym_q"))
        hit, rr, ri, magnitude, power = (search[name] for name in ("hit", "rr", "ri", "magnitude", "power"))
        index, deliver, flags, reports, lock_events = (
            search[name] for name in ("index", "deliver", "flags", "reports", "lock_events"))
    else:
        cycles, fractions, sym_i, sym_q = timing_loop(adc_i, adc_q, config)
        hit, rr, ri, magnitude, power = correlate(sym_i, sym_q, config.sof_threshold)
        index, deliver, flags, reports, lock_events = track(sym_i, sym_q, hit, rr, ri)
    symbols, port, snr_reports, freq_trace = phase_side(cycles, sym_i, sym_q, index, deliver, flags, config)
    result = BranchResult()
    result.cycles = cycles
    result.fractions = fractions
    result.ontime_i = sym_i
    result.ontime_q = sym_q
    result.hit = hit
    result.magnitude = magnitude
    result.power = power
    result.index = index
    result.deliver = deliver
    result.flags = flags
    result.reports = reports
    result.lock_events = lock_events
    result.symbols = symbols
    result.port = port
    result.snr_reports = snr_reports
    result.freq_trace = freq_trace
    result.samples = len(adc_i)
    if lags == 52:
        result.mid_i = search["mid_i"]
        result.mid_q = search["mid_q"]
        result.mid_hit = search["mid_hit"]
        result.slips = search["slips"]
    return result
