class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, value, count):
        if count == 0:
            return
        if value < 0 or value >> count:
            raise ValueError("value %d does not fit in %d bits" % (value, count))
        self.value |= value << self.length
        self.length += count

    def write_code(self, code, length):
        # huffman codes go out most significant bit first
        self.write(reverse_bits(code, length), length)

    def to_bytes(self):
        return self.value.to_bytes((self.length + 7) // 8, "little")


class Overrun(Exception):
    pass


class BitReader:
    def __init__(self, data, start, length):
        self.data = bytes(data[start:start + length]) + bytes(8)
        self.limit = 8 * length
        self.position = 0

    def peek(self, count):
        index = self.position >> 3
        window = int.from_bytes(self.data[index:index + 4], "little")
        return (window >> (self.position & 7)) & ((1 << count) - 1)

    def skip(self, count):
        if self.position + count > self.limit:
            raise Overrun()
        self.position += count

    def read(self, count):
        if count == 0:
            return 0
        if count > 24:
            low = self.read(16)
            return low | (self.read(count - 16) << 16)
        value = self.peek(count)
        self.skip(count)
        return value


def reverse_bits(value, count):
    result = 0
    for _ in range(count):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
