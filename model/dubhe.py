from .equalizer import Equalizer
from .fit import Fit
from .frontend import NCO_KI_RESET, NCO_KP_RESET, FrontEnd
from .slicer import PILOT_RESET, Slicer

BLOCK_LENGTH = 256
WINDOW_BLOCKS = 12
WINDOW_SYMBOLS = WINDOW_BLOCKS * BLOCK_LENGTH
SOFT_WORDS = WINDOW_SYMBOLS // 3
RESIDUAL_WORDS = WINDOW_SYMBOLS // 3
SNAP_WORDS = 256

BLOCK_ID = 0x564D4101
MU_FFE_RESET = 6
MU_DFE_RESET = 14

ID = 0x00
CONTROL = 0x04
MU = 0x08
NCO_GAIN = 0x0C
CAPTURE = 0x10
STATUS = 0x14
CAPTURE_BLOCK = 0x18
SNAP_BLOCK0 = 0x1C
SNAP_BLOCK1 = 0x20
NCO_FREQ = 0x24
PILOT = 0x28
SYMBOL_COUNT = 0x2C
DFE_TAPS = 0x30
FIT_COUNT = 0x34

SOFT_BASE = 0x1000
RESIDUAL_BASE = 0x2000
SNAP_BASE = 0x3000
SNAP_END = 0x3800
WINDOW_END = 0x3000


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def word32(value):
    return value & 0xFFFFFFFF


class Registers:

    def __init__(self):
        self.adapt = 1
        self.nco_loop = 1
        self.snap_hold = 0
        self.mu_ffe = MU_FFE_RESET
        self.mu_dfe = MU_DFE_RESET
        self.nco_kp = NCO_KP_RESET
        self.nco_ki = NCO_KI_RESET


class Dubhe:

    def __init__(self, dfe_taps=84):
        self.dfe_taps = dfe_taps
        self.soft_memory = [None] * SOFT_WORDS
        self.residual_memory = [[None] * RESIDUAL_WORDS for _ in range(3)]
        self.snap_memory = [None] * (2 * SNAP_WORDS)
        self.reset()

    def reset(self):
        # a core reset leaves the memories as they are
        self.regs = Registers()
        self.frontend = FrontEnd(self.regs)
        self.equalizer = Equalizer(self.dfe_taps, self.regs)
        self.slicer = Slicer()
        self.fit = Fit()
        self.symbols = 0
        self.locked = False

        self.pending = False
        self.soft_active = False
        self.residual_active = False
        self.capture_done = False
        self.capture_block = 0
        self.soft_values = []
        self.soft_address = 0

        self.snap_slot = 1
        self.snap_complete = [False, False]
        self.snap_last_slot = 0
        self.snap_frozen_slot = 0
        self.snap_block = [0, 0]

    @property
    def capture_busy(self):
        return self.pending or self.soft_active or self.residual_active

    @property
    def snap_held_slot(self):
        return self.snap_frozen_slot if self.regs.snap_hold else self.snap_last_slot

    def step(self, in_i, in_q):
        n = self.symbols
        last = n % BLOCK_LENGTH == BLOCK_LENGTH - 1
        x_i, x_q = self.frontend.step(in_i, in_q)
        y_i, y_q = self.equalizer.output(x_i, x_q, last, self.locked)
        decision = self.slicer.step(y_i, y_q)
        if self.equalizer.slot["clear"]:
            self.slicer.pilot = PILOT_RESET
        self.equalizer.feedback(decision['d'], decision['e_i'])
        fit = self.fit.step(decision['d'], decision['e_i'], decision['e_q'], last)
        self.symbols += 1
        self.locked = decision['locked']

        self.capture_soft(n, decision['soft'])
        self.drain_snapshot(n)

        record = dict(soft=decision['soft'], quad=decision['e_q'], error=decision['e_i'], level=decision['d'],
                      known=int(decision['known']), segment_sync=int(decision['segment_sync']),
                      field_sync=int(decision['field_sync']), locked=int(decision['locked']))
        if fit is None:
            return record, None

        self.capture_residuals(fit)
        fit_record = dict(block=fit['block'], gain=fit['gain'], compression=fit['compression'], phase=fit['phase'],
                          conditioned=int(fit['conditioned']), slot=self.snap_slot)
        return record, fit_record

    # capture window
    def arm_capture(self):
        if self.capture_busy:
            return
        self.pending = True
        self.capture_done = False
        self.capture_block = (-(-self.symbols // BLOCK_LENGTH)) & 0xFFFF

    def capture_soft(self, n, soft):
        if self.pending and n % BLOCK_LENGTH == 0:
            self.pending = False
            self.soft_active = True
            self.residual_active = True
            self.residual_block = self.capture_block
            self.residual_count = 0
            self.soft_values = []
            self.soft_address = 0
        if not self.soft_active:
            return

        self.soft_values.append(sat(soft >> 3, 10) & 0x3FF)
        if len(self.soft_values) < 3:
            return
        low, middle, high = self.soft_values
        self.soft_memory[self.soft_address] = high << 20 | middle << 10 | low
        self.soft_values = []
        self.soft_address += 1
        if self.soft_address == SOFT_WORDS:
            self.soft_active = False

    def capture_residuals(self, fit):
        if not self.residual_active or fit['block'] != self.residual_block:
            return
        for value in Fit.residuals(fit, self.fit.last_words):
            r = self.residual_count
            self.residual_memory[r % 3][r // 3] = value & 0xFF
            self.residual_count += 1
        self.residual_block = (self.residual_block + 1) & 0xFFFF
        if self.residual_count == WINDOW_SYMBOLS:
            self.residual_active = False
            self.capture_done = True

    # tap snapshots
    def drain_snapshot(self, n):
        equalizer = self.equalizer
        if equalizer.snapshot_started:
            if self.regs.snap_hold:
                self.snap_slot = 1 - self.snap_held_slot
            else:
                self.snap_slot = 1 - self.snap_slot
            self.snap_complete[self.snap_slot] = False
            self.snap_block[self.snap_slot] = (n // BLOCK_LENGTH) & 0xFFFF
        for index, word in equalizer.slot_words:
            self.snap_memory[self.snap_slot * SNAP_WORDS + index] = word
        if equalizer.take_snapshot() is not None:
            self.snap_complete[self.snap_slot] = True
            self.snap_last_slot = self.snap_slot

    # bus
    def status(self):
        return (int(self.locked) | int(self.capture_busy) << 1 | int(self.capture_done) << 2
                | int(self.snap_complete[0]) << 4 | int(self.snap_complete[1]) << 5
                | self.snap_held_slot << 6 | self.snap_last_slot << 7)

    def register(self, address):
        regs = self.regs
        values = {
            ID: BLOCK_ID,
            CONTROL: regs.adapt | regs.nco_loop << 1 | regs.snap_hold << 2,
            MU: regs.mu_ffe | regs.mu_dfe << 8,
            NCO_GAIN: regs.nco_kp | regs.nco_ki << 8,
            CAPTURE: 0,
            STATUS: self.status(),
            CAPTURE_BLOCK: self.capture_block,
            SNAP_BLOCK0: self.snap_block[0],
            SNAP_BLOCK1: self.snap_block[1],
            NCO_FREQ: word32(self.frontend.freq),
            PILOT: word32(self.slicer.pilot),
            SYMBOL_COUNT: word32(self.symbols),
            DFE_TAPS: self.dfe_taps,
            FIT_COUNT: self.fit.count,
        }
        return values[address]

    def memory(self, address):
        word = (address & 0x3FFC) >> 2
        if address < RESIDUAL_BASE:
            return self.soft_memory[word & 0x3FF]
        if address < WINDOW_END:
            parts = [bank[word & 0x3FF] for bank in self.residual_memory]
            if None in parts:
                return None
            return parts[2] << 16 | parts[1] << 8 | parts[0]
        return self.snap_memory[word & 0x1FF]

    def read(self, address):
        # returns (data, error); data is None for a memory word that was never written
        address &= 0x3FFC
        if address <= FIT_COUNT:
            return self.register(address), False
        if SOFT_BASE <= address < SNAP_END:
            return self.memory(address), False
        return 0, True

    def write(self, address, data, strobe=0xF):
        # returns the error flag
        address &= 0x3FFC
        if address > FIT_COUNT:
            return True
        regs = self.regs
        low = strobe & 1
        high = strobe >> 1 & 1
        if address == CONTROL and low:
            if data >> 2 & 1 and not regs.snap_hold:
                self.snap_frozen_slot = self.snap_last_slot
            regs.adapt = data & 1
            regs.nco_loop = data >> 1 & 1
            regs.snap_hold = data >> 2 & 1
        if address == MU and low:
            regs.mu_ffe = data & 15
        if address == MU and high:
            regs.mu_dfe = data >> 8 & 15
        if address == NCO_GAIN and low:
            regs.nco_kp = data & 15
        if address == NCO_GAIN and high:
            regs.nco_ki = data >> 8 & 15
        if address == CAPTURE and low and data & 1:
            self.arm_capture()
        return False
