import bisect

LIT_STATES = 6
MAX_RAW_BYTES = 65536
WINDOW_BYTES = 16384
HEADER_BYTES = 512
STORED_HEADER_BYTES = 64
MIN_MATCH = 3
MAX_CODE_BITS = 12
CODE_SPACE = 1 << MAX_CODE_BITS
TANS_LOG = 8
TANS_STATES = 1 << TANS_LOG
TANS_STEP = 163
LENGTH_SYMBOLS = 256
OFFSET_SYMBOLS = 18
OFFSET_FIELDS = 32
REPEAT_OFFSETS = (1, 4, 8)

TYPE_STORED = 0
TYPE_COMPRESSED = 1

STREAM_HEADER = 0
STREAM_LENGTH = 1
STREAM_OFFSET = 2
STREAM_LITERAL = 3

OK = 0
BAD_TYPE = 1
BAD_LIT_STATES = 2
BAD_HEADER = 3
DST_TOO_SMALL = 4
BAD_TANS_COUNTS = 5
BAD_CODE_LENGTHS = 6
STREAM_OVERRUN = 7
BAD_OFFSET = 8
SIZE_MISMATCH = 9
READ_ERROR = 10
WRITE_ERROR = 11
BAD_DESCRIPTOR = 12

STATUS_NAMES = {
    OK: "OK",
    BAD_TYPE: "BAD_TYPE",
    BAD_LIT_STATES: "BAD_LIT_STATES",
    BAD_HEADER: "BAD_HEADER",
    DST_TOO_SMALL: "DST_TOO_SMALL",
    BAD_TANS_COUNTS: "BAD_TANS_COUNTS",
    BAD_CODE_LENGTHS: "BAD_CODE_LENGTHS",
    STREAM_OVERRUN: "STREAM_OVERRUN",
    BAD_OFFSET: "BAD_OFFSET",
    SIZE_MISMATCH: "SIZE_MISMATCH",
    READ_ERROR: "READ_ERROR",
    WRITE_ERROR: "WRITE_ERROR",
    BAD_DESCRIPTOR: "BAD_DESCRIPTOR",
}

# header field offsets
FIELD_TYPE = 0x000
FIELD_LIT_STATES = 0x001
FIELD_RAW_SIZE = 0x004
FIELD_LIT_COUNT = 0x008
FIELD_TOKEN_COUNT = 0x00C
FIELD_MATCH_COUNT = 0x010
FIELD_STREAM_TABLE = 0x020
FIELD_TANS_COUNTS = 0x060
FIELD_LENGTH_SIZES = 0x160
FIELD_OFFSET_SIZES = 0x1E0

# class tables: (base, extra bits)
LITERAL_CLASSES = [(c, 0) for c in range(8)] + [
    (8, 1), (10, 2), (14, 3), (22, 4), (38, 6), (102, 8), (358, 12), (4454, 16)]
MATCH_CLASSES = [(0, 0)] + [(c + 2, 0) for c in range(1, 8)] + [
    (10, 1), (12, 2), (16, 3), (24, 4), (40, 5), (72, 7), (200, 10), (1224, 16)]
OFFSET_CLASSES = [(1, 0), (2, 0)] + [((1 << (c - 1)) + 1, c - 1) for c in range(2, 15)]

_literal_bases = [base for base, _ in LITERAL_CLASSES]
_match_bases = [base for base, _ in MATCH_CLASSES]


def literal_class(length):
    return bisect.bisect_right(_literal_bases, length) - 1


def match_class(length):
    if length == 0:
        return 0
    if length < MIN_MATCH:
        raise ValueError("match length %d under the minimum" % length)
    return bisect.bisect_right(_match_bases, length) - 1


def offset_class(offset):
    return (offset - 1).bit_length()


def stream_count(lit_states):
    return 2 + lit_states // 2
