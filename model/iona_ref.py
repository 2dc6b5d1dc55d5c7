# Iona-SPMV reference model

LOAD_X = 0
GATHER = 1
MAC = 2
SCATTER = 3
DRAIN_Z = 4

OPCODE_NAMES = {LOAD_X: "LOAD_X", GATHER: "GATHER", MAC: "MAC", SCATTER: "SCATTER", DRAIN_Z: "DRAIN_Z"}

X_ENTRIES = 4096
Z_ENTRIES = 2048
MAX_ROW_COUNT = 2044

# error flag bits
ERROR_COUNT = 1 << 0
ERROR_EXTENT = 1 << 1
ERROR_RESERVED = 1 << 2
ERROR_DECODE = 1 << 3

# register map
REG_ID = 0x00
REG_SCRATCH = 0x04
REG_CONTROL = 0x08
REG_STATUS = 0x0C
REG_ERROR = 0x10
REG_DROPPED = 0x14
REG_OPS_DONE = 0x18
REG_CORE_STATE = 0x1C

ID_VALUE = 0x53504D56
ERROR_RESPONSE = 0xDEADC0DE

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


class ModelError(Exception):
    """A sequence that the model cannot run to completion, such as a stream that ends inside an operation."""


# fixed-point arithmetic

def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def product(a, b):
    return signed16(a) * signed16(b)


def round_q15(value):
    return (value + (1 << 14)) >> 15


def row_result(total):
    return sat32(round_q15(total))


def scatter_term(value, weight):
    return round_q15(product(value, weight))


# host word encoding

def operation_word(opcode, count, rows=0, reserved=0):
    fields = ((reserved & 7) << 56) | ((reserved & MASK16) << 24)
    return (0b01 << 62) | ((opcode & 7) << 59) | fields | ((rows & MASK16) << 40) | (count & 0xFFFFFF)


def extent_word(lower=None, upper=None, reserved=0):
    word = (0b10 << 62) | ((reserved & 0xF) << 56)
    if lower is not None:
        count, weight = lower
        word |= (1 << 60) | ((count & 0xFFF) << 16) | (weight & MASK16)
    if upper is not None:
        count, weight = upper
        word |= (1 << 61) | ((count & 0xFFF) << 44) | ((weight & MASK16) << 28)
    return word


def extent_words(extents):
    """Pair a list of (count, weight) extents two to a word, lower half first."""
    words = []
    for i in range(0, len(extents), 2):
        upper = extents[i + 1] if i + 1 < len(extents) else None
        words.append(extent_word(extents[i], upper))
    return words


# stream encoding

def slot_word(value, index, reserved=0):
    return ((value & MASK16) << 16) | ((reserved & 0xF) << 12) | (index & 0xFFF)


def beat_data(slots):
    data = 0
    for i, slot in enumerate(slots):
        data |= (slot & MASK32) << (32 * i)
    return data


def beats_of(slots, last=True, filler=0):
    """Split slot words into (data, tlast) beats, four to a beat, padding the last beat with filler."""
    beats = []
    for i in range(0, len(slots), 4):
        group = list(slots[i:i + 4])
        group += [filler] * (4 - len(group))
        beats.append((beat_data(group), False))
    if beats and last:
        beats[-1] = (beats[-1][0], True)
    return beats


def beat_slots(data):
    return [(data >> (32 * i)) & MASK32 for i in range(4)]


def slot_value(slot):
    return (slot >> 16) & MASK16


def slot_index(slot):
    return slot & 0xFFF


def slot_reserved(slot, opcode):
    if (slot >> 12) & 0xF:
        return True
    return opcode == SCATTER and bool(slot & 0x800)


def status_word(busy, operations, extents):
    return (busy & 1) | ((operations & 0xF) << 4) | ((extents & 0x1FF) << 8)


# result packing

def result_beats(words):
    """Pack 32-bit results (None where undefined) into (data, keep, last, undefined_low, undefined_high) beats."""
    beats = []
    for i in range(0, len(words), 2):
        low = words[i]
        high = words[i + 1] if i + 1 < len(words) else None
        paired = i + 1 < len(words)
        data = (low & MASK32 if low is not None else 0) | ((high & MASK32 if high is not None else 0) << 32)
        last = i + 2 >= len(words)
        keep = 0xFF if paired else 0x0F
        beats.append((data, keep, last, low is None, high is None))
    return beats


class Operation:
    def __init__(self, opcode, count, rows):
        self.opcode = opcode
        self.count = count
        self.rows = rows
        self.extents = []
        self.beats = 0

    def __repr__(self):
        return f"{OPCODE_NAMES[self.opcode]}(N={self.count}, R={self.rows})"


class IonaModel:
    """What the ports show: operations in order, results, z and x, and the register file."""

    def __init__(self):
        self.x = [None] * X_ENTRIES
        self.z = [None] * Z_ENTRIES
        self.control = 0
        self.error = 0
        self.dropped = 0
        self.ops_done = 0
        self.scratch = 0
        self.owed = 0
        self.owing = None

    # host port

    def decode(self, words):
        """Apply the host words' order rules and return the operations that they queue."""
        operations = []
        for word in words:
            kind = (word >> 62) & 3
            if kind == 0b01:
                opcode = (word >> 59) & 7
                if opcode > DRAIN_Z:
                    self.error |= ERROR_DECODE
                    continue
                self._append_missing()
                operation = Operation(opcode, word & 0xFFFFFF, (word >> 40) & MASK16)
                operations.append(operation)
                if opcode in (MAC, SCATTER) and operation.rows:
                    self.owed = operation.rows
                    self.owing = operation
            elif kind == 0b10:
                halves = []
                if word & (1 << 60):
                    halves.append(((word >> 16) & 0xFFF, word & MASK16))
                if word & (1 << 61):
                    halves.append(((word >> 44) & 0xFFF, (word >> 28) & MASK16))
                for extent in halves:
                    if self.owed:
                        self.owing.extents.append(extent)
                        self.owed -= 1
                    else:
                        self.error |= ERROR_EXTENT
            else:
                self.error |= ERROR_DECODE
        return operations

    def _append_missing(self):
        if self.owed:
            self.owing.extents.extend([(0, 0)] * self.owed)
            self.error |= ERROR_EXTENT
            self.owed = 0
            self.owing = None

    # nonzero stream

    def run(self, words, beats):
        """Run host words and stream beats to completion. Returns [(operation, results)] in order."""
        operations = self.decode(words)
        if self.owed:
            raise ModelError(f"{self.owing!r} is still owed {self.owed} extents")
        done = []
        position = 0
        for operation in operations:
            first = position
            slots, position = self._take_slots(operation, beats, position)
            results = self._execute(operation, slots)
            self.ops_done = (self.ops_done + 1) & MASK32
            done.append((operation, results))
            operation.beats = position - first
        if position != len(beats):
            raise ModelError(f"{len(beats) - position} beats are left over")
        return done

    def _take_slots(self, operation, beats, position):
        count = operation.count
        if count == 0 or operation.opcode == DRAIN_Z:
            return [], position
        slots = []
        taken = 0
        while True:
            if position >= len(beats):
                raise ModelError(f"the stream ends inside {operation!r}")
            data, last = beats[position]
            position += 1
            taken += 1
            for slot in beat_slots(data):
                if len(slots) < count:
                    slots.append(slot)
            if last:
                break
        if len(slots) < count:
            self.error |= ERROR_COUNT
            slots += [None] * (count - len(slots))
        elif taken > (count + 3) // 4:
            self.error |= ERROR_COUNT
        return slots, position

    # operations

    def _rows(self, operation, dropped):
        """Split slots 0 to N-1 into rows. Marks dropped slots and returns [(first, end, weight, good)]."""
        count = operation.count
        rows = []
        start = 0
        for row_count, weight in operation.extents:
            first = min(start, count)
            end = min(start + row_count, count)
            good = row_count <= MAX_ROW_COUNT
            if not good:
                self.error |= ERROR_EXTENT
                for position in range(first, end):
                    dropped[position] = True
            rows.append((first, end, weight, good))
            start += row_count
        if start != count:
            self.error |= ERROR_EXTENT
        for position in range(min(start, count), count):
            dropped[position] = True
        return rows

    def _execute(self, operation, slots):
        opcode = operation.opcode
        if opcode == DRAIN_Z:
            results = [None if entry is None else entry & MASK32 for entry in self.z]
            self.z = [0] * Z_ENTRIES
            return results

        dropped = [False] * len(slots)
        for position, slot in enumerate(slots):
            if slot is None:
                dropped[position] = True
            elif slot_reserved(slot, opcode):
                dropped[position] = True
                self.error |= ERROR_RESERVED

        results = []
        if opcode == LOAD_X:
            for position, slot in enumerate(slots):
                if not dropped[position]:
                    self.x[slot_index(slot)] = signed16(slot_value(slot))
        elif opcode == GATHER:
            for position, slot in enumerate(slots):
                if dropped[position]:
                    results.append(0)
                else:
                    entry = self.x[slot_index(slot)]
                    results.append(None if entry is None else entry & MASK32)
        elif opcode == MAC:
            for first, end, _, good in self._rows(operation, dropped):
                total = 0
                for position in range(first, end):
                    if dropped[position]:
                        continue
                    entry = self.x[slot_index(slots[position])]
                    if entry is None or total is None:
                        total = None
                    else:
                        total += product(slot_value(slots[position]), entry)
                results.append(None if total is None else row_result(total) & MASK32)
        elif opcode == SCATTER:
            weights = [0] * len(slots)
            for first, end, weight, _ in self._rows(operation, dropped):
                for position in range(first, end):
                    weights[position] = weight
            for beat in range(0, len(slots), 4):
                merged = {}
                for position in range(beat, min(beat + 4, len(slots))):
                    if dropped[position]:
                        continue
                    index = slot_index(slots[position])
                    term = scatter_term(slot_value(slots[position]), weights[position])
                    merged[index] = merged.get(index, 0) + term
                for index, total in merged.items():
                    if self.z[index] is not None:
                        self.z[index] = sat32(self.z[index] + total)

        self.dropped = min(MASK32, self.dropped + sum(dropped))
        return results

    # registers

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_SCRATCH: self.scratch,
            REG_CONTROL: self.control,
            REG_ERROR: self.error,
            REG_DROPPED: self.dropped,
            REG_OPS_DONE: self.ops_done,
        }
        return values.get(address, 0)

    def write_register(self, address, data):
        if address == REG_SCRATCH:
            self.scratch = data & MASK32
        elif address == REG_CONTROL:
            self.control = data & 1
        elif address == REG_ERROR:
            self.error &= ~data & 0xF

    # resets

    def core_reset(self, x_written=(), z_written=()):
        """Core reset alone. Entries that an interrupted operation may have been writing become undefined."""
        for index in x_written:
            self.x[index] = None
        for index in z_written:
            self.z[index] = None
        self.control = 0
        self.error = 0
        self.dropped = 0
        self.ops_done = 0
        self.owed = 0
        self.owing = None

    def hk_reset(self):
        self.scratch = 0

    @staticmethod
    def written_entries(words, beats):
        """Every x and z entry that the operations of these words could write, for a reset that interrupts them."""
        opcodes = set()
        for word in words:
            if (word >> 62) & 3 == 0b01:
                opcodes.add((word >> 59) & 7)
        x_written = set()
        z_written = set()
        if DRAIN_Z in opcodes:
            z_written = set(range(Z_ENTRIES))
        for data, _ in beats:
            for slot in beat_slots(data):
                if LOAD_X in opcodes:
                    x_written.add(slot_index(slot))
                if SCATTER in opcodes and not slot_reserved(slot, SCATTER):
                    z_written.add(slot_index(slot))
        return x_written, z_written
