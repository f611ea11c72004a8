import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.lzd import decoder, encoder, workload
from model.lzd import format as fmt

SEGMENT_BYTES = 16
CHUNK_OVERHEAD_CYCLES = 2000
PAIR_BYTES_PER_CYCLE = 16
SLICES = 4
TARGET_BYTES_PER_CYCLE = 12

LITERAL_BUCKETS = ((0, 0), (1, 1), (2, 2), (3, 3), (4, 7), (8, 15), (16, 63), (64, 255), (256, None))
MATCH_BUCKETS = ((0, 0), (3, 3), (4, 4), (5, 6), (7, 8), (9, 15), (16, 31), (32, 63), (64, 255), (256, None))


def token_cycles(literal_length, match_length, position, decoders):
    """Cycles of one token that starts at output byte position."""
    size = literal_length + match_length
    segments = 0
    if size:
        segments = (position + size - 1) // SEGMENT_BYTES - position // SEGMENT_BYTES + 1
    literal_cycles = -(-literal_length // decoders)
    return max(segments, literal_cycles, 1), segments, literal_cycles


class Estimate:
    def __init__(self, lit_states):
        self.decoders = lit_states // 2
        self.chunks = []
        self.literal_histogram = [0] * len(LITERAL_BUCKETS)
        self.match_histogram = [0] * len(MATCH_BUCKETS)
        self.limits = {"segments": 0, "literals": 0, "token": 0}

    def add_chunk(self, name, chunk, lit_states):
        tokens = []
        status, output = decoder.decompress(chunk, len(chunk), fmt.MAX_RAW_BYTES, lit_states, tokens)
        if status != fmt.OK:
            raise RuntimeError("%s does not decode: %s" % (name, fmt.STATUS_NAMES[status]))
        if chunk[fmt.FIELD_TYPE] != fmt.TYPE_COMPRESSED:
            raise RuntimeError("%s is a stored chunk" % name)

        position = 0
        cycles = 0
        literals = 0
        for literal_length, match_length, _ in tokens:
            total, segments, literal_cycles = token_cycles(literal_length, match_length, position, self.decoders)
            cycles += total
            if total == segments and segments > 1:
                self.limits["segments"] += 1
            elif total == literal_cycles and literal_cycles > 1:
                self.limits["literals"] += 1
            else:
                self.limits["token"] += 1
            position += literal_length + match_length
            literals += literal_length
            self.literal_histogram[bucket(LITERAL_BUCKETS, literal_length)] += 1
            self.match_histogram[bucket(MATCH_BUCKETS, match_length)] += 1
        self.chunks.append({
            "name": name,
            "raw": len(output),
            "compressed": len(chunk),
            "literals": literals,
            "tokens": len(tokens),
            "cycles": cycles,
        })

    def totals(self):
        raw = sum(chunk["raw"] for chunk in self.chunks)
        cycles = sum(chunk["cycles"] for chunk in self.chunks)
        overhead = CHUNK_OVERHEAD_CYCLES * len(self.chunks)
        slice_rate = raw / (cycles + overhead)
        pair_rate = min(2 * slice_rate, PAIR_BYTES_PER_CYCLE)
        return {
            "raw": raw,
            "compressed": sum(chunk["compressed"] for chunk in self.chunks),
            "literal_fraction": sum(chunk["literals"] for chunk in self.chunks) / raw,
            "tokens": sum(chunk["tokens"] for chunk in self.chunks),
            "token_rate": raw / cycles,
            "slice_rate": slice_rate,
            "four_slice_rate": pair_rate * (SLICES / 2),
        }


def bucket(buckets, value):
    for index, (low, high) in enumerate(buckets):
        if value >= low and (high is None or value <= high):
            return index
    raise ValueError(value)


def bucket_name(low, high):
    if high is None:
        return "%d+" % low
    if low == high:
        return "%d" % low
    return "%d-%d" % (low, high)


def histogram_lines(title, buckets, counts):
    total = sum(counts)
    lines = ["%s (tokens)" % title]
    for (low, high), count in zip(buckets, counts):
        lines.append("  %-8s %7d  %5.1f%%" % (bucket_name(low, high), count, 100.0 * count / total))
    return lines


def main():
    parser = argparse.ArgumentParser(description="rate estimate of the texture workload")
    parser.add_argument("--chunks", type=int, default=8, help="workload chunks, seeds 0 to N-1")
    parser.add_argument("--lit-states", type=int, default=fmt.LIT_STATES, choices=(2, 4, 6, 8))
    arguments = parser.parse_args()

    estimate = Estimate(arguments.lit_states)
    for seed in range(arguments.chunks):
        chunk = encoder.compress(workload.generate(seed), arguments.lit_states)
        estimate.add_chunk("workload_%d" % seed, chunk, arguments.lit_states)

    print("chunk          raw  compressed  literals  tokens  cycles  bytes/cycle")
    for chunk in estimate.chunks:
        print("%-10s %7d %11d %8.3f %7d %7d %12.2f" % (
            chunk["name"], chunk["raw"], chunk["compressed"], chunk["literals"] / chunk["raw"],
            chunk["tokens"], chunk["cycles"], chunk["raw"] / chunk["cycles"]))
    print()
    for line in histogram_lines("literal run L", LITERAL_BUCKETS, estimate.literal_histogram):
        print(line)
    for line in histogram_lines("match length M", MATCH_BUCKETS, estimate.match_histogram):
        print(line)
    limits = estimate.limits
    tokens = sum(limits.values())
    print("token cycles set by segments %.1f%%, literal decoders %.1f%%, one-cycle floor %.1f%%" % tuple(
        100.0 * limits[key] / tokens for key in ("segments", "literals", "token")))
    print()

    totals = estimate.totals()
    print("LIT_STATES                  %d (%d literals per cycle)" % (arguments.lit_states, estimate.decoders))
    print("compression ratio           %.3f" % (totals["raw"] / totals["compressed"]))
    print("literal fraction f          %.3f" % totals["literal_fraction"])
    print("bytes per token             %.2f" % (totals["raw"] / totals["tokens"]))
    print("slice bytes/cycle, tokens   %.2f" % totals["token_rate"])
    print("slice bytes/cycle, chunk    %.2f (with %d cycles per chunk)" % (totals["slice_rate"], CHUNK_OVERHEAD_CYCLES))
    print("four slices bytes/cycle     %.2f (pairs limited to %d, target %d)" % (
        totals["four_slice_rate"], PAIR_BYTES_PER_CYCLE, TARGET_BYTES_PER_CYCLE))


if __name__ == "__main__":
    main()
