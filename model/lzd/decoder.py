from . import format as fmt
from . import huffman, tans
from .bits import BitReader, Overrun


class FormatError(Exception):
    def __init__(self, status):
        super().__init__(fmt.STATUS_NAMES[status])
        self.status = status


def field(data, offset, size=4):
    return int.from_bytes(data[offset:offset + size], "little")


def nibbles(data, offset, count):
    return [(data[offset + k // 2] >> (4 * (k % 2))) & 15 for k in range(count)]


def stream_entry(data, stream):
    place = fmt.FIELD_STREAM_TABLE + 8 * (stream - 1)
    return field(data, place), field(data, place + 4)


class SymbolStream:
    def __init__(self, reader, table, count, extra_bits):
        self.reader = reader
        self.table = table
        self.count = count
        self.extra_bits = extra_bits
        self.index = 0
        self.current = None

    def code(self):
        symbol, length = self.table[self.reader.peek(fmt.MAX_CODE_BITS)]
        self.reader.skip(length)
        return symbol

    def next(self):
        # the extra bits of a symbol follow the code of the next one
        if self.index == 0:
            self.current = self.code()
        symbol = self.current
        if self.index + 1 < self.count:
            self.current = self.code()
        extras = [self.reader.read(bits) for bits in self.extra_bits(symbol)]
        self.index += 1
        return symbol, extras


def token_extra_bits(symbol):
    return (fmt.LITERAL_CLASSES[symbol >> 4][1], fmt.MATCH_CLASSES[symbol & 15][1])


def offset_extra_bits(symbol):
    if symbol < 3:
        return ()
    return (fmt.OFFSET_CLASSES[symbol - 3][1],)


class LiteralDecoders:
    def __init__(self, data, entries, table, decoders):
        self.readers = [BitReader(data, offset, length) for offset, length in entries]
        self.table = table
        self.decoders = decoders
        self.states = [None] * decoders

    def literal(self, index):
        decoder = index % self.decoders
        reader = self.readers[decoder]
        states = self.states[decoder]
        if states is None:
            states = [reader.read(fmt.TANS_LOG), reader.read(fmt.TANS_LOG)]
            self.states[decoder] = states
        which = (index // self.decoders) & 1
        symbol, bits, base = self.table[states[which]]
        states[which] = base + reader.read(bits)
        return symbol


def check_header(data, src_len, dst_len, lit_states):
    if src_len < fmt.STORED_HEADER_BYTES or dst_len == 0:
        raise FormatError(fmt.BAD_DESCRIPTOR)

    chunk_type = data[fmt.FIELD_TYPE]
    if chunk_type not in (fmt.TYPE_STORED, fmt.TYPE_COMPRESSED):
        raise FormatError(fmt.BAD_TYPE)
    if data[fmt.FIELD_LIT_STATES] != lit_states:
        raise FormatError(fmt.BAD_LIT_STATES)

    # header fields and stream placement
    stored = chunk_type == fmt.TYPE_STORED
    header_bytes = fmt.STORED_HEADER_BYTES if stored else fmt.HEADER_BYTES
    if src_len < header_bytes:
        raise FormatError(fmt.BAD_HEADER)
    raw_size = field(data, fmt.FIELD_RAW_SIZE)
    lit_count = field(data, fmt.FIELD_LIT_COUNT)
    token_count = field(data, fmt.FIELD_TOKEN_COUNT)
    match_count = field(data, fmt.FIELD_MATCH_COUNT)
    if raw_size == 0 or raw_size > fmt.MAX_RAW_BYTES:
        raise FormatError(fmt.BAD_HEADER)
    if not stored:
        if lit_count > raw_size or token_count > raw_size or match_count > token_count:
            raise FormatError(fmt.BAD_HEADER)
    used = [fmt.STREAM_LITERAL] if stored else list(range(1, fmt.stream_count(lit_states) + 1))
    for stream in used:
        offset, length = stream_entry(data, stream)
        if length and (offset < header_bytes or offset + length > src_len):
            raise FormatError(fmt.BAD_HEADER)
    if stored and stream_entry(data, fmt.STREAM_LITERAL)[1] != raw_size:
        raise FormatError(fmt.BAD_HEADER)

    if raw_size > dst_len:
        raise FormatError(fmt.DST_TOO_SMALL)
    if stored:
        return None

    # tables
    counts = list(data[fmt.FIELD_TANS_COUNTS:fmt.FIELD_TANS_COUNTS + 256])
    if sum(counts) != fmt.TANS_STATES:
        raise FormatError(fmt.BAD_TANS_COUNTS)
    length_sizes = nibbles(data, fmt.FIELD_LENGTH_SIZES, fmt.LENGTH_SYMBOLS)
    offset_sizes = nibbles(data, fmt.FIELD_OFFSET_SIZES, fmt.OFFSET_FIELDS)
    if max(length_sizes + offset_sizes) > fmt.MAX_CODE_BITS:
        raise FormatError(fmt.BAD_CODE_LENGTHS)
    if any(offset_sizes[fmt.OFFSET_SYMBOLS:]):
        raise FormatError(fmt.BAD_CODE_LENGTHS)
    for sizes in (length_sizes, offset_sizes):
        if huffman.kraft_sum(sizes) != fmt.CODE_SPACE:
            raise FormatError(fmt.BAD_CODE_LENGTHS)
    return counts, length_sizes, offset_sizes[:fmt.OFFSET_SYMBOLS]


def decode_tokens(data, tables, lit_states, output, trace):
    counts, length_sizes, offset_sizes = tables
    decoders = lit_states // 2
    raw_size = field(data, fmt.FIELD_RAW_SIZE)
    lit_count = field(data, fmt.FIELD_LIT_COUNT)
    token_count = field(data, fmt.FIELD_TOKEN_COUNT)
    match_count = field(data, fmt.FIELD_MATCH_COUNT)

    lengths = SymbolStream(
        BitReader(data, *stream_entry(data, fmt.STREAM_LENGTH)),
        huffman.decode_table(length_sizes), token_count, token_extra_bits)
    offsets = SymbolStream(
        BitReader(data, *stream_entry(data, fmt.STREAM_OFFSET)),
        huffman.decode_table(offset_sizes), match_count, offset_extra_bits)
    entries = [stream_entry(data, fmt.STREAM_LITERAL + d) for d in range(decoders)]
    literals = LiteralDecoders(data, entries, tans.decode_table(counts), decoders)

    repeats = list(fmt.REPEAT_OFFSETS)
    literals_used = 0
    matches_used = 0
    for _ in range(token_count):
        symbol, (literal_extra, match_extra) = lengths.next()
        literal_length = fmt.LITERAL_CLASSES[symbol >> 4][0] + literal_extra
        match_length = fmt.MATCH_CLASSES[symbol & 15][0] + match_extra
        if literal_length > lit_count - literals_used:
            raise FormatError(fmt.SIZE_MISMATCH)
        if len(output) + literal_length + match_length > raw_size:
            raise FormatError(fmt.SIZE_MISMATCH)

        for _ in range(literal_length):
            output.append(literals.literal(literals_used))
            literals_used += 1
        if match_length == 0:
            if trace is not None:
                trace.append((literal_length, 0, 0))
            continue

        # offset and repeat update
        if matches_used == match_count:
            raise FormatError(fmt.SIZE_MISMATCH)
        symbol, extras = offsets.next()
        matches_used += 1
        if symbol == 0:
            offset = repeats[0]
        elif symbol == 1:
            offset = repeats[1]
            repeats = [repeats[1], repeats[0], repeats[2]]
        elif symbol == 2:
            offset = repeats[2]
            repeats = [repeats[2], repeats[0], repeats[1]]
        else:
            offset = fmt.OFFSET_CLASSES[symbol - 3][0] + extras[0]
            repeats = [offset, repeats[0], repeats[1]]
        if offset > len(output):
            raise FormatError(fmt.BAD_OFFSET)
        if trace is not None:
            trace.append((literal_length, match_length, offset))

        # byte-wise copy semantics
        if offset >= match_length:
            start = len(output) - offset
            output += output[start:start + match_length]
        else:
            pattern = output[-offset:]
            output += (pattern * (match_length // offset + 1))[:match_length]

    if len(output) != raw_size or literals_used != lit_count or matches_used != match_count:
        raise FormatError(fmt.SIZE_MISMATCH)


def decompress(chunk, src_len=None, dst_len=fmt.MAX_RAW_BYTES, lit_states=fmt.LIT_STATES, trace=None):
    """Decode one chunk as the slice does. Returns (status, output bytes).

    The output of a failed chunk is what was decoded before the failure. When
    trace is a list, every decoded token is appended to it as (L, M, offset).
    """
    if src_len is None:
        src_len = len(chunk)
    if len(chunk) < src_len:
        raise ValueError("chunk holds %d bytes, src_len is %d" % (len(chunk), src_len))
    data = bytes(chunk[:src_len]) + bytes(max(0, fmt.HEADER_BYTES - src_len))
    output = bytearray()
    try:
        tables = check_header(data, src_len, dst_len, lit_states)
        if tables is None:
            offset, length = stream_entry(data, fmt.STREAM_LITERAL)
            output += data[offset:offset + length]
            if trace is not None:
                trace.append((length, 0, 0))
        else:
            decode_tokens(data, tables, lit_states, output, trace)
    except FormatError as error:
        return error.status, bytes(output)
    except Overrun:
        return fmt.STREAM_OVERRUN, bytes(output)
    return fmt.OK, bytes(output)
