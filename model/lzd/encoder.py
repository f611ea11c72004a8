import numpy as np

from . import format as fmt
from . import huffman, tans
from .bits import BitWriter

CHAIN_DEPTH = 24
LAZY_LIMIT = 48


def match_length(data, older, newer, limit):
    length = 0
    step = 32
    while step >= 8:
        if length + step <= limit and data[older + length:older + length + step] == \
                data[newer + length:newer + length + step]:
            length += step
            step = min(step * 2, 4096)
        else:
            step //= 4
    while length < limit and data[older + length] == data[newer + length]:
        length += 1
    return length


def match_score(length, offset, repeat):
    if repeat:
        return 8 * length - 2
    return 8 * length - fmt.offset_class(offset) - 4


def shortest_match(offset):
    if offset <= 1024:
        return fmt.MIN_MATCH
    return fmt.MIN_MATCH + 1


class Matcher:
    def __init__(self, data, window=fmt.WINDOW_BYTES, depth=CHAIN_DEPTH):
        self.data = data
        self.window = window
        self.depth = depth
        self.size = len(data)
        values = np.frombuffer(data, dtype=np.uint8).astype(np.int64)
        if self.size >= fmt.MIN_MATCH:
            self.keys = ((values[:-2] << 16) | (values[1:-1] << 8) | values[2:]).tolist()
        else:
            self.keys = []
        self.head = {}
        self.previous = [-1] * self.size
        self.inserted = 0

    def insert_to(self, position):
        limit = min(position, len(self.keys))
        while self.inserted < limit:
            key = self.keys[self.inserted]
            self.previous[self.inserted] = self.head.get(key, -1)
            self.head[key] = self.inserted
            self.inserted += 1

    def find(self, position, repeats):
        self.insert_to(position)
        limit = self.size - position
        best = (0, 0, 0)
        if limit < fmt.MIN_MATCH:
            return best
        data = self.data

        # repeat offsets first
        for offset in repeats:
            if offset <= position:
                length = match_length(data, position - offset, position, limit)
                if length >= fmt.MIN_MATCH:
                    score = match_score(length, offset, True)
                    if score > best[0]:
                        best = (score, length, offset)

        # hash chain
        candidate = self.head.get(self.keys[position], -1)
        depth = self.depth
        best_length = max(best[1], fmt.MIN_MATCH - 1)
        while candidate >= 0 and depth and best_length < limit:
            offset = position - candidate
            if offset > self.window:
                break
            if data[candidate + best_length] == data[position + best_length]:
                length = match_length(data, candidate, position, limit)
                if length >= shortest_match(offset):
                    score = match_score(length, offset, offset in repeats)
                    if score > best[0]:
                        best = (score, length, offset)
                        best_length = max(best_length, length)
            candidate = self.previous[candidate]
            depth -= 1
        return best


def update_repeats(repeats, offset):
    if offset == repeats[0]:
        return repeats
    if offset == repeats[1]:
        return [repeats[1], repeats[0], repeats[2]]
    if offset == repeats[2]:
        return [repeats[2], repeats[0], repeats[1]]
    return [offset, repeats[0], repeats[1]]


def parse(data, depth=CHAIN_DEPTH):
    """Greedy parse with one step of lazy evaluation, as (literals, match, offset) tokens."""
    data = bytes(data)
    matcher = Matcher(data, depth=depth)
    tokens = []
    repeats = list(fmt.REPEAT_OFFSETS)
    run = 0
    position = 0
    pending = None
    while position < len(data):
        found = pending if pending is not None else matcher.find(position, repeats)
        pending = None
        if found[1] == 0:
            run += 1
            position += 1
            continue
        if found[1] < LAZY_LIMIT and position + 1 < len(data):
            following = matcher.find(position + 1, repeats)
            if following[0] > found[0] + 8:
                run += 1
                position += 1
                pending = following
                continue
        _, length, offset = found
        tokens.append((run, length, offset))
        repeats = update_repeats(repeats, offset)
        run = 0
        position += length
    if run or not tokens:
        tokens.append((run, 0, 0))
    return tokens


def expand(tokens, literals):
    output = bytearray()
    source = iter(literals)
    for literal_length, match_length_, offset in tokens:
        for _ in range(literal_length):
            output.append(next(source))
        for _ in range(match_length_):
            output.append(output[-offset])
    return bytes(output)


def split_literals(data, tokens):
    literals = bytearray()
    position = 0
    for literal_length, match_length_, _ in tokens:
        literals += data[position:position + literal_length]
        position += literal_length + match_length_
    if position != len(data):
        raise ValueError("tokens cover %d of %d bytes" % (position, len(data)))
    return bytes(literals)


def token_symbols(tokens):
    symbols = []
    offset_symbols = []
    repeats = list(fmt.REPEAT_OFFSETS)
    for literal_length, match_length_, offset in tokens:
        literal_class = fmt.literal_class(literal_length)
        match_class = fmt.match_class(match_length_)
        literal_base, literal_bits = fmt.LITERAL_CLASSES[literal_class]
        match_base, match_bits = fmt.MATCH_CLASSES[match_class]
        symbols.append((16 * literal_class + match_class,
                        [(literal_length - literal_base, literal_bits),
                         (match_length_ - match_base, match_bits)]))
        if match_length_ == 0:
            continue
        if offset in repeats:
            offset_symbols.append((repeats.index(offset), []))
        else:
            offset_class = fmt.offset_class(offset)
            base, bits = fmt.OFFSET_CLASSES[offset_class]
            offset_symbols.append((3 + offset_class, [(offset - base, bits)]))
        repeats = update_repeats(repeats, offset)
    return symbols, offset_symbols


def write_symbols(symbols, lengths):
    codes = huffman.canonical_codes(lengths)
    writer = BitWriter()
    for index, (symbol, _) in enumerate(symbols):
        writer.write_code(codes[symbol], lengths[symbol])
        if index:
            for value, bits in symbols[index - 1][1]:
                writer.write(value, bits)
    if symbols:
        for value, bits in symbols[-1][1]:
            writer.write(value, bits)
    return writer.to_bytes()


def pack_nibbles(values, count):
    packed = bytearray(count // 2)
    for index, value in enumerate(values):
        packed[index // 2] |= value << (4 * (index % 2))
    return bytes(packed)


def put(header, offset, value, size=4):
    header[offset:offset + size] = value.to_bytes(size, "little")


def build_compressed(data, tokens, lit_states=fmt.LIT_STATES):
    """Compressed chunk for a token list that reproduces data."""
    decoders = lit_states // 2
    literals = split_literals(data, tokens)
    symbols, offset_symbols = token_symbols(tokens)

    # codes
    frequencies = [0] * fmt.LENGTH_SYMBOLS
    for symbol, _ in symbols:
        frequencies[symbol] += 1
    length_sizes = huffman.build_lengths(frequencies)
    frequencies = [0] * fmt.OFFSET_SYMBOLS
    for symbol, _ in offset_symbols:
        frequencies[symbol] += 1
    offset_sizes = huffman.build_lengths(frequencies)
    literal_frequencies = [0] * 256
    for value in literals:
        literal_frequencies[value] += 1
    counts = tans.normalize(literal_frequencies)

    # streams 1 to 2 + D
    positions = tans.spread(counts)
    streams = [write_symbols(symbols, length_sizes), write_symbols(offset_symbols, offset_sizes)]
    for decoder in range(decoders):
        streams.append(tans.encode_substream(literals[decoder::decoders], counts, positions))

    header = bytearray(fmt.HEADER_BYTES)
    header[fmt.FIELD_TYPE] = fmt.TYPE_COMPRESSED
    header[fmt.FIELD_LIT_STATES] = lit_states
    put(header, fmt.FIELD_RAW_SIZE, len(data))
    put(header, fmt.FIELD_LIT_COUNT, len(literals))
    put(header, fmt.FIELD_TOKEN_COUNT, len(symbols))
    put(header, fmt.FIELD_MATCH_COUNT, len(offset_symbols))
    offset = fmt.HEADER_BYTES
    for index, stream in enumerate(streams):
        put(header, fmt.FIELD_STREAM_TABLE + 8 * index, offset)
        put(header, fmt.FIELD_STREAM_TABLE + 8 * index + 4, len(stream))
        offset += len(stream)
    header[fmt.FIELD_TANS_COUNTS:fmt.FIELD_TANS_COUNTS + 256] = bytes(counts)
    header[fmt.FIELD_LENGTH_SIZES:fmt.FIELD_LENGTH_SIZES + 128] = pack_nibbles(length_sizes, 256)
    header[fmt.FIELD_OFFSET_SIZES:fmt.FIELD_OFFSET_SIZES + 16] = pack_nibbles(offset_sizes, 32)
    return bytes(header) + b"".join(streams)


def build_stored(data, lit_states=fmt.LIT_STATES):
    header = bytearray(fmt.STORED_HEADER_BYTES)
    header[fmt.FIELD_TYPE] = fmt.TYPE_STORED
    header[fmt.FIELD_LIT_STATES] = lit_states
    put(header, fmt.FIELD_RAW_SIZE, len(data))
    stream = fmt.FIELD_STREAM_TABLE + 8 * (fmt.STREAM_LITERAL - 1)
    put(header, stream, fmt.STORED_HEADER_BYTES)
    put(header, stream + 4, len(data))
    return bytes(header) + bytes(data)


def compress(data, lit_states=fmt.LIT_STATES, stored=None, tokens=None):
    """One chunk. stored=None picks the smaller form, True or False forces one."""
    data = bytes(data)
    if not 1 <= len(data) <= fmt.MAX_RAW_BYTES:
        raise ValueError("chunk of %d bytes" % len(data))
    if stored:
        return build_stored(data, lit_states)
    if tokens is None:
        tokens = parse(data)
    chunk = build_compressed(data, tokens, lit_states)
    if stored is None and len(chunk) >= fmt.STORED_HEADER_BYTES + len(data):
        return build_stored(data, lit_states)
    return chunk


FAULTS = (
    "bad_type",
    "bad_lit_states",
    "bad_header",
    "bad_tans_counts",
    "bad_code_lengths",
    "stream_overrun",
    "size_mismatch",
)


def malform(chunk, fault, lit_states=fmt.LIT_STATES):
    """A compressed chunk with one rule broken, as named by fault."""
    chunk = bytearray(chunk)
    if chunk[fmt.FIELD_TYPE] != fmt.TYPE_COMPRESSED:
        raise ValueError("malform takes a compressed chunk")

    def get(offset):
        return int.from_bytes(chunk[offset:offset + 4], "little")

    if fault == "bad_type":
        chunk[fmt.FIELD_TYPE] = 2
    elif fault == "bad_lit_states":
        chunk[fmt.FIELD_LIT_STATES] = 2 if lit_states != 2 else 4
    elif fault == "bad_header":
        put(chunk, fmt.FIELD_MATCH_COUNT, get(fmt.FIELD_TOKEN_COUNT) + 1)
    elif fault == "bad_tans_counts":
        place = fmt.FIELD_TANS_COUNTS + min(
            k for k in range(256) if chunk[fmt.FIELD_TANS_COUNTS + k] < 255)
        chunk[place] += 1
    elif fault == "bad_code_lengths":
        # one code a bit longer leaves the length code incomplete
        sizes = [(chunk[fmt.FIELD_LENGTH_SIZES + k // 2] >> (4 * (k % 2))) & 15 for k in range(256)]
        symbol = max((s for s in range(256) if 0 < sizes[s] < fmt.MAX_CODE_BITS),
                     key=lambda s: (sizes[s], -s))
        chunk[fmt.FIELD_LENGTH_SIZES + symbol // 2] += 1 << (4 * (symbol % 2))
    elif fault == "stream_overrun":
        place = fmt.FIELD_STREAM_TABLE + 8 * (fmt.STREAM_LITERAL - 1) + 4
        length = get(place)
        if length == 0:
            raise ValueError("literal substream 0 is empty")
        put(chunk, place, length - max(1, length // 4))
    elif fault == "size_mismatch":
        put(chunk, fmt.FIELD_RAW_SIZE, get(fmt.FIELD_RAW_SIZE) + 1)
    else:
        raise ValueError(fault)
    return bytes(chunk)
