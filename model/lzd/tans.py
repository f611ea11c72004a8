import math

from .bits import BitWriter
from .format import TANS_LOG, TANS_STATES, TANS_STEP

MAX_COUNT = 255


def normalize(frequencies):
    used = [symbol for symbol, count in enumerate(frequencies) if count > 0]
    counts = [0] * 256
    if not used:
        counts[0] = TANS_STATES // 2
        counts[1] = TANS_STATES // 2
        return counts
    if len(used) == 1:
        # one value alone would need a count of 256, which a byte cannot hold
        counts[used[0]] = MAX_COUNT
        counts[(used[0] + 1) % 256] = TANS_STATES - MAX_COUNT
        return counts

    total = sum(frequencies[symbol] for symbol in used)
    for symbol in used:
        counts[symbol] = max(1, frequencies[symbol] * TANS_STATES // total)

    # move the remainder where it costs the fewest bits
    spare = TANS_STATES - sum(counts)
    while spare > 0:
        symbol = max(
            (s for s in used if counts[s] < MAX_COUNT),
            key=lambda s: (frequencies[s] * math.log2((counts[s] + 1) / counts[s]), -s))
        counts[symbol] += 1
        spare -= 1
    while spare < 0:
        symbol = min(
            (s for s in used if counts[s] > 1),
            key=lambda s: (frequencies[s] * math.log2(counts[s] / (counts[s] - 1)), s))
        counts[symbol] -= 1
        spare += 1
    return counts


def spread(counts):
    positions = [[] for _ in range(256)]
    position = 0
    for symbol in range(256):
        for _ in range(counts[symbol]):
            positions[symbol].append(position)
            position = (position + TANS_STEP) % TANS_STATES
    return positions


def decode_table(counts):
    table = [None] * TANS_STATES
    for symbol, places in enumerate(spread(counts)):
        for k, position in enumerate(places):
            value = counts[symbol] + k
            bits = TANS_LOG - (value.bit_length() - 1)
            table[position] = (symbol, bits, (value << bits) - TANS_STATES)
    return table


def encode_substream(literals, counts, positions=None):
    if not literals:
        return b""
    if positions is None:
        positions = spread(counts)

    # encode backwards so that the decoder reads forwards
    states = [TANS_STATES, TANS_STATES]
    steps = []
    for index in range(len(literals) - 1, -1, -1):
        symbol = literals[index]
        count = counts[symbol]
        if count == 0:
            raise ValueError("literal %d has a zero count" % symbol)
        state = states[index & 1]
        bits = 0
        while (state >> bits) >= 2 * count:
            bits += 1
        steps.append((state & ((1 << bits) - 1), bits))
        states[index & 1] = positions[symbol][(state >> bits) - count] + TANS_STATES

    writer = BitWriter()
    writer.write(states[0] - TANS_STATES, TANS_LOG)
    writer.write(states[1] - TANS_STATES, TANS_LOG)
    for value, bits in reversed(steps):
        writer.write(value, bits)
    return writer.to_bytes()
