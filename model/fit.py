BLOCK_LENGTH = 256


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def pack(d, e_i, e_q):
    return (d & 0xF) << 24 | (e_i & 0xFFF) << 12 | (e_q & 0xFFF)


def unpack(word):
    return signed(word >> 24, 4), signed(word >> 12, 12), signed(word, 12)


def solve(s2, s4, s6, p1, p3, q1):
    det = s2 * s6 - s4 * s4
    conditioned = 64 * det < s2 * s6
    if conditioned:
        gain = sat(trunc_div(p1 * 64, s2), 16)
        compression = 0
    else:
        gain = sat(trunc_div((s6 * p1 - s4 * p3) * 64, det), 16)
        compression = sat(trunc_div((s2 * p3 - s4 * p1) * 16384, det), 16)
    phase = sat(trunc_div(q1 * 128, s2), 16)
    return gain, compression, phase, conditioned


class Fit:

    def __init__(self):
        self.block = 0
        self.count = 0
        self.words = []
        self.last_words = []
        self.sums = [0] * 6

    def step(self, d, e_i, e_q, last):
        s2, s4, s6, p1, p3, q1 = self.sums
        self.sums = [s2 + d ** 2, s4 + d ** 4, s6 + d ** 6, p1 + e_i * d, p3 + e_i * d ** 3, q1 + e_q * d]
        self.words.append(pack(d, e_i, e_q))
        if not last:
            return None

        gain, compression, phase, conditioned = solve(*self.sums)
        record = dict(block=self.block, gain=gain, compression=compression, phase=phase,
                      conditioned=conditioned)
        self.last_words = self.words
        self.words = []
        self.sums = [0] * 6
        self.block = (self.block + 1) & 0xFFFF
        self.count = (self.count + 1) & 0xFFFF
        return record

    @staticmethod
    def residuals(fit, words):
        result = []
        for word in words:
            d, e_i, _ = unpack(word)
            total = e_i * 16384 - fit['gain'] * d * 256 - fit['compression'] * d ** 3
            result.append(sat(total >> 16, 8))
        return result
