NCO_KP_RESET = 2
NCO_KI_RESET = 3

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
WORD = (1 << 21) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def csa(a, b, c, carry_in):
    majority = (a & b) | (a & c) | (b & c)
    return a ^ b ^ c, ((majority << 1) | carry_in) & WORD


def shift(word, amount):
    return (signed(word, 21) >> amount) & WORD


def accumulate(pair, shifted, subtract):
    total, carry = pair
    upper, lower = shifted
    if subtract:
        upper ^= WORD
        lower ^= WORD
    total, carry = csa(total, carry, upper, int(subtract))
    return csa(total, carry, lower, int(subtract))


def resolve(pair):
    total = signed(pair[0] + pair[1], 21)
    return sat(total >> 4, 14)


def quadrant_step(in_i, in_q, phi):
    quadrant = (phi >> 14) & 3
    if quadrant == 0:
        return in_i, in_q
    if quadrant == 1:
        return in_q, -in_i
    if quadrant == 2:
        return -in_i, -in_q
    return -in_q, in_i


def derotate(in_i, in_q, phi):
    x, y = quadrant_step(in_i, in_q, phi)
    x_pair = ((x << 4) & WORD, 0)
    y_pair = ((y << 4) & WORD, 0)
    angle = phi & 0x3FFF

    for i, step in enumerate(ANGLES):
        positive = angle >= 0
        x_shifted = (shift(x_pair[0], i), shift(x_pair[1], i))
        y_shifted = (shift(y_pair[0], i), shift(y_pair[1], i))
        x_pair = accumulate(x_pair, y_shifted, not positive)
        y_pair = accumulate(y_pair, x_shifted, positive)
        angle = angle - step if positive else angle + step

    return resolve(x_pair), resolve(y_pair)


class FrontEnd:

    def __init__(self, regs):
        self.regs = regs
        self.freq = 0
        self.theta = 0
        self.detector = 0
        self.symbol_count = 0

    @property
    def phi(self):
        return self.theta >> 8

    def step(self, in_i, in_q):
        x_i, x_q = derotate(in_i, in_q, self.phi)

        # the update uses the previous symbol's detector value
        u = self.detector if self.regs.nco_loop else 0
        self.freq = sat(self.freq + (u >> self.regs.nco_ki), 24)
        proportional = (u * 256) >> self.regs.nco_kp
        self.theta = (self.theta + self.freq + proportional) & 0xFFFFFF
        self.detector = x_q

        self.symbol_count = (self.symbol_count + 1) & 0xFFFFFFFF
        return x_i, x_q
