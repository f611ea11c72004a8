import heapq

from .bits import reverse_bits
from .format import CODE_SPACE, MAX_CODE_BITS


def kraft_sum(lengths):
    return sum(1 << (MAX_CODE_BITS - length) for length in lengths if length)


def build_lengths(frequencies, max_bits=MAX_CODE_BITS):
    lengths = [0] * len(frequencies)
    used = [symbol for symbol, count in enumerate(frequencies) if count > 0]

    # a complete code needs two symbols at least
    for symbol in range(len(frequencies)):
        if len(used) >= 2:
            break
        if symbol not in used:
            used.append(symbol)
    used.sort()
    weight = {symbol: max(frequencies[symbol], 1) for symbol in used}

    # plain huffman tree
    heap = [(weight[symbol], symbol, [symbol]) for symbol in used]
    heapq.heapify(heap)
    while len(heap) > 1:
        weight_a, order_a, members_a = heapq.heappop(heap)
        weight_b, order_b, members_b = heapq.heappop(heap)
        for symbol in members_a + members_b:
            lengths[symbol] += 1
        heapq.heappush(heap, (weight_a + weight_b, min(order_a, order_b), members_a + members_b))

    # clamp, then lengthen the deepest short codes until the sum fits
    limit_space = 1 << max_bits
    for symbol in used:
        lengths[symbol] = min(lengths[symbol], max_bits)
    total = sum(1 << (max_bits - lengths[symbol]) for symbol in used)
    while total > limit_space:
        candidates = [symbol for symbol in used if lengths[symbol] < max_bits]
        symbol = max(candidates, key=lambda s: (lengths[s], -weight[s], s))
        total -= 1 << (max_bits - lengths[symbol] - 1)
        lengths[symbol] += 1

    # fill the spare code space, most frequent symbols first
    for symbol in sorted(used, key=lambda s: (-weight[s], s)):
        while lengths[symbol] > 1 and total + (1 << (max_bits - lengths[symbol])) <= limit_space:
            total += 1 << (max_bits - lengths[symbol])
            lengths[symbol] -= 1
    if total != limit_space:
        raise AssertionError("code space %d after length limiting" % total)
    return lengths


def canonical_codes(lengths):
    counts = [0] * (MAX_CODE_BITS + 2)
    for length in lengths:
        if length:
            counts[length] += 1
    first = [0] * (MAX_CODE_BITS + 2)
    code = 0
    for length in range(1, MAX_CODE_BITS + 1):
        code = (code + counts[length - 1]) << 1 if length > 1 else 0
        first[length] = code
    next_code = list(first)
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def decode_table(lengths):
    if kraft_sum(lengths) != CODE_SPACE:
        raise ValueError("code not complete")
    table = [None] * CODE_SPACE
    for symbol, code in enumerate(canonical_codes(lengths)):
        length = lengths[symbol]
        if not length:
            continue
        reversed_code = reverse_bits(code, length)
        for high in range(1 << (MAX_CODE_BITS - length)):
            table[reversed_code | (high << length)] = (symbol, length)
    return table
