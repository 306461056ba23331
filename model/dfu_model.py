# Guillemot-DFU reference model

from dataclasses import dataclass, field, replace

BEAT_PIXEL = 0
BEAT_CONFIG = 1
BEAT_STATUS = 2

OUT_FUSED = 0
OUT_STATUS = 1

POSITIONS = 4
GROUPS = 128
TABLE_SIZE = 16
GLOBAL_ADDRESS = 16
CONTROL_ADDRESS = 17

RESET_TOLERANCE = 7
RESET_THRESHOLD = 4095


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def wrap_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class InBeat:
    tdata: int
    tuser: int
    tlast: int = 0


@dataclass(frozen=True)
class OutBeat:
    tdata: int
    tuser: int
    tlast: int = 0


# Phasor front end

def phasor(taps, threshold):
    a0, a1, a2, a3 = taps
    saturated = any(tap > threshold for tap in taps)
    return a0 - a2, a1 - a3, a0 + a1 + a2 + a3, saturated


SECTORS = {
    (False, False, False): 0,
    (False, False, True): 1,
    (False, True, True): 2,
    (False, True, False): 3,
    (True, True, False): 4,
    (True, True, True): 5,
    (True, False, True): 6,
    (True, False, False): 7,
}


def sector(i, q):
    return SECTORS[(q < 0, i < 0, abs(q) > abs(i))]


def distance(a, b):
    d = (a - b) % 8
    return min(d, 8 - d)


# Variance weighting

def variance(gain, tap_sum, offset):
    return max(((gain * tap_sum) >> 8) + offset, 1)


def reciprocal(v):
    e = v.bit_length() - 1
    scaled = v << (8 - e) if e < 8 else v >> (e - 8)
    return e, (1 << 17) // scaled


def weight(integration, v):
    e, r = reciprocal(v)
    return min(8191, (integration * r) >> e)


def weighted(value, w):
    return (value * w) >> 10


# Accumulator entry

@dataclass(frozen=True)
class Entry:
    isum: int = 0
    qsum: int = 0
    wsum: int = 0
    reference: int = 0
    rejects: int = 0
    valid: bool = False
    saturated: bool = False
    rejected: bool = False

    def pack(self):
        return ((self.isum & 0x7FFFF) << 45 | (self.qsum & 0x7FFFF) << 26
                | self.wsum << 10 | self.reference << 7 | self.rejects << 4
                | self.valid << 3 | self.saturated << 2 | self.rejected << 1)

    @classmethod
    def unpack(cls, word):
        return cls(wrap_signed(bits(word, 45, 19), 19), wrap_signed(bits(word, 26, 19), 19),
                   bits(word, 10, 16), bits(word, 7, 3), bits(word, 4, 3),
                   bool(bits(word, 3, 1)), bool(bits(word, 2, 1)), bool(bits(word, 1, 1)))


SATURATED, REFERENCE, REJECTED, ACCEPTED = "saturated", "reference", "rejected", "accepted"


def update_entry(stored, first, saturated, sector_value, wi, wq, w, tolerance):
    base = Entry() if first else stored

    if saturated:
        return replace(base, saturated=True), SATURATED

    if not base.valid:
        return replace(base, isum=wrap_signed(wi, 19), qsum=wrap_signed(wq, 19), wsum=w & 0xFFFF,
                       reference=sector_value, valid=True), REFERENCE

    if distance(sector_value, base.reference) > tolerance:
        return replace(base, rejects=min(base.rejects + 1, 7), rejected=True), REJECTED

    return replace(base, isum=wrap_signed(base.isum + wi, 19), qsum=wrap_signed(base.qsum + wq, 19),
                   wsum=(base.wsum + w) & 0xFFFF), ACCEPTED


def exponent(isum, qsum):
    for b in range(1, 20):
        low, high = -(1 << (b - 1)), (1 << (b - 1)) - 1
        if low <= isum <= high and low <= qsum <= high:
            return b
    raise ValueError("sum wider than 19 bits")


def mantissa(value, b):
    return value << (16 - b) if b <= 16 else value >> (b - 16)


def finalize(entry):
    b = exponent(entry.isum, entry.qsum)
    confidence = entry.wsum >> 8 if entry.valid else 0
    return ((mantissa(entry.isum, b) & 0xFFFF) | (mantissa(entry.qsum, b) & 0xFFFF) << 16
            | confidence << 32 | b << 40 | entry.rejected << 45 | entry.saturated << 46
            | entry.valid << 47)


# Configuration registers

@dataclass(frozen=True)
class TableEntry:
    gain: int = 0
    offset: int = 0
    integration: int = 0
    frequency: int = 0
    first: bool = False
    last: bool = False

    def word(self, address):
        assert max(self.gain, self.offset, self.integration) <= 0xFFFF
        return (address | self.gain << 16 | self.offset << 32 | self.integration << 48
                | self.frequency << 64 | self.first << 65 | self.last << 66)

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 16, 16), bits(word, 32, 16), bits(word, 48, 16), bits(word, 64, 1),
                   bool(bits(word, 65, 1)), bool(bits(word, 66, 1)))


def global_word(tolerance, threshold):
    return GLOBAL_ADDRESS | tolerance << 16 | threshold << 32


def control_word(gates_open):
    return CONTROL_ADDRESS | int(gates_open) << 16


@dataclass
class Configuration:
    table: list = field(default_factory=lambda: [TableEntry()] * TABLE_SIZE)
    tolerance: int = RESET_TOLERANCE
    threshold: int = RESET_THRESHOLD

    def copy(self):
        return Configuration(list(self.table), self.tolerance, self.threshold)

    def write(self, word):
        address = bits(word, 0, 5)
        if address < TABLE_SIZE:
            self.table[address] = TableEntry.from_word(word)
        elif address == GLOBAL_ADDRESS:
            self.tolerance = bits(word, 16, 3)
            self.threshold = bits(word, 32, 12)
        else:
            return False
        return True


# Stream-level model

@dataclass
class MemoryTest:
    busy: bool = False
    done: bool = False
    passed: bool = False
    aborted: bool = False
    fail_mask: int = 0


class DfuModel:
    def __init__(self):
        self.memory_test = MemoryTest()
        self.reset()

    def reset(self):
        self.shadow = Configuration()
        self.active = Configuration()
        self.shadow_written = False
        self.tile_open = False
        self.entries = [[[Entry()] * GROUPS for _ in range(POSITIONS)] for _ in range(2)]
        self.pixel_beats = 0
        self.fused_beats = 0
        self.rejected = 0
        self.saturated = 0
        self.config_beats = 0
        self.swaps = 0
        self.gates_open = False
        self.gates_held_open = False

        # A test stopped by reset stays marked aborted until the next one starts.
        aborted = self.memory_test.busy or self.memory_test.aborted
        self.memory_test = MemoryTest(aborted=aborted)

    def run_memory_test(self, fail_mask=0):
        self.entries = [[[Entry()] * GROUPS for _ in range(POSITIONS)] for _ in range(2)]
        self.memory_test = MemoryTest(done=True, passed=fail_mask == 0, fail_mask=fail_mask)

    def run(self, beats):
        out = []
        for beat in beats:
            out.extend(self.accept(beat))
        return out

    def accept(self, beat):
        kind = bits(beat.tuser, 0, 2)
        if kind == BEAT_PIXEL:
            return self.pixel(beat)
        if kind == BEAT_CONFIG:
            self.config_beats += 1
            if bits(beat.tdata, 0, 5) == CONTROL_ADDRESS:
                self.control(beat.tdata)
            elif self.shadow.write(beat.tdata):
                self.shadow_written = True
            return []
        if kind == BEAT_STATUS:
            return self.status()
        return []

    def control(self, word):
        self.gates_open = bool(bits(word, 16, 1))
        if not self.gates_open:
            self.gates_held_open = False

    def pixel(self, beat):
        # swap at tile start
        if not self.tile_open and self.shadow_written:
            self.active = self.shadow.copy()
            self.shadow_written = False
            self.swaps += 1
        self.tile_open = not beat.tlast

        index = bits(beat.tuser, 2, 4)
        group = bits(beat.tuser, 6, 7)
        table = self.active.table[index]
        self.pixel_beats += 1

        fused = 0
        for p in range(POSITIONS):
            taps = [bits(beat.tdata, 48 * p + 12 * k, 12) for k in range(4)]
            i, q, tap_sum, saturated = phasor(taps, self.active.threshold)
            w = weight(table.integration, variance(table.gain, tap_sum, table.offset))
            stored = self.entries[table.frequency][p][group]
            new, outcome = update_entry(stored, table.first, saturated, sector(i, q),
                                        weighted(i, w), weighted(q, w), w, self.active.tolerance)

            if outcome == REJECTED:
                self.rejected = min(self.rejected + 1, 0xFFFF)
            if outcome == SATURATED:
                self.saturated = min(self.saturated + 1, 0xFFFF)

            if table.last:
                fused |= finalize(new) << (48 * p)
                new = Entry()
            self.entries[table.frequency][p][group] = new

        if not table.last:
            return []
        self.fused_beats += 1
        tuser = OUT_FUSED | table.frequency << 2 | group << 3
        return [OutBeat(fused, tuser, beat.tlast)]

    def status(self):
        # Bit 36 is predicted for a sink held ready over the whole window, which the beats cannot show.
        test = self.memory_test
        all_open = self.gates_held_open
        self.gates_held_open = self.gates_open
        first = ((self.pixel_beats & 0xFFFFFFFF) | (self.fused_beats & 0xFFFFFFFF) << 32
                 | self.rejected << 64 | self.saturated << 80 | (self.config_beats & 0xFF) << 96)
        second = (self.active.tolerance | self.active.threshold << 4 | self.shadow_written << 16
                  | (self.swaps & 0xFF) << 24 | test.busy << 32 | test.done << 33
                  | test.passed << 34 | self.gates_open << 35 | all_open << 36 | test.fail_mask << 40)
        return [OutBeat(first, OUT_STATUS, 0), OutBeat(second, OUT_STATUS, 1)]


def pixel_tuser(index, group, reserved=0):
    return BEAT_PIXEL | index << 2 | group << 6 | reserved << 13


def pack_taps(pixels):
    word = 0
    for p, taps in enumerate(pixels):
        for k, tap in enumerate(taps):
            assert 0 <= tap <= 4095
            word |= tap << (48 * p + 12 * k)
    return word
