# Snoop filter reference model

from dataclasses import dataclass, field

CORES = 8
SLICES = 8
SETS = 64
WAYS = 8

ADDRESS_MASK = (1 << 42) - 1
PTAG_MASK = 0x3FFF
ENTRY_CLEAR = 0x8000
PARITY_BIT = 0x8000
VALID_BIT = 0x4000
COUNT_MAX = 0xFFFF

READ_SHARED = 0
READ_UNIQUE = 1
CLEAN_UNIQUE = 2
READ_ONCE = 3
WRITE_UNIQUE = 4
EVICT = 5

SNOOP_NONE = 0
SNOOP_SHARED = 1
SNOOP_INVALIDATE = 2
SNOOP_ONCE = 4

SNOOP_FOR_OPCODE = {
    READ_SHARED: SNOOP_SHARED,
    READ_UNIQUE: SNOOP_INVALIDATE,
    CLEAN_UNIQUE: SNOOP_INVALIDATE,
    READ_ONCE: SNOOP_ONCE,
    WRITE_UNIQUE: SNOOP_INVALIDATE,
}

FILL_OPCODES = (READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE)

REG_ENABLE = 0x00
REG_INJECT = 0x01
REG_READY = 0x02
REG_LOG = 0x08
REG_COUNT = 0x10

LOG_VALID = 1 << 12
LOG_OVERFLOW = 1 << 13


# Address fields

def slice_of(line_addr):
    return line_addr & 0x7


def set_of(line_addr):
    return (line_addr >> 3) & 0x3F


def partial_tag(line_addr):
    tag = (line_addr & ADDRESS_MASK) >> 9
    return (tag & PTAG_MASK) ^ ((tag >> 14) & PTAG_MASK) ^ ((tag >> 28) & 0x1F)


# Entries

def parity_ok(entry):
    return bin(entry & 0xFFFF).count("1") % 2 == 1


def valid_entry(ptag):
    parity = bin(ptag & PTAG_MASK).count("1") % 2
    return (parity << 15) | VALID_BIT | (ptag & PTAG_MASK)


def entry_matches(entry, ptag):
    return parity_ok(entry) and bool(entry & VALID_BIT) and (entry & PTAG_MASK) == ptag


# Request and result words

def pack_request(line_addr, opcode, way):
    return ((line_addr & ADDRESS_MASK) << 6) | ((opcode & 0x7) << 3) | (way & 0x7)


def unpack_request(word):
    return (word >> 6) & ADDRESS_MASK, (word >> 3) & 0x7, word & 0x7


def pack_result(line_addr, core, opcode, presence, snoop, error):
    word = (line_addr & ADDRESS_MASK) << 18
    word |= (core & 0x7) << 15
    word |= (opcode & 0x7) << 12
    word |= (presence & 0xFF) << 4
    word |= (snoop & 0x7) << 1
    word |= error & 0x1
    return word


@dataclass
class Result:
    line_addr: int
    core: int
    opcode: int
    presence: int
    snoop: int
    error: int


def unpack_result(word):
    return Result(
        line_addr=(word >> 18) & ADDRESS_MASK,
        core=(word >> 15) & 0x7,
        opcode=(word >> 12) & 0x7,
        presence=(word >> 4) & 0xFF,
        snoop=(word >> 1) & 0x7,
        error=word & 0x1,
    )


# Slice state

def cleared_array():
    return [[[ENTRY_CLEAR] * WAYS for _ in range(CORES)] for _ in range(SETS)]


@dataclass
class SliceState:
    entries: list = field(default_factory=cleared_array)
    enabled: bool = True
    inject_armed: bool = False
    log: int = 0
    count: int = 0

    def record_error(self, set_index, core, way):
        if self.log & LOG_VALID:
            self.log |= LOG_OVERFLOW
            return
        self.log = LOG_VALID | (way << 9) | (core << 6) | set_index

    def bump_count(self):
        self.count = min(self.count + 1, COUNT_MAX)


def process_request(state, core, request):
    """Look up one request in one slice's state, update the state and return the 60-bit result."""
    line_addr, opcode, way = unpack_request(request)
    set_index = set_of(line_addr)
    ptag = partial_tag(line_addr)
    row = state.entries[set_index]

    # Compare the whole set
    matched = [any(entry_matches(entry, ptag) for entry in row[c]) for c in range(CORES)]
    failing = [(c, w) for c in range(CORES) for w in range(WAYS) if not parity_ok(row[c][w])]
    failed_cores = {c for c, _ in failing}

    # Log the lowest failing entry
    if failing:
        first_core, first_way = failing[0]
        state.record_error(set_index, first_core, first_way)

    # Build presence and snoop
    presence = 0
    extra = False
    if opcode in SNOOP_FOR_OPCODE:
        for c in range(CORES):
            if c == core:
                continue
            present = matched[c] or c in failed_cores or not state.enabled
            if present:
                presence |= 1 << c
            if present and not matched[c]:
                extra = True
    snoop = SNOOP_FOR_OPCODE.get(opcode, SNOOP_NONE) if presence else SNOOP_NONE
    error = 1 if failing or opcode > EVICT else 0
    if extra:
        state.bump_count()

    # Update the requester's entry
    old = row[core][way]
    fills = opcode in FILL_OPCODES
    clears = opcode == EVICT and (entry_matches(old, ptag) or not parity_ok(old))
    if fills or clears:
        new = valid_entry(ptag) if fills else ENTRY_CLEAR

        # Spend an armed inject on this update
        if state.inject_armed:
            new ^= PARITY_BIT
            state.inject_armed = False

        row[core][way] = new

    return pack_result(line_addr, core, opcode, presence, snoop, error)


# Whole filter with its registers

class SnoopFilter:
    def __init__(self):
        self.slices = [SliceState() for _ in range(SLICES)]

    def request(self, core, request):
        """Send one request to its slice and return the slice index and the result."""
        line_addr, _, _ = unpack_request(request)
        index = slice_of(line_addr)
        return index, process_request(self.slices[index], core, request)

    def read(self, address):
        if address == REG_ENABLE:
            return sum(1 << s for s, state in enumerate(self.slices) if state.enabled)
        if address == REG_READY:
            return 0xFF
        if REG_LOG <= address < REG_LOG + SLICES:
            return self.slices[address - REG_LOG].log
        if REG_COUNT <= address < REG_COUNT + SLICES:
            return self.slices[address - REG_COUNT].count
        return 0

    def write(self, address, data):
        if address == REG_ENABLE:
            for s, state in enumerate(self.slices):
                state.enabled = bool((data >> s) & 1)
        elif address == REG_INJECT:
            self.slices[data & 0x7].inject_armed = True
        elif REG_LOG <= address < REG_LOG + SLICES:
            if data & LOG_VALID:
                self.slices[address - REG_LOG].log &= ~(LOG_VALID | LOG_OVERFLOW)
        elif REG_COUNT <= address < REG_COUNT + SLICES:
            self.slices[address - REG_COUNT].count = 0
