PILOT_RESET = 81920
SEGMENT_LENGTH = 832
SYNC_PATTERN = (5, -5, -5, 5)
PN511_PRELOAD = 0b010000000
PN63_PRELOAD = 0b100111
PN63_STARTS = (515, 578, 641)
MODE_WORD = 0x0A5F5A
FIELD_COUNT_END = 66
FIELD_THRESHOLD = 56


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# ATSC A/53 Part 2, section 5.3.2: bit 0 is the output, and the register shifts toward it
def pn511_step(state):
    feedback = state ^ (state >> 1) ^ (state >> 3) ^ (state >> 4) ^ (state >> 6) ^ (state >> 7)
    return (state >> 1) | ((feedback & 1) << 8)


def pn63_step(state):
    feedback = state ^ (state >> 1)
    return (state >> 1) | ((feedback & 1) << 5)


def level(bit):
    return 5 if bit else -5


class SyncTracker:

    def __init__(self):
        self.pos = 0
        self.conf = 0
        self.field_sync = False
        self.count = 0
        self.pn511 = PN511_PRELOAD
        self.pn63 = PN63_PRELOAD
        self.history = []

    @property
    def locked(self):
        return self.conf >= 2

    def choice(self):
        pos = self.pos
        if self.locked and pos <= 3:
            return 'known', SYNC_PATTERN[pos]
        if self.field_sync:
            if 67 <= pos <= 514:
                return 'known', level(self.pn511 & 1)
            if 515 <= pos <= 577 or 641 <= pos <= 703:
                return 'known', level(self.pn63 & 1)
            if 704 <= pos <= 727:
                return 'known', level(MODE_WORD >> (23 - (pos - 704)) & 1)
            if 578 <= pos <= 640 or 728 <= pos <= 819:
                return 'binary', None
        return 'sliced', None

    def update(self, raw):
        self.history = (self.history + [raw])[-4:]
        match = tuple(self.history) == SYNC_PATTERN
        pos = self.pos

        if 4 <= pos <= FIELD_COUNT_END:
            agree = int((raw > 0) == bool(self.pn511 & 1))
            self.count = agree if pos == 4 else self.count + agree

        field_sync = self.field_sync
        if pos == FIELD_COUNT_END and self.locked and self.count >= FIELD_THRESHOLD:
            field_sync = True

        if pos == 3:
            self.conf = min(3, self.conf + 1) if match else max(0, self.conf - 1)
            next_pos = 4
        elif self.conf == 0 and match:
            self.conf = 1
            next_pos = 4
        else:
            next_pos = (pos + 1) % SEGMENT_LENGTH
        if pos == SEGMENT_LENGTH - 1:
            field_sync = False
        self.field_sync = field_sync

        self.pn511 = PN511_PRELOAD if next_pos == 4 else pn511_step(self.pn511)
        self.pn63 = PN63_PRELOAD if next_pos in PN63_STARTS else pn63_step(self.pn63)
        self.pos = next_pos


class Slicer:

    def __init__(self):
        self.pilot = PILOT_RESET
        self.tracker = SyncTracker()

    def step(self, y_i, y_q):
        tracker = self.tracker
        flags = dict(segment_sync=tracker.locked and tracker.pos <= 3,
                     field_sync=tracker.field_sync,
                     locked=tracker.locked)
        kind, value = tracker.choice()

        soft = sat(y_i - (self.pilot >> 8), 14)
        raw = min(7, max(-7, 2 * (soft >> 9) + 1))
        if kind == 'known':
            d = value
        elif kind == 'binary':
            d = 5 if soft >= 0 else -5
        else:
            d = raw
        e_i = sat(soft - 256 * d, 12)
        e_q = sat(y_q, 12)

        self.pilot = sat(self.pilot + e_i, 20)
        tracker.update(raw)
        return dict(d=d, e_i=e_i, e_q=e_q, soft=soft, known=kind == 'known', **flags)
