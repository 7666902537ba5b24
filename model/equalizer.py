FFE_TAPS = 28
FFE_LANES = 4
TAPS_PER_LANE = 7
MAIN_TAP = 4
MAIN_TAP_RESET = 5242880
LEAK_SHIFT = 7
PILOT_BLOCKS = 4
PILOT_SUM_LEAST = 1 << 14
UNLOCKED_BLOCKS = 32
NEWEST_TAPS = (0, 7, 14, 21)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# shift right, rounding to nearest with halves up
def rounded(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class Equalizer:
    def __init__(self, dfe_taps=126, regs=None):
        if dfe_taps % TAPS_PER_LANE or not 84 <= dfe_taps <= 140:
            raise ValueError("DFE_TAPS must be a multiple of 7 from 84 to 140")
        self.dfe_taps = dfe_taps
        self.dfe_lanes = dfe_taps // TAPS_PER_LANE
        self.regs = regs
        self.w_i = [0] * FFE_TAPS
        self.w_q = [0] * FFE_TAPS
        self.w_i[MAIN_TAP] = MAIN_TAP_RESET
        self.v = [0] * (dfe_taps + 1)
        self.x_i = []
        self.x_q = []
        self.d = []
        self.e = []
        self.pilot_sum_i = 0
        self.pilot_sum_q = 0
        self.pilot_run = 0
        self.pilot_seen = False
        self.unlocked_run = 0
        self.restart_due = False
        self.older_i = 0
        self.older_q = 0
        self.feedback_sum = 0
        self.symbol = -1
        self.slot = None
        self.drain_slots_left = 0
        self.drain_lane = 0
        self.drain_block = None
        self.drain_words = {}
        self.snapshots = []
        self.snapshot_started = False
        self.slot_words = []

    def coefficient_i(self, k):
        return self.w_i[k] >> 8

    def coefficient_q(self, k):
        return self.w_q[k] >> 8

    def coefficient_b(self, k):
        return self.v[k] >> 6

    def sample(self, n):
        if n < 0:
            return 0, 0
        return self.x_i[n], self.x_q[n]

    def decision(self, n):
        return self.d[n] if n >= 0 else 0

    def error(self, n):
        return self.e[n] if n >= 0 else 0

    def restart_taps(self):
        self.w_i = [0] * FFE_TAPS
        self.w_q = [0] * FFE_TAPS
        self.w_i[MAIN_TAP] = MAIN_TAP_RESET
        self.v = [0] * (self.dfe_taps + 1)

    # locked: the segment-sync lock of the slicer's latest record, that of symbol s-1
    def output(self, x_i, x_q, last, locked=False):
        if self.slot is not None:
            raise RuntimeError("feedback() missing for the previous symbol")
        self.symbol += 1
        s = self.symbol
        self.x_i.append(x_i)
        self.x_q.append(x_q)

        # slot controls, sampled as the slot starts
        held = self.drain_slots_left > 0
        clear = self.restart_due and not held
        if clear:
            self.restart_due = False
        self.slot = dict(
            last=last,
            update=bool(self.regs.adapt) and (self.pilot_seen or not self.regs.nco_loop) and not held,
            clear=clear,
            mu_ffe=self.regs.mu_ffe & 15,
            mu_dfe=self.regs.mu_dfe & 15,
            drain_lane=self.drain_lane if held else None,
        )
        if held:
            self.drain_slots_left -= 1
            self.drain_lane += 1

        # carrier search: four successive blocks that disagree with the state change it; the equalizer restarts
        # when the state clears while the taps adapt, or after UNLOCKED_BLOCKS blocks in a row that adapted
        # without the segment-sync lock at their end
        self.pilot_sum_i += x_i
        self.pilot_sum_q += x_q
        if last:
            in_phase = self.pilot_sum_i > 2 * abs(self.pilot_sum_q) and self.pilot_sum_i >= PILOT_SUM_LEAST
            searched = bool(self.regs.adapt) and bool(self.regs.nco_loop) and self.pilot_seen
            lost = self.pilot_seen and not in_phase and self.pilot_run == PILOT_BLOCKS - 1
            stale = not locked and self.unlocked_run == UNLOCKED_BLOCKS - 1
            if searched and (lost or stale):
                self.pilot_seen = False
                self.pilot_run = 0
                self.unlocked_run = 0
                self.restart_due = True
            elif in_phase != self.pilot_seen:
                self.pilot_run += 1
                if self.pilot_run == PILOT_BLOCKS:
                    self.pilot_seen = in_phase
                    self.pilot_run = 0
            else:
                self.pilot_run = 0
            if not (searched and (lost or stale)):
                self.unlocked_run = self.unlocked_run + 1 if searched and not locked else 0
            self.pilot_sum_i = 0
            self.pilot_sum_q = 0

        # newest products, with the taps as they stand after slot s-1
        acc_i = self.older_i + 256 * self.feedback_sum
        acc_q = self.older_q
        for k in NEWEST_TAPS:
            sample_i, sample_q = self.sample(s - k)
            acc_i += self.coefficient_i(k) * sample_i - self.coefficient_q(k) * sample_q
            acc_q += self.coefficient_i(k) * sample_q + self.coefficient_q(k) * sample_i
        return sat(acc_i >> 14, 14), sat(acc_q >> 14, 14)

    def feedback(self, d, e_i):
        if self.slot is None:
            raise RuntimeError("output() missing for this symbol")
        s = self.symbol
        slot = self.slot
        self.d.append(d)
        self.e.append(e_i)

        # older products of symbol s+1, with the taps as they stand after slot s-1
        older_i = 0
        older_q = 0
        for k in range(1, FFE_TAPS):
            if k in NEWEST_TAPS:
                continue
            sample_i, sample_q = self.sample(s + 1 - k)
            older_i += self.coefficient_i(k) * sample_i - self.coefficient_q(k) * sample_q
            older_q += self.coefficient_i(k) * sample_q + self.coefficient_q(k) * sample_i
        feedback_sum = 0
        for k in range(1, self.dfe_taps + 1):
            feedback_sum += self.coefficient_b(k) * self.decision(s + 1 - k)
        self.older_i = older_i
        self.older_q = older_q
        self.feedback_sum = feedback_sum

        # snapshot drain, one lane per slot
        self.slot_words = []
        self.snapshot_started = False
        lane = slot["drain_lane"]
        if lane is not None:
            if lane < FFE_LANES:
                for j in range(TAPS_PER_LANE):
                    k = TAPS_PER_LANE * lane + j
                    word = ((self.coefficient_q(k) & 0xFFFF) << 16) | (self.coefficient_i(k) & 0xFFFF)
                    self.slot_words.append((k, word))
            else:
                base = TAPS_PER_LANE * (lane - FFE_LANES)
                for j in range(TAPS_PER_LANE):
                    k = base + TAPS_PER_LANE - j
                    self.slot_words.append((27 + k, self.coefficient_b(k) & 0xFFFF))
            self.drain_words.update(self.slot_words)
            if lane == FFE_LANES + self.dfe_lanes - 1:
                self.snapshots.append((self.drain_block, self.drain_words))
                self.drain_words = {}

        # delayed lms, error and data of symbol s-2; a restart slot writes the reset taps instead
        if slot["clear"]:
            self.restart_taps()
        elif slot["update"]:
            e = self.error(s - 2)
            mu = slot["mu_ffe"]
            leak = mu + LEAK_SHIFT
            for k in range(FFE_TAPS):
                sample_i, sample_q = self.sample(s - 2 - k)
                leak_i = 0 if k == MAIN_TAP else rounded(self.w_i[k], leak)
                leak_q = rounded(self.w_q[k], leak)
                self.w_i[k] = sat(self.w_i[k] - rounded(e * sample_i, mu) - leak_i, 24)
                self.w_q[k] = sat(self.w_q[k] + rounded(e * sample_q, mu) - leak_q, 24)
            for k in range(1, self.dfe_taps + 1):
                d = self.decision(s - 2 - k)
                term = (e * abs(d) * 4096) >> slot["mu_dfe"]
                self.v[k] = sat(self.v[k] - (term if d > 0 else -term), 22)

        # a block's last slot starts the drain of its snapshot
        if slot["last"]:
            self.drain_slots_left = FFE_LANES + self.dfe_lanes
            self.drain_lane = 0
            self.drain_block = s >> 8
            self.snapshot_started = True
        self.slot = None

    def take_snapshot(self):
        if not self.snapshots:
            return None
        return self.snapshots.pop(0)

    def taps(self):
        return (
            [self.coefficient_i(k) for k in range(FFE_TAPS)],
            [self.coefficient_q(k) for k in range(FFE_TAPS)],
            [self.coefficient_b(k) for k in range(1, self.dfe_taps + 1)],
        )
