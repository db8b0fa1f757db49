"""Bit-exact reference of one lane of the RS(544,514) datapath, from framed codewords to the port streams."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsfec_code as code  # noqa: E402

# STREAM GEOMETRY
FEC_LANES = 4
POSITIONS = 4
SYMBOL_BITS = code.M
CODEWORD_BITS = code.N * SYMBOL_BITS           # 5440
LANE_BITS = CODEWORD_BITS // FEC_LANES         # 1360 bits of each FEC lane per codeword
WORD_BITS = 128
MESSAGE_BITS = code.K * SYMBOL_BITS            # 5140
BLOCK_BITS = 257
BLOCKS = MESSAGE_BITS // BLOCK_BITS            # 20
IDENTITY_MAP = (0, 1, 2, 3)

# ALIGNMENT MARKERS
MARKER_COMMON = 0xC16821
MARKER_UNIQUE = (0x17, 0x2B, 0x4D, 0x8E)
MARKER_BITS = 64
PAD_BITS = 256
GROUP_LANE_BITS = MARKER_BITS + PAD_BITS       # 320 bits of each FEC lane
GROUP_MESSAGE_BITS = GROUP_LANE_BITS * FEC_LANES  # 1280
ZERO_PAD_BITS = 5
BAD_MARKER_BITS = 4                            # more differing bits than this make a marker bad
MARKER_HEADERS = 5                             # headers 0..4 sit inside the marker group


def field_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def marker_bits(lane):
    unique = MARKER_UNIQUE[lane]
    return (field_bits(MARKER_COMMON, 24) + field_bits(unique, 8)
            + field_bits(MARKER_COMMON ^ 0xFFFFFF, 24) + field_bits(unique ^ 0xFF, 8))


def pad_bits(lane):
    """PRBS31 (x^31 + x^28 + 1), seeded from the lane number so that the four pads differ."""
    state = 0x2A5F0C3 + 0x1357 * (lane + 1)
    bits = []
    for _ in range(PAD_BITS):
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        bits.append(feedback)
        state = ((state << 1) | feedback) & 0x7FFFFFFF
    return bits


def group_bits(lane):
    return marker_bits(lane) + pad_bits(lane)


# SYMBOL AND BIT ORDER
def lane_bit_symbol(lane, lane_bit):
    """Codeword symbol and bit that carry bit lane_bit of FEC lane `lane` within one codeword."""
    return FEC_LANES * (lane_bit // SYMBOL_BITS) + lane, lane_bit % SYMBOL_BITS


def symbols_to_int(symbols):
    value = 0
    for k, symbol in enumerate(symbols):
        value |= symbol << (SYMBOL_BITS * k)
    return value


def lane_stream(symbols, lane):
    bits = []
    for k in range(lane, code.N, FEC_LANES):
        bits.extend(field_bits(symbols[k], SYMBOL_BITS))
    return bits


def header_positions(marker):
    """(symbol, bit) of every transcoded-block header that an uncorrectable codeword inverts."""
    first = MARKER_HEADERS if marker else 0
    return [divmod(BLOCK_BITS * k, SYMBOL_BITS) for k in range(first, BLOCKS)]


# MESSAGES
def message_symbols(rng, marker):
    bits = [rng.getrandbits(1) for _ in range(MESSAGE_BITS)]
    if marker:
        for lane in range(FEC_LANES):
            for lane_bit, bit in enumerate(group_bits(lane)):
                symbol, position = lane_bit_symbol(lane, lane_bit)
                bits[SYMBOL_BITS * symbol + position] = bit
        for m in range(GROUP_MESSAGE_BITS, GROUP_MESSAGE_BITS + ZERO_PAD_BITS):
            bits[m] = 0
    return [sum(bits[SYMBOL_BITS * k + b] << b for b in range(SYMBOL_BITS)) for k in range(code.K)]


# ERROR PATTERNS
def random_errors(rng, count, positions=None, exclude=()):
    pool = [k for k in (positions if positions is not None else range(code.N)) if k not in exclude]
    return {k: rng.randrange(1, code.FIELD) for k in rng.sample(pool, count)}


def burst_errors(rng, first, length):
    return {k: rng.randrange(1, code.FIELD) for k in range(first, first + length)}


def bit_burst_errors(first_bit, length):
    errors = {}
    for bit in range(first_bit, first_bit + length):
        symbol, position = divmod(bit, SYMBOL_BITS)
        errors[symbol] = errors.get(symbol, 0) ^ (1 << position)
    return errors


def marker_bit_errors(lane, lane_bits):
    errors = {}
    for lane_bit in lane_bits:
        symbol, position = lane_bit_symbol(lane, lane_bit)
        errors[symbol] = errors.get(symbol, 0) ^ (1 << position)
    return errors


def remainder_of_power(degree):
    """x^degree mod g(x) as coefficients of x^0..x^29."""
    remainder = [0] * code.PARITY
    remainder[0] = 1
    for _ in range(degree):
        top = remainder[-1]
        remainder = [0] + remainder[:-1]
        if top:
            for i in range(code.PARITY):
                remainder[i] ^= code.mul(top, code.GENERATOR[i])
    return remainder


def outside_root_errors(rng, inside, outside):
    """Errors whose syndromes equal those of `inside` errors in the codeword plus `outside` errors at
    positions of the full-length code that the shortened code does not send. The locator then has
    roots that the Chien pass over the 544 positions never reaches."""
    errors = random_errors(rng, inside, positions=range(code.K))
    for degree in rng.sample(range(code.N, code.ORDER), outside):
        value = rng.randrange(1, code.FIELD)
        for i, coefficient in enumerate(remainder_of_power(degree)):
            if coefficient:
                k = code.N - 1 - i
                errors[k] = errors.get(k, 0) ^ code.mul(value, coefficient)
    return {k: v for k, v in errors.items() if v}


# ONE CODEWORD THROUGH THE LANE
class Codeword:
    def __init__(self, message, marker, errors):
        self.marker = marker
        self.base = code.encode(message)
        self.errors = {k: v for k, v in errors.items() if v}
        self.received = list(self.base)
        for k, value in self.errors.items():
            self.received[k] ^= value
        result = code.decode(self.received)
        self.uncorrectable = not result["correctable"]
        self.locator_degree = result["degree"]
        self.corrections = {}
        if self.uncorrectable:
            for symbol, position in header_positions(marker):
                self.corrections[symbol] = self.corrections.get(symbol, 0) ^ (1 << position)
        else:
            self.corrections = dict(result["errors"])
        self.symbols = 0 if self.uncorrectable else len(result["errors"])
        self.expected = list(self.received)
        for k, value in self.corrections.items():
            self.expected[k] ^= value

    def marker_flips(self):
        """Largest number of wrong marker bits on one FEC lane of the received codeword."""
        if not self.marker:
            return 0
        worst = 0
        for lane in range(FEC_LANES):
            received = lane_stream(self.received, lane)[:MARKER_BITS]
            worst = max(worst, sum(a != b for a, b in zip(received, marker_bits(lane))))
        return worst

    def info(self):
        return (int(self.marker) | int(self.uncorrectable) << 1 | self.symbols << 2
                | int(bool(self.errors)) << 6 | int(self.marker_flips() > BAD_MARKER_BITS) << 7)


# PORT STREAMS
def serial_bits(codewords, lane_map, attribute):
    """Serial stream without skew: bit 4m+p carries bit m of FEC lane lane_map[p]."""
    bits = []
    for codeword in codewords:
        lanes = [lane_stream(getattr(codeword, attribute), lane) for lane in range(FEC_LANES)]
        for m in range(LANE_BITS):
            for p in range(POSITIONS):
                bits.append(lanes[lane_map[p]][m])
    return bits


def receive_bits(codewords, lane_map, skew):
    """Cable-side stream: position p is delayed by skew[p] bits, with zeros ahead of it."""
    plain = serial_bits(codewords, lane_map, "received")
    length = len(plain) // POSITIONS
    bits = [0] * len(plain)
    for p in range(POSITIONS):
        for m in range(skew[p], length):
            bits[POSITIONS * m + p] = plain[POSITIONS * (m - skew[p]) + p]
    return bits


def transmit_bits(codewords, lane_map):
    """Host-side stream after lock: same lane map, no skew, corrected codewords from a codeword boundary."""
    return serial_bits(codewords, lane_map, "expected")


def to_words(bits, width=WORD_BITS):
    words = []
    for start in range(0, len(bits) - width + 1, width):
        value = 0
        for j in range(width):
            value |= bits[start + j] << j
        words.append(value)
    return words


def locate_markers(bits, spacing):
    """Reference acquisition on each bit position: offset and FEC lane of the first marker that a
    second marker confirms 1360*spacing position bits later."""
    found = []
    common = "".join(map(str, field_bits(MARKER_COMMON, 24)))
    inverse = "".join(map(str, field_bits(MARKER_COMMON ^ 0xFFFFFF, 24)))
    for p in range(POSITIONS):
        stream = "".join(map(str, bits[p::POSITIONS]))
        result = None
        start = stream.find(common)
        while start >= 0 and result is None:
            lane = marker_lane(stream, start, inverse)
            step = start + LANE_BITS * spacing
            if lane is not None and marker_lane(stream, step, inverse) == lane:
                result = (start, lane)
            start = stream.find(common, start + 1)
        found.append(result)
    return found


def marker_lane(stream, start, inverse):
    if stream[start + 32:start + 56] != inverse or len(stream) < start + MARKER_BITS:
        return None
    for lane in range(FEC_LANES):
        unique = "".join(map(str, field_bits(MARKER_UNIQUE[lane], 8)))
        if stream[start + 24:start + 32] == unique and stream[start + 56:start + 64] == "".join(
                "1" if c == "0" else "0" for c in unique):
            return lane
    return None


# SELF TEST
def self_test(seed=7):
    rng = random.Random(seed)
    spacing = 2
    lane_map = (3, 1, 0, 2)
    skew = (5, 64, 0, 17)
    codewords = []
    for c in range(6):
        marker = c % spacing == 0
        exclude = range(FEC_LANES * 7) if marker else ()
        codewords.append(Codeword(message_symbols(rng, marker), marker, random_errors(rng, 3, exclude=exclude)))

    for codeword in codewords:
        assert not codeword.uncorrectable and codeword.expected == codeword.base
    marker = codewords[0]
    for lane in range(FEC_LANES):
        assert lane_stream(marker.base, lane)[:GROUP_LANE_BITS] == group_bits(lane)
    for m in range(GROUP_MESSAGE_BITS, GROUP_MESSAGE_BITS + ZERO_PAD_BITS):
        assert (marker.base[m // SYMBOL_BITS] >> (m % SYMBOL_BITS)) & 1 == 0

    found = locate_markers(receive_bits(codewords, lane_map, skew), spacing)
    assert [entry[1] for entry in found] == list(lane_map), found
    assert [entry[0] for entry in found] == list(skew), found

    sent = transmit_bits(codewords, lane_map)
    for p in range(POSITIONS):
        lane = lane_map[p]
        assert sent[p:POSITIONS * MARKER_BITS:POSITIONS] == marker_bits(lane)

    wide = Codeword(message_symbols(rng, True), True, outside_root_errors(rng, 2, 3))
    assert wide.uncorrectable and wide.locator_degree <= code.T
    inverted = [k for k in range(code.N) if wide.expected[k] != wide.received[k]]
    assert len(inverted) == BLOCKS - MARKER_HEADERS
    return True


if __name__ == "__main__":
    print("self test", "passed" if self_test() else "failed")
