# ----------------------------------------------------------------------
# dfc_model.py
# Transaction-level reference model of the dfc block
# ----------------------------------------------------------------------

TIME_BITS = 20
POSITION_BITS = 12
TIME_MASK = (1 << TIME_BITS) - 1
WORD_MASK = (1 << 64) - 1

DELAY_ENTRIES = 512
WINDOW_SLOTS = 64
TREE_WORDS = 256
FIRST_LEAF = 127

KIND_EVENT = 0
KIND_PACKET = 1
KIND_MARK = 2
KIND_OTHER = 3

OPERATION_REGISTER_WRITE = 0
OPERATION_REGISTER_READ = 1
OPERATION_TABLE_WRITE = 2
OPERATION_TABLE_READ = 3

REGISTER_TIME_GATE = 0
REGISTER_POSITION_GATE = 1
REGISTER_OFFSET = 2
REGISTER_AGE_LIMIT = 3
REGISTER_THRESHOLD = 4
REGISTER_STATUS = 5
REGISTER_IDENTITY = 6

RESET_VALUES = {
    REGISTER_TIME_GATE: 100,
    REGISTER_POSITION_GATE: 16,
    REGISTER_OFFSET: 0,
    REGISTER_AGE_LIMIT: 131072,
    REGISTER_THRESHOLD: 0,
}

REGISTER_WIDTHS = {
    REGISTER_TIME_GATE: 16,
    REGISTER_POSITION_GATE: 12,
    REGISTER_OFFSET: 20,
    REGISTER_AGE_LIMIT: 18,
    REGISTER_THRESHOLD: 20,
}

AGE_LIMIT_CLAMP = (1 << 18) - 1
IDENTITY_CODE = 0xDFC1

MANTISSA_TABLE = (0, 22, 44, 63, 82, 100, 118, 134,
                  150, 165, 179, 193, 207, 220, 232, 244)


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def time_difference(a, b):
    return to_signed(a - b, TIME_BITS)


def position_difference(a, b):
    return to_signed(a - b, POSITION_BITS)


def log_fixed(x):
    if x == 0:
        return 0
    leading = x.bit_length() - 1
    mantissa = ((x << 4) >> leading) & 15
    return 256 * leading + MANTISSA_TABLE[mantissa]


def features(normal, oblique):
    n0, n1, n2 = normal
    o0, o1, o2 = oblique
    return (
        log_fixed(n0) - log_fixed(o0),
        log_fixed(n1) - log_fixed(o1),
        log_fixed(n2) - log_fixed(o2),
        log_fixed(n0) - log_fixed(n1),
        log_fixed(n1) - log_fixed(n2),
        log_fixed(o0) - log_fixed(o1),
        log_fixed(o1) - log_fixed(o2),
        log_fixed(n0 + n1 + n2) - log_fixed(o0 + o1 + o2),
    )


# ----------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------

def word_kind(word):
    return (word >> 30) & 3


def event_word(time, position, intensities):
    i0, i1, i2 = intensities
    return ((time & TIME_MASK) << 44) | ((position & 0xFFF) << 32) \
        | ((i2 & 0x3FF) << 20) | ((i1 & 0x3FF) << 10) | (i0 & 0x3FF)


def mark_word(time):
    return ((time & TIME_MASK) << 44) | (KIND_MARK << 30)


def packet_word(operation, address, data=0):
    return ((data & 0xFFFFFFFF) << 32) | (KIND_PACKET << 30) \
        | ((operation & 3) << 28) | (address & 0xFFF)


def discard_word(kind, filler=0):
    return ((filler & 0xFFFFFFFF) << 32) | (kind << 30) | (filler & 0x3FFFFFFF)


def decode_event(word):
    return ((word >> 44) & TIME_MASK,
            (word >> 32) & 0xFFF,
            (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF))


def table_address(engine, node):
    return ((engine & 15) << 8) | (node & 255)


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

class ModelError(Exception):
    pass


class Scan:
    """What the association saw for one normal event."""

    def __init__(self, line, time, paired, slot, distance, ties, candidates, score):
        self.line = line
        self.time = time
        self.paired = paired
        self.slot = slot
        self.distance = distance
        self.ties = ties
        self.candidates = candidates
        self.score = score
        self.moves = 0


class DfcModel:

    # capacity_register names a read-only index that reads the capacity,
    # which the block leaves unassigned
    def __init__(self, engines=8, capacity=DELAY_ENTRIES, identity=IDENTITY_CODE,
                 capacity_register=None):
        if not 1 <= engines <= 15:
            raise ModelError("ENGINES must be 1 to 15")
        if capacity <= WINDOW_SLOTS:
            raise ModelError("the delay line must hold more entries than the window has slots")
        if not 0 <= identity <= 0xFFFF:
            raise ModelError("the identity code is 16 bits")
        if capacity_register is not None and not REGISTER_IDENTITY < capacity_register <= 15:
            raise ModelError("the capacity register must be an unassigned index")
        self.engines = engines
        self.capacity = capacity
        self.identity = identity
        self.capacity_register = capacity_register
        self.tables = [[None] * TREE_WORDS for _ in range(engines)]
        self.reset_core()

    # Core reset, node tables kept
    def reset_core(self):
        self.registers = dict(RESET_VALUES)
        self.status = 0
        self.delay_line = []
        self.window = [None] * WINDOW_SLOTS
        self.ring = 0
        self.reference = None
        self.results = []
        self.scans = []
        self.forced_releases = 0
        self.window_clears = 0
        self.aged_frees = 0
        self.peak_in_use = 0
        self.line = -1

    # ------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------

    def run(self, normal_lines, oblique_lines):
        """Consume one phase in delivery order and return its result words.

        normal_lines holds (idle, oblique_before, word) and oblique_lines
        holds (idle, word), as in the case files.
        """
        self.results = []
        self.scans = []
        delivered = 0
        for index, (_, oblique_before, word) in enumerate(normal_lines):
            if oblique_before > len(oblique_lines):
                raise ModelError("normal line %d needs %d oblique words, %d exist"
                                 % (index, oblique_before, len(oblique_lines)))
            while delivered < oblique_before:
                self.oblique_word(oblique_lines[delivered][1])
                delivered += 1
            self.line = index
            self.normal_word(word)
        while delivered < len(oblique_lines):
            self.oblique_word(oblique_lines[delivered][1])
            delivered += 1
        return list(self.results)

    def oblique_word(self, word):
        kind = word_kind(word)
        if kind in (KIND_PACKET, KIND_OTHER):
            self.count_discard()
        elif kind == KIND_EVENT:
            time, position, intensities = decode_event(word)
            self.delay_line.append((time, position, intensities))
            self.settle()

    def normal_word(self, word):
        kind = word_kind(word)
        if kind == KIND_OTHER:
            self.count_discard()
        elif kind == KIND_PACKET:
            self.packet(word)
            self.settle()
        elif kind == KIND_MARK:
            self.pass_reference((word >> 44) & TIME_MASK)
            self.settle()
        else:
            self.normal_event(word)
            self.settle()

    def count_discard(self):
        self.status = min(255, self.status + 1)

    # ------------------------------------------------------------------
    # Delay line and window
    # ------------------------------------------------------------------

    def in_use(self):
        return len(self.delay_line) + sum(slot is not None for slot in self.window)

    def aligned_head(self):
        time = self.delay_line[0][0]
        return (time + self.registers[REGISTER_OFFSET]) & TIME_MASK

    def is_aged(self, aligned):
        if self.reference is None:
            return False
        return time_difference(self.reference, aligned) > self.registers[REGISTER_AGE_LIMIT]

    def free_head(self):
        self.delay_line.pop(0)
        self.clear_window()

    # A freed head is older than every slot written before it, so those
    # slots are cleared. Releases after the free are newer and stay.
    def clear_window(self):
        self.window = [None] * WINDOW_SLOTS
        self.window_clears += 1

    def release_head(self):
        aligned = self.aligned_head()
        _, position, intensities = self.delay_line.pop(0)
        self.window[self.ring % WINDOW_SLOTS] = (aligned, position, intensities)
        self.ring += 1

    def clear_aged_slots(self):
        for slot, content in enumerate(self.window):
            if content is not None and self.is_aged(content[0]):
                self.window[slot] = None

    # Every normal event and time mark scans the window, which clears the
    # slots aged under its R. A new age limit waits for the next scan.
    def pass_reference(self, time):
        self.reference = time
        self.clear_aged_slots()

    # No normal event pending: aged heads are freed, and a full delay line
    # releases its head regardless of time.
    def settle(self):
        self.peak_in_use = max(self.peak_in_use, self.in_use())
        while self.delay_line:
            if self.is_aged(self.aligned_head()):
                self.free_head()
                self.aged_frees += 1
            elif self.in_use() >= self.capacity:
                self.release_head()
                self.forced_releases += 1
            else:
                break

    # ------------------------------------------------------------------
    # Association
    # ------------------------------------------------------------------

    def catch_up(self, time):
        gate = self.registers[REGISTER_TIME_GATE]
        moves = 0
        while self.delay_line:
            aligned = self.aligned_head()
            if self.is_aged(aligned):
                self.free_head()
                self.aged_frees += 1
            elif time_difference(aligned, time - gate) < 0:
                self.free_head()
            elif time_difference(aligned, time + gate) <= 0:
                self.release_head()
            else:
                break
            moves += 1
        return moves

    def scan(self, time, position):
        time_gate = self.registers[REGISTER_TIME_GATE]
        position_gate = self.registers[REGISTER_POSITION_GATE]
        age_limit = self.registers[REGISTER_AGE_LIMIT]
        best = None
        distances = []
        for slot, content in enumerate(self.window):
            if content is None:
                continue
            aligned, slot_position, _ = content
            if self.is_aged(aligned):
                continue
            dt = time_difference(time, aligned)
            dp = position_difference(position, slot_position)
            if abs(dt) > time_gate or abs(dp) > position_gate or dt > age_limit:
                continue
            distance = abs(dt) + abs(dp)
            distances.append(distance)
            if best is None or distance < best[1]:
                best = (slot, distance)
        if best is None:
            return None, None, 0, 0
        ties = distances.count(best[1])
        return best[0], best[1], ties, len(distances)

    def normal_event(self, word):
        time, position, intensities = decode_event(word)
        moves = self.catch_up(time)
        self.peak_in_use = max(self.peak_in_use, self.in_use())
        slot, distance, ties, candidates = self.scan(time, position)
        if slot is None:
            oblique = (0, 0, 0)
        else:
            oblique = self.window[slot][2]
        score = self.classify(intensities, oblique)
        threshold = to_signed(self.registers[REGISTER_THRESHOLD], 20)
        particle = score >= threshold
        result = (int(slot is not None) << 30) | (int(particle) << 29) \
            | ((time & 0x1FF) << 20) | (score & 0xFFFFF)
        self.results.append(result)
        record = Scan(self.line, time, slot is not None, slot, distance, ties, candidates, score)
        record.moves = moves
        self.scans.append(record)
        self.pass_reference(time)

    # ------------------------------------------------------------------
    # Feature and ensemble
    # ------------------------------------------------------------------

    def node(self, engine, index):
        content = self.tables[engine][index]
        if content is None:
            raise ModelError("engine %d node %d read before it was written" % (engine, index))
        return content

    def walk(self, engine, vector):
        index = 0
        while index < FIRST_LEAF:
            content = self.node(engine, index)
            feature = (content >> 16) & 7
            threshold = to_signed(content, 16)
            if vector[feature] < threshold:
                index = 2 * index + 1
            else:
                index = 2 * index + 2
        return to_signed(self.node(engine, index), 16)

    def classify(self, normal, oblique):
        vector = features(normal, oblique)
        return sum(self.walk(engine, vector) for engine in range(self.engines))

    # ------------------------------------------------------------------
    # Configuration packets
    # ------------------------------------------------------------------

    def register_value(self, index):
        if index in self.registers:
            return self.registers[index]
        if index == REGISTER_STATUS:
            return self.status
        if index == REGISTER_IDENTITY:
            return (self.engines << 16) | self.identity
        if index == self.capacity_register:
            return self.capacity
        return 0

    def packet(self, word):
        operation = (word >> 28) & 3
        address = word & 0xFFF
        data = (word >> 32) & 0xFFFFFFFF
        engine = address >> 8
        node = address & 255

        if operation == OPERATION_REGISTER_WRITE:
            index = address & 15
            if index == REGISTER_AGE_LIMIT and data > AGE_LIMIT_CLAMP:
                self.registers[index] = AGE_LIMIT_CLAMP
            elif index in self.registers:
                self.registers[index] = data & ((1 << REGISTER_WIDTHS[index]) - 1)

        elif operation == OPERATION_REGISTER_READ:
            value = self.register_value(address & 15)
            self.results.append(self.readback(0, address, value))

        elif operation == OPERATION_TABLE_WRITE:
            if engine < self.engines:
                self.tables[engine][node] = data & 0xFFFFF

        else:
            value = self.node(engine, node) if engine < self.engines else 0
            self.results.append(self.readback(1, address, value))

    @staticmethod
    def readback(source, address, value):
        return (1 << 31) | (source << 30) | ((address & 0x3FF) << 20) | (value & 0xFFFFF)
