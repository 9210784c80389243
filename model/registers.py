# Register file and the APB refusal rules
from dataclasses import dataclass

CARRIERS = 16
SLOTS = 3
BLOCKS = 4
BURSTS_PER_FRAME = 600
SYMBOL_BURSTS = 80
GAP_BURSTS = 2400
PERIOD_FRAMES = [4, 8, 16, 24, 32, 64, 128, 256]

ID_VALUE = 0x50524431
LATENCY = 384
REVISION_VALUE = 0x00000103

# addresses
ID = 0x000
STATUS = 0x004
STATUS_CLEAR = 0x008
DROP_COUNT = 0x00C
CELL_ID = 0x010
FRAME_LOAD = 0x014
FRAME_NUMBER = 0x018
GAIN = 0x01C
CARRIER_FORMAT = 0x020
LATENCY_REGISTER = 0x024
REVISION = 0x028
ANTENNA_MASK = 0x02C
SLOT_BASE = 0x100
SLOT_END = SLOT_BASE + 0x30 * CARRIERS

SLOT_ENABLE = 0x0
SLOT_TIMING = 0x4
SLOT_SET = 0x8
SLOT_THRESHOLD = 0xC


def slot_address(carrier, slot, register):
    return SLOT_BASE + 0x30 * carrier + 0x10 * slot + register


def cp_bursts(format_one):
    return 16 if format_one else 4


@dataclass
class SlotConfig:
    enabled: bool = False
    period: int = 0
    reps: int = 0
    start_frame: int = 0
    start_burst: int = 0
    set_offset: int = 0
    set_count: int = 0
    threshold: int = 0
    fine_always: bool = False

    @property
    def period_frames(self):
        return PERIOD_FRAMES[self.period]

    @property
    def repetitions(self):
        return 1 << self.reps

    @property
    def blocks(self):
        return range(self.set_offset, self.set_offset + self.set_count + 1)

    @property
    def preambles(self):
        return [12 * block + offset for block in self.blocks for offset in range(12)]

    def occurrence_bursts(self, format_one):
        length = 4 * self.repetitions * (cp_bursts(format_one) + SYMBOL_BURSTS)
        if self.repetitions == 128:
            length += GAP_BURSTS
        return length

    def timing_word(self):
        return self.period | self.reps << 4 | self.start_frame << 8 | self.start_burst << 16

    def set_word(self):
        return self.set_offset | self.set_count << 4 | int(self.fine_always) << 8


class Registers:
    def __init__(self):
        self.cell_id = 0
        self.frame_load = 0
        self.load_armed = False
        self.flush_shift = 3
        self.product_shift = 12
        self.carrier_format = 0
        self.antenna_mask = 0
        self.slots = [[SlotConfig() for _ in range(SLOTS)] for _ in range(CARRIERS)]

    def format_one(self, carrier):
        return bool(self.carrier_format >> carrier & 1)

    def any_enabled(self):
        return any(slot.enabled for row in self.slots for slot in row)

    def write(self, address, data):
        """Apply one APB write; False means the write is refused (pslverr)."""
        address &= 0xFFC
        if address in (ID, STATUS, DROP_COUNT, FRAME_NUMBER, LATENCY_REGISTER, REVISION):
            return False
        if address == STATUS_CLEAR:
            return True
        if address == ANTENNA_MASK:
            self.antenna_mask = data & 0xF
            return True
        if address == FRAME_LOAD:
            self.frame_load = data & 0x3FF
            self.load_armed = True
            return True
        if address in (CELL_ID, GAIN, CARRIER_FORMAT):
            if self.any_enabled():
                return False
            if address == CELL_ID:
                self.cell_id = data & 0x1FF
            elif address == GAIN:
                self.flush_shift = data & 0x7
                self.product_shift = data >> 8 & 0xF
            else:
                self.carrier_format = data & 0xFFFF
            return True
        if SLOT_BASE <= address < SLOT_END:
            offset = address - SLOT_BASE
            carrier = offset // 0x30
            slot = offset % 0x30 // 0x10
            return self.write_slot(carrier, slot, offset % 0x10, data)
        return False

    def write_slot(self, carrier, slot, register, data):
        config = self.slots[carrier][slot]
        if register == SLOT_ENABLE:
            if not data & 1:
                config.enabled = False
                return True
            if config.enabled:
                return True
            if not self.may_enable(carrier, slot):
                return False
            config.enabled = True
            return True
        if config.enabled:
            return False
        if register == SLOT_TIMING:
            config.period = data & 0x7
            config.reps = data >> 4 & 0x7
            config.start_frame = data >> 8 & 0xFF
            config.start_burst = data >> 16 & 0x3FF
        elif register == SLOT_SET:
            config.set_offset = data & 0x3
            config.set_count = data >> 4 & 0x3
            config.fine_always = bool(data >> 8 & 1)
        else:
            config.threshold = data & 0xFFFF
        return True

    def may_enable(self, carrier, slot):
        # HOP_BUSY is not modelled: the testbench waits for it to clear
        config = self.slots[carrier][slot]
        if config.set_offset + config.set_count >= BLOCKS:
            return False
        if config.start_frame >= config.period_frames:
            return False
        if config.start_burst >= BURSTS_PER_FRAME:
            return False
        period_bursts = config.period_frames * BURSTS_PER_FRAME
        if config.occurrence_bursts(self.format_one(carrier)) > period_bursts:
            return False
        for other in range(SLOTS):
            neighbour = self.slots[carrier][other]
            if other != slot and neighbour.enabled and set(neighbour.blocks) & set(config.blocks):
                return False
        return True
