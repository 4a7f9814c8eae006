import numpy as np

# ETSI EN 302 307-1, section 5.5.2
SOF = 0x18D2E82
SOF_BITS = [(SOF >> (25 - i)) & 1 for i in range(26)]
PLS_SCRAMBLE = 0x719D83C953422DFA
PLS_SCRAMBLE_BITS = [(PLS_SCRAMBLE >> (63 - i)) & 1 for i in range(64)]

PLS_GENERATOR = [
    0x55555555,
    0x33333333,
    0x0F0F0F0F,
    0x00FF00FF,
    0x0000FFFF,
    0xFFFFFFFF,
]

HEADER_LENGTH = 90
SLOT_LENGTH = 90
PILOT_LENGTH = 36
PILOT_PERIOD = 16 * SLOT_LENGTH + PILOT_LENGTH
SEQUENCE_LENGTH = (1 << 18) - 1
SCRAMBLE_SHIFT = 131072

QPSK = "qpsk"
PSK8 = "8psk"
APSK16 = "16apsk"
APSK32 = "32apsk"
DUMMY = "dummy"
RESERVED = "reserved"


def modulation(modcod):
    if modcod == 0:
        return DUMMY
    if modcod <= 11:
        return QPSK
    if modcod <= 17:
        return PSK8
    if modcod <= 23:
        return APSK16
    if modcod <= 28:
        return APSK32
    return RESERVED


SLOTS = {
    QPSK: (360, 90),
    PSK8: (240, 60),
    APSK16: (180, 45),
    APSK32: (144, 36),
    DUMMY: (36, 36),
}


def frame_layout(pls):
    """(length, slots, pilot blocks) of a frame, or None for a reserved MODCOD."""
    modcod = pls >> 2
    short = (pls >> 1) & 1
    pilots = pls & 1
    kind = modulation(modcod)
    if kind == RESERVED:
        return None
    slots = SLOTS[kind][short]
    if kind == DUMMY:
        pilots = 0
    blocks = pilots * ((slots - 1) // 16)
    return HEADER_LENGTH + SLOT_LENGTH * slots + PILOT_LENGTH * blocks, slots, blocks


def frame_length(pls):
    layout = frame_layout(pls)
    return 0 if layout is None else layout[0]


def has_pilots(pls):
    return (pls & 1) == 1 and modulation(pls >> 2) != DUMMY


def is_pilot_index(index, pilots):
    if not pilots or index < HEADER_LENGTH:
        return False
    return (index - HEADER_LENGTH) % PILOT_PERIOD >= 16 * SLOT_LENGTH


# pls code

def pls_codeword(first_six):
    word = 0
    for row in range(6):
        if (first_six >> (5 - row)) & 1:
            word ^= PLS_GENERATOR[row]
    return word


CODEWORDS = [pls_codeword(value) for value in range(64)]


def pls_encode(pls):
    """64 PLS bits, scrambled, first transmitted first."""
    codeword = CODEWORDS[pls >> 1]
    b7 = pls & 1
    bits = []
    for m in range(32):
        bit = (codeword >> (31 - m)) & 1
        bits.append(bit)
        bits.append(bit ^ b7)
    return [bit ^ scramble for bit, scramble in zip(bits, PLS_SCRAMBLE_BITS)]


def pls_decode(bits):
    """Hard decision on 64 received bits (after the channel, before descrambling)."""
    plain = [bit ^ scramble for bit, scramble in zip(bits, PLS_SCRAMBLE_BITS)]
    differ = sum(plain[2 * m] ^ plain[2 * m + 1] for m in range(32))
    b7 = 1 if differ > 16 else 0
    received = 0
    for m in range(32):
        received = (received << 1) | plain[2 * m]
    best = 0
    best_distance = 33
    for value in range(64):
        distance = bin(received ^ CODEWORDS[value]).count("1")
        if distance < best_distance:
            best = value
            best_distance = distance
    return (best << 1) | b7


def header_bits(pls):
    return SOF_BITS + pls_encode(pls)


def header_symbols(pls):
    symbols = np.empty(HEADER_LENGTH, dtype=complex)
    for number, bit in enumerate(header_bits(pls), start=1):
        unit = (1 + 1j) if number % 2 == 1 else (-1 + 1j)
        symbols[number - 1] = (1 - 2 * bit) * unit / np.sqrt(2)
    return symbols


# scrambling sequence, section 5.5.4

def x_step(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def y_step(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def parity(value):
    return bin(value).count("1") & 1


def lookahead_mask(taps, distance):
    """Mask m with s(i + distance) = parity(register & m) for a register holding s(i) to s(i + 17)."""
    masks = [1 << j for j in range(18)]
    for j in range(distance + 1 - 18):
        new = 0
        for tap in taps:
            new ^= masks[j + tap]
        masks.append(new)
    return masks[distance]


X_MASK = lookahead_mask((0, 7), SCRAMBLE_SHIFT)
Y_MASK = lookahead_mask((0, 5, 7, 10), SCRAMBLE_SHIFT)


def x_seed(code):
    """Start state of the x register for scrambling code n (bit i is x(n + i))."""
    state = 1
    for _ in range(code):
        state = x_step(state)
    return state


def scramble_sequence(seed, length):
    """R(k) for k = 0 .. length - 1 from the register start state (mask form)."""
    x = seed
    y = (1 << 18) - 1
    out = np.empty(length, dtype=np.int8)
    for k in range(length):
        zi = (x ^ y) & 1
        zq = parity(x & X_MASK) ^ parity(y & Y_MASK)
        out[k] = 2 * zq + zi
        x = x_step(x)
        y = y_step(y)
    return out


def scramble_sequence_direct(code, length):
    """R(k) by stepping the whole x and y sequences, as the standard writes it."""
    total = SEQUENCE_LENGTH + 18
    x = np.zeros(total, dtype=np.uint8)
    y = np.zeros(total, dtype=np.uint8)
    x[0] = 1
    y[:18] = 1
    for i in range(total - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]

    def z(i):
        return x[(i + code) % SEQUENCE_LENGTH] ^ y[i]

    out = np.empty(length, dtype=np.int8)
    for k in range(length):
        out[k] = 2 * z((k + SCRAMBLE_SHIFT) % SEQUENCE_LENGTH) + z(k)
    return out


_sequence_cache = {}


def scramble_table(seed, length=40000):
    key = (seed, length)
    if key not in _sequence_cache:
        _sequence_cache[key] = scramble_sequence(seed, length)
    return _sequence_cache[key]


# constellations, section 5.4, normalized to unit mean energy

def _normalize(points):
    points = np.asarray(points, dtype=complex)
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def constellation(kind):
    if kind == QPSK:
        return _normalize([np.exp(1j * (np.pi / 4 + np.pi / 2 * k)) for k in range(4)])
    if kind == PSK8:
        return _normalize([np.exp(1j * np.pi / 4 * k) for k in range(8)])
    if kind == APSK16:
        # ring ratio for code rate 2/3
        gamma = 3.15
        inner = [np.exp(1j * (np.pi / 4 + np.pi / 2 * k)) for k in range(4)]
        outer = [gamma * np.exp(1j * (np.pi / 12 + np.pi / 6 * k)) for k in range(12)]
        return _normalize(inner + outer)
    if kind == APSK32:
        # ring ratios for code rate 3/4
        gamma1 = 2.84
        gamma2 = 5.27
        inner = [np.exp(1j * (np.pi / 4 + np.pi / 2 * k)) for k in range(4)]
        middle = [gamma1 * np.exp(1j * (np.pi / 12 + np.pi / 6 * k)) for k in range(12)]
        outer = [gamma2 * np.exp(1j * (np.pi / 8 * k)) for k in range(16)]
        return _normalize(inner + middle + outer)
    raise ValueError(kind)


MODCOD_OF = {QPSK: 4, PSK8: 12, APSK16: 18, APSK32: 24, DUMMY: 0}


def make_pls(kind, short, pilots, modcod=None):
    if modcod is None:
        modcod = MODCOD_OF[kind]
    return (modcod << 2) | (short << 1) | pilots


class Frame:
    def __init__(self, pls, symbols, points, length):
        self.pls = pls
        self.symbols = symbols
        self.points = points
        self.length = length


def build_frame(pls, code_seed, rng, reserved_slots=36):
    """One PL frame: header, data slots, pilots, scrambled from index 90 on.

    points holds the constellation point number of every data symbol in order
    (pilots excluded), so that a testbench can check content.
    """
    modcod = pls >> 2
    kind = modulation(modcod)
    if kind == RESERVED:
        slots = reserved_slots
        blocks = 0
        pilots = False
    else:
        _, slots, blocks = frame_layout(pls)
        pilots = has_pilots(pls)
    body = []
    points = []
    if kind == DUMMY:
        table = np.array([(1 + 1j) / np.sqrt(2)])
    elif kind == RESERVED:
        table = constellation(QPSK)
    else:
        table = constellation(kind)
    for slot in range(slots):
        chosen = rng.integers(0, len(table), SLOT_LENGTH)
        body.append(table[chosen])
        points.extend(int(value) for value in chosen)
        if pilots and slot % 16 == 15 and slot != slots - 1:
            body.append(np.full(PILOT_LENGTH, (1 + 1j) / np.sqrt(2)))
    body = np.concatenate(body)
    sequence = scramble_table(code_seed, max(len(body), 40000))[: len(body)]
    body = body * np.exp(1j * np.pi / 2 * sequence)
    symbols = np.concatenate([header_symbols(pls), body])
    return Frame(pls, symbols, np.array(points, dtype=np.int8), len(symbols))
