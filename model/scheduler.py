# Resource scheduler and burst actions
from .hopping import hop_table
from .registers import CARRIERS, SLOTS, GAP_BURSTS, SYMBOL_BURSTS, cp_bursts

# burst action fields of one slot: name, low bit, width
SLOT_FIELDS = [
    ("sym", 0, 1),
    ("k", 1, 7),
    ("parity", 8, 1),
    ("group_end", 9, 1),
    ("group_mod", 10, 2),
    ("hop", 12, 4),
    ("first_rep", 16, 1),
    ("shift", 17, 4),
    ("occ_end", 21, 1),
    ("set_offset", 22, 2),
    ("set_count", 24, 2),
]
SLOT_WIDTH = 26
ACTION_CARRIER = SLOTS * SLOT_WIDTH

IDLE_FIELDS = {name: 0 for name, _, _ in SLOT_FIELDS}


def encode_action(carrier, slot_fields):
    action = carrier << ACTION_CARRIER
    for slot, fields in enumerate(slot_fields):
        for name, low, width in SLOT_FIELDS:
            value = fields[name]
            assert 0 <= value < 1 << width
            action |= value << (SLOT_WIDTH * slot + low)
    return action


def decode_action(action):
    carrier = action >> ACTION_CARRIER & 0xF
    slot_fields = []
    for slot in range(SLOTS):
        base = SLOT_WIDTH * slot
        slot_fields.append({name: action >> (base + low) & ((1 << width) - 1)
                            for name, low, width in SLOT_FIELDS})
    return carrier, slot_fields


def occurrence_fields(config, position, format_one, hops):
    """Action fields of a slot at a burst position of its occurrence."""
    cp = cp_bursts(format_one)
    group_bursts = cp + SYMBOL_BURSTS
    groups = 4 * config.repetitions

    # 40 ms gap after the 256th group at R = 128
    if config.repetitions == 128:
        split = 256 * group_bursts
        if split <= position < split + GAP_BURSTS:
            return IDLE_FIELDS
        if position >= split + GAP_BURSTS:
            position -= GAP_BURSTS

    group = position // group_bursts
    offset = position % group_bursts
    if offset < cp:
        return IDLE_FIELDS
    k = offset - cp
    group_end = k == SYMBOL_BURSTS - 1
    return {
        "sym": 1,
        "k": k,
        "parity": group % 2,
        "group_end": int(group_end),
        "group_mod": group % 4,
        "hop": hops[group // 4],
        "first_rep": int(group < 4),
        "shift": config.reps + 1,
        "occ_end": int(group_end and group == groups - 1),
        "set_offset": config.set_offset,
        "set_count": config.set_count,
    }


class Scheduler:
    def __init__(self, registers):
        self.registers = registers
        self.hops = hop_table(registers.cell_id)
        self.frame = 0
        self.burst_index = [0] * CARRIERS
        self.position = [[None] * SLOTS for _ in range(CARRIERS)]

    def strobe(self):
        if self.registers.load_armed:
            self.frame = self.registers.frame_load
            self.registers.load_armed = False
        else:
            self.frame = (self.frame + 1) % 1024

    def marker(self):
        self.burst_index = [0] * CARRIERS

    def action(self, carrier):
        """Action of the carrier's next burst, with its frame number and burst index."""
        index = self.burst_index[carrier]
        self.burst_index[carrier] += 1
        format_one = self.registers.format_one(carrier)
        slot_fields = []
        for slot in range(SLOTS):
            config = self.registers.slots[carrier][slot]
            position = self.position[carrier][slot]
            if not config.enabled:
                position = None
            elif position is None:
                start = (index == config.start_burst
                         and self.frame % config.period_frames == config.start_frame)
                if start:
                    position = 0
            if position is None:
                slot_fields.append(IDLE_FIELDS)
            else:
                slot_fields.append(occurrence_fields(config, position, format_one, self.hops))
                position += 1
                if position == config.occurrence_bursts(format_one):
                    position = None
            self.position[carrier][slot] = position
        return encode_action(carrier, slot_fields), self.frame, index
