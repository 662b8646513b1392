import pathlib
import re
from dataclasses import dataclass, field, replace

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "failover_pkg.sv"


def package_paths(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    return int(re.search(r"localparam\s+int\s+PATHS\s*=\s*(\d+)\s*;", text).group(1))


PIPES = 8
ENTRIES = 1024
BEAT_BITS = 256
PATH_ID_LIMIT = 1 << 11
PAYLOAD_MASK = (1 << 56) - 1
BEAT_MASK = (1 << BEAT_BITS) - 1

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

# sec-ded columns
COLUMNS = tuple(value for value in range(256) if bin(value).count("1") == 3)
COLUMN_BIT = {column: index for index, column in enumerate(COLUMNS)}
assert len(COLUMNS) == 56


def check_bits(payload):
    check = 0
    for index in range(56):
        if payload >> index & 1:
            check ^= COLUMNS[index]
    return check


def encode(payload):
    return check_bits(payload) << 56 | payload


def decode(codeword):
    payload = codeword & PAYLOAD_MASK
    syndrome = (codeword >> 56) ^ check_bits(payload)
    if syndrome == 0:
        return CLEAN, payload
    if syndrome in COLUMN_BIT:
        return CORRECTED, payload ^ 1 << COLUMN_BIT[syndrome]
    if bin(syndrome).count("1") == 1:
        return CORRECTED, payload
    return UNCORRECTABLE, payload


# table entry
@dataclass(frozen=True)
class Entry:
    primary_adjacency: int = 0
    backup_adjacency: int = 0
    primary_path: int = 0
    backup_path: int = 0
    backup_valid: bool = False
    valid: bool = False

    def pack(self):
        return (self.primary_adjacency << 40 | self.backup_adjacency << 24 | self.primary_path << 13
                | self.backup_path << 2 | int(self.backup_valid) << 1 | int(self.valid))

    @classmethod
    def unpack(cls, payload):
        return cls(payload >> 40 & 0xFFFF, payload >> 24 & 0xFFFF, payload >> 13 & 0x7FF,
                   payload >> 2 & 0x7FF, bool(payload >> 1 & 1), bool(payload & 1))

    def promoted(self):
        return replace(self, primary_adjacency=self.backup_adjacency, primary_path=self.backup_path,
                       backup_valid=False)


def path_live(live, path, paths):
    return path < paths and bool(live >> path & 1)


def choose(codeword, live, paths):
    """Result of a lookup: (adjacency, no_live, ecc status)."""
    status, payload = decode(codeword)
    entry = Entry.unpack(payload)
    if status == UNCORRECTABLE or not entry.valid:
        return 0, 1, status
    if path_live(live, entry.primary_path, paths):
        return entry.primary_adjacency, 0, status
    if entry.backup_valid and path_live(live, entry.backup_path, paths):
        return entry.backup_adjacency, 0, status
    return 0, 1, status


# walker vote and decision
def vote(codewords):
    """Good copy of the replicas: (payload or None, statuses, repair needed)."""
    decoded = [decode(word) for word in codewords]
    statuses = [status for status, _ in decoded]
    readable = [payload for status, payload in decoded if status != UNCORRECTABLE]
    if not readable:
        return None, statuses, False
    best = max(readable.count(payload) for payload in readable)
    good = next(payload for payload in readable if readable.count(payload) == best)
    repair = any(status != CLEAN or payload != good for status, payload in decoded)
    return good, statuses, repair


def walker_decision(codewords, live, paths):
    """What the walker writes to every replica of one entry: (kind, payload) or None."""
    good, _, repair = vote(codewords)
    if good is None:
        return None
    entry = Entry.unpack(good)
    if (entry.valid and not path_live(live, entry.primary_path, paths) and entry.backup_valid
            and path_live(live, entry.backup_path, paths)):
        return "promote", entry.promoted().pack()
    if repair:
        return "repair", good
    return None


# liveness and event framing
@dataclass
class Restore:
    segment: int
    mask: int
    trimmed: bool = False


@dataclass
class EventPath:
    paths: int
    live: int = 0
    shadow: int = 0
    count: int = 0
    epoch: int = 0
    framing_errors: int = 0
    restore: Restore = None
    restore_trimmed: bool = False
    restore_applied_mask: int = 0

    def __post_init__(self):
        self.reset()

    @property
    def beats(self):
        return self.paths // BEAT_BITS

    def reset(self):
        self.live = (1 << self.paths) - 1
        self.shadow = self.live
        self.count = 0
        self.epoch = 0
        self.framing_errors = 0
        self.restore = None
        self.restore_trimmed = False
        self.restore_applied_mask = 0

    def beat(self, mask, last):
        """One fault-monitor beat accepted at the port; returns 'commit', 'abort' or None."""
        segment = self.count
        shift = BEAT_BITS * segment
        if self.restore is not None and self.restore.segment == segment:
            kept = self.restore.mask & ~mask
            if kept != self.restore.mask:
                self.restore.trimmed = True
                self.restore_trimmed = True
            self.restore.mask = kept
            self.restore_applied_mask = kept
        final = segment == self.beats - 1
        if last != final:
            self.framing_errors += 1
            self.shadow = self.live
            self.count = 0
            return "abort"
        self.shadow &= ~(mask << shift)
        if final:
            self.live = self.shadow
            self.count = 0
            self.epoch = (self.epoch + 1) % 16
            return "commit"
        self.count += 1
        return None

    def post_restore(self, segment, mask):
        self.restore = Restore(segment, mask)
        self.restore_applied_mask = mask

    def restore_eligible(self):
        return self.restore is not None and self.count == 0

    def insert_restore(self):
        shift = BEAT_BITS * self.restore.segment
        self.live |= self.restore.mask << shift
        self.shadow = self.live
        self.epoch = (self.epoch + 1) % 16
        self.restore = None


# register map
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
TABLE_INDEX = 0x010
TABLE_DATA_LO = 0x014
TABLE_DATA_HI = 0x018
TABLE_COMMAND = 0x01C
TABLE_RDATA_LO = 0x020
TABLE_RDATA_HI = 0x024
TABLE_RSTATUS = 0x028
FILL_FIRST = 0x030
FILL_LAST = 0x034
FILL_COMMAND = 0x038
INJECT_MASK = 0x040
INJECT_PATTERN_LO = 0x044
INJECT_PATTERN_HI = 0x048
RESTORE_SEGMENT = 0x050
RESTORE_COMMAND = 0x054
RESTORE_MASK = 0x060
ECC_CORRECTED = 0x100
ECC_UNCORRECTABLE = 0x104
MISMATCHES = 0x140
FRAMING_ERRORS = 0x144
PROMOTIONS_DROPPED = 0x148
PROMOTIONS = 0x14C
MASTER_LIVE = 0x400

STATUS_TABLE_BUSY = 1 << 0
STATUS_FILL_BUSY = 1 << 1
STATUS_RESTORE_PENDING = 1 << 2
STATUS_SWEEP_ACTIVE = 1 << 3
STATUS_RESTORE_TRIMMED = 1 << 4
STATUS_UNCORRECTABLE_SEEN = 1 << 5

RW_MASKS = {
    CONTROL: 0x3, TABLE_INDEX: 0x3FF, TABLE_DATA_LO: 0xFFFFFFFF, TABLE_DATA_HI: 0xFFFFFF,
    FILL_FIRST: 0x3FF, FILL_LAST: 0x3FF, INJECT_MASK: 0xFF, INJECT_PATTERN_LO: 0xFFFFFFFF,
    INJECT_PATTERN_HI: 0xFFFFFFFF, RESTORE_SEGMENT: 0x7,
    **{RESTORE_MASK + 4 * word: 0xFFFFFFFF for word in range(8)},
}


def counter_addresses():
    addresses = {MISMATCHES, FRAMING_ERRORS, PROMOTIONS_DROPPED, PROMOTIONS}
    for pipe in range(PIPES):
        addresses |= {ECC_CORRECTED + 8 * pipe, ECC_UNCORRECTABLE + 8 * pipe}
    return addresses


def mapped(address, paths):
    if address in RW_MASKS or address in counter_addresses():
        return True
    if address in (ID, STATUS, TABLE_COMMAND, TABLE_RDATA_LO, TABLE_RDATA_HI, TABLE_RSTATUS,
                   FILL_COMMAND, RESTORE_COMMAND):
        return True
    return MASTER_LIVE <= address < MASTER_LIVE + 4 * (paths // 32) and address % 4 == 0


@dataclass
class Engine:
    """Whole-top model at the level of completed operations.

    Table operations and sweeps are applied whole, which is the state the design reaches once
    STATUS shows the walker idle. Lookups and beats are applied in port order by the caller.
    """
    paths: int = field(default_factory=package_paths)
    table: list = None
    events: EventPath = None
    registers: dict = None
    counters: dict = None
    uncorrectable_seen: bool = False
    last_read: tuple = (0, 0)

    def __post_init__(self):
        self.table = [[None] * PIPES for _ in range(ENTRIES)]
        self.events = EventPath(self.paths)
        self.reset_registers()

    def reset_registers(self):
        self.registers = {address: 0 for address in RW_MASKS}
        self.registers[CONTROL] = 1
        self.counters = {address: 0 for address in counter_addresses()}
        self.uncorrectable_seen = False
        self.last_read = (0, 0)

    # table operations
    def write_entry(self, index, payload, inject_mask=0, inject_pattern=0):
        word = encode(payload)
        for pipe in range(PIPES):
            self.table[index][pipe] = word ^ inject_pattern if inject_mask >> pipe & 1 else word

    def read_entry(self, index):
        good, statuses, _ = vote(self.table[index])
        rstatus = sum(status << 2 * pipe for pipe, status in enumerate(statuses))
        return good, rstatus

    def sweep(self):
        """One sweep of every entry with the liveness that is now in force."""
        for index in range(ENTRIES):
            words = self.table[index]
            if any(word is None for word in words):
                continue
            _, _, repair = vote(words)
            if repair:
                self.counters[MISMATCHES] += 1
            decision = walker_decision(words, self.events.live, self.paths)
            if decision is None:
                continue
            kind, payload = decision
            if kind == "promote":
                self.counters[PROMOTIONS] += 1
            self.table[index] = [encode(payload)] * PIPES

    def lookup(self, pipe, index):
        adjacency, no_live, status = choose(self.table[index][pipe], self.events.live, self.paths)
        self.count_result(pipe, status)
        return adjacency, no_live

    def count_result(self, pipe, status):
        if status == CORRECTED:
            self.counters[ECC_CORRECTED + 8 * pipe] += 1
        elif status == UNCORRECTABLE:
            self.counters[ECC_UNCORRECTABLE + 8 * pipe] += 1
            self.uncorrectable_seen = True

    def beat(self, mask, last):
        outcome = self.events.beat(mask, last)
        self.counters[FRAMING_ERRORS] = self.events.framing_errors
        return outcome

    # register access at a quiet point (no command pending)
    def status(self):
        value = self.events.epoch << 8
        if self.events.restore is not None:
            value |= STATUS_RESTORE_PENDING
        if self.events.restore_trimmed:
            value |= STATUS_RESTORE_TRIMMED
        if self.uncorrectable_seen:
            value |= STATUS_UNCORRECTABLE_SEEN
        return value

    def read(self, address):
        """Expected (data, slverr) of an APB read."""
        if not mapped(address, self.paths):
            return 0, 1
        if address == ID:
            return 0x464F << 16 | self.paths, 0
        if address == STATUS:
            return self.status(), 0
        if RESTORE_MASK <= address < RESTORE_MASK + 32:
            word = (address - RESTORE_MASK) // 4
            return self.events.restore_applied_mask >> 32 * word & 0xFFFFFFFF, 0
        if address in RW_MASKS:
            return self.registers[address], 0
        if address in (TABLE_COMMAND, FILL_COMMAND, RESTORE_COMMAND):
            return 0, 0
        if address == TABLE_RDATA_LO:
            return self.last_read[0] & 0xFFFFFFFF, 0
        if address == TABLE_RDATA_HI:
            return self.last_read[0] >> 32 & 0xFFFFFF, 0
        if address == TABLE_RSTATUS:
            return self.last_read[1], 0
        if address in self.counters:
            return min(self.counters[address], 0xFFFF), 0
        word = (address - MASTER_LIVE) // 4
        return self.events.live >> 32 * word & 0xFFFFFFFF, 0

    def write(self, address, data, pending=False):
        """Side effects of an APB write; returns the expected slverr.

        pending tells that the previous command of the same kind is still running.
        """
        if not mapped(address, self.paths):
            return 1
        if address == RESTORE_COMMAND and self.events.restore is not None:
            pending = True
        if pending and address in (TABLE_COMMAND, FILL_COMMAND, RESTORE_COMMAND):
            return 1
        if address in RW_MASKS:
            self.registers[address] = data & RW_MASKS[address]
            if RESTORE_MASK <= address < RESTORE_MASK + 32 and self.events.restore is None:
                word = (address - RESTORE_MASK) // 4
                applied = self.events.restore_applied_mask & ~(0xFFFFFFFF << 32 * word)
                self.events.restore_applied_mask = applied | (data & 0xFFFFFFFF) << 32 * word
        elif address == STATUS:
            if data & STATUS_RESTORE_TRIMMED:
                self.events.restore_trimmed = False
            if data & STATUS_UNCORRECTABLE_SEEN:
                self.uncorrectable_seen = False
        elif address in self.counters:
            self.counters[address] = 0
        elif address == TABLE_COMMAND:
            index = self.registers[TABLE_INDEX]
            if data & 1:
                payload = self.registers[TABLE_DATA_HI] << 32 | self.registers[TABLE_DATA_LO]
                pattern = self.registers[INJECT_PATTERN_HI] << 32 | self.registers[INJECT_PATTERN_LO]
                self.write_entry(index, payload, self.registers[INJECT_MASK], pattern)
                self.registers[INJECT_MASK] = 0
            elif data & 2:
                good, rstatus = self.read_entry(index)
                self.last_read = (good if good is not None else self.last_read[0], rstatus)
        elif address == FILL_COMMAND:
            if data & 1:
                payload = self.registers[TABLE_DATA_HI] << 32 | self.registers[TABLE_DATA_LO]
                for index in range(self.registers[FILL_FIRST], self.registers[FILL_LAST] + 1):
                    self.write_entry(index, payload)
        elif address == RESTORE_COMMAND:
            if data & 1:
                mask = 0
                for word in range(8):
                    mask |= self.registers[RESTORE_MASK + 4 * word] << 32 * word
                self.events.post_restore(self.registers[RESTORE_SEGMENT], mask)
        return 0
