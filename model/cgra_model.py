import re
from collections import Counter, deque
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "cgra_pkg.sv"


def read_contexts(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"CONTEXTS not found in {path}")
    return int(match.group(1))


CONTEXTS = read_contexts()
IDLE_CONTEXT = 31
ROWS = 4
COLUMNS = 4
TILES = ROWS * COLUMNS
FLUSH_CYCLES = 16

# directions
NORTH, EAST, SOUTH, WEST = range(4)
OPPOSITE = (SOUTH, WEST, NORTH, EAST)

# crossbar sources
ZERO = 0
NORTH_IN, EAST_IN, SOUTH_IN, WEST_IN = 1, 2, 3, 4
ROUTE0, ROUTE1, ROUTE2, ROUTE3 = 5, 6, 7, 8
RESULT = 9
REGFILE = 10

# opcodes
NOP, MUL, MAC, MACC, ADD, SUB, CMP, MAG = range(8)
MULTIPLIES = (MUL, MAC, MACC)

# register map
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
KERNEL_LENGTH = 0x0003
FILL_COUNT = 0x0004
SETS_TAKEN = 0x0005
SETS_PUSHED = 0x0006
SEQUENCE = 0x0100
TILE = 0x1000

START = 1
DRAIN = 2
STOP = 4

TAKE = 1
PUSH = 2

FLUSH_STATE = "FLUSH"
STOPPED = "STOPPED"
RUNNING = "RUNNING"
DRAINING = "DRAINING"
STATE_BITS = {FLUSH_STATE: 1, STOPPED: 2, RUNNING: 4, DRAINING: 8}
LOAD_ERROR = 1 << 8
SAMPLE_OVERFLOW = 1 << 9


# number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parts(word):
    return signed(word >> 16, 16), signed(word, 16)


def join(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def saturate(value):
    return max(-0x8000, min(0x7FFF, value))


def wrap40(value):
    return signed(value, 40)


def round_part(value, events=None):
    kept = value >> 15
    fraction = value & 0x7FFF
    if fraction == 0x4000 and events is not None:
        events["tie_odd" if kept & 1 else "tie_even"] += 1
    if fraction > 0x4000 or (fraction == 0x4000 and kept & 1):
        kept += 1
    if events is not None:
        if kept > 0x7FFF:
            events["round_saturate_high"] += 1
        elif kept < -0x8000:
            events["round_saturate_low"] += 1
    return saturate(kept)


def complex_product(a, b):
    a_i, a_q = parts(a)
    b_i, b_q = parts(b)
    return a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i


def to_fixed(x):
    return saturate(round(x * 32768))


def complex_word(in_phase, quadrature):
    return join(to_fixed(in_phase), to_fixed(quadrature))


# alu operations

def add_parts(a, b, subtract, events=None):
    total = a - b if subtract else a + b
    if events is not None:
        name = "sub" if subtract else "add"
        if total > 0x7FFF:
            events[f"{name}_saturate_high"] += 1
        elif total < -0x8000:
            events[f"{name}_saturate_low"] += 1
    return saturate(total)


def compare_parts(a, b, events=None):
    outcome = (a > b) - (a < b)
    if events is not None:
        events[("cmp_less", "cmp_equal", "cmp_greater")[outcome + 1]] += 1
    return outcome


def alu(opcode, a, b, events=None):
    a_i, a_q = parts(a)
    b_i, b_q = parts(b)
    if opcode == ADD:
        return join(add_parts(a_i, b_i, False, events), add_parts(a_q, b_q, False, events))
    if opcode == SUB:
        return join(add_parts(a_i, b_i, True, events), add_parts(a_q, b_q, True, events))
    if opcode == CMP:
        return join(compare_parts(a_i, b_i, events), compare_parts(a_q, b_q, events))
    if opcode == MAG:
        total = abs(a_i) + abs(a_q)
        if events is not None:
            if a_i == -0x8000 or a_q == -0x8000:
                events["mag_minus_one"] += 1
            if total > 0x7FFF:
                events["mag_saturate"] += 1
        return join(saturate(total), 0)
    raise ValueError(f"opcode {opcode} is not an alu operation")


# context word

@dataclass(frozen=True)
class ContextWord:
    north_out: int = ZERO
    east_out: int = ZERO
    south_out: int = ZERO
    west_out: int = ZERO
    operand_a: int = ZERO
    operand_b: int = ZERO
    operand_c: int = ZERO
    route: tuple = (ZERO, ZERO, ZERO, ZERO)
    input_pass: tuple = (False, False, False, False)
    pass_out: tuple = (NORTH, NORTH, NORTH, NORTH)
    opcode: int = NOP
    accumulator: int = 0
    rf_read: int = 0
    rf_write: int = 0
    rf_write_enable: bool = False

    @property
    def outputs(self):
        return (self.north_out, self.east_out, self.south_out, self.west_out)

    def pack(self):
        value = 0
        for direction, source in enumerate(self.outputs):
            value |= check(source, 4) << (4 * direction)
        value |= check(self.operand_a, 4) << 16
        value |= check(self.operand_b, 4) << 20
        value |= check(self.operand_c, 4) << 24
        for index, source in enumerate(self.route):
            value |= check(source, 4) << (28 + 4 * index)
        for direction, bypass in enumerate(self.input_pass):
            value |= int(bool(bypass)) << (44 + direction)
        for direction, code in enumerate(self.pass_out):
            value |= check(code, 2) << (48 + 2 * direction)
        value |= check(self.opcode, 4) << 56
        value |= check(self.accumulator, 3) << 60
        value |= check(self.rf_read, 3) << 63
        value |= check(self.rf_write, 3) << 66
        value |= int(bool(self.rf_write_enable)) << 69
        return value

    @classmethod
    def unpack(cls, value):
        def field(low, width):
            return (value >> low) & ((1 << width) - 1)

        return cls(
            north_out=field(0, 4),
            east_out=field(4, 4),
            south_out=field(8, 4),
            west_out=field(12, 4),
            operand_a=field(16, 4),
            operand_b=field(20, 4),
            operand_c=field(24, 4),
            route=tuple(field(28 + 4 * index, 4) for index in range(4)),
            input_pass=tuple(bool(field(44 + direction, 1)) for direction in range(4)),
            pass_out=tuple(field(48 + 2 * direction, 2) for direction in range(4)),
            opcode=field(56, 4),
            accumulator=field(60, 3),
            rf_read=field(63, 3),
            rf_write=field(66, 3),
            rf_write_enable=bool(field(69, 1)),
        )


def check(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"field value {value} does not fit in {width} bits")
    return value


IDLE_WORD = ContextWord.unpack(0)


# register writes of a kernel

def tile_address(tile, load_address):
    return TILE + 256 * tile + load_address


def context_writes(tile, context, word):
    value = word.pack()
    return [
        (tile_address(tile, context), value & 0xFFFFFFFF),
        (tile_address(tile, 0x40 | context), (value >> 32) & 0xFFFFFFFF),
        (tile_address(tile, 0x80 | context), value >> 64),
    ]


def regfile_write(tile, entry, value):
    return (tile_address(tile, 0xC0 | entry), value)


# pe pipeline entry: opcode, accumulator, rf_write, rf_write_enable, a, b, c
NOP_OPERATION = (NOP, 0, 0, False, None, None, None)


class Tile:
    def __init__(self):
        self.contexts = [[None, None, None] for _ in range(CONTEXTS)]
        self.words = [None] * CONTEXTS
        self.inputs = [None] * 4
        self.route = [None] * 4
        self.result = None
        self.regfile = [None] * 8
        self.accumulators = [None] * 8
        self.pipeline = [NOP_OPERATION] * 3
        # register-file entries written on the edge that loaded the select
        # register, with the values that the registered read port still holds
        self.hidden = {}

    def load(self, address, data):
        target = (address >> 6) & 3
        if address & 0x20:
            return
        if target == 3:
            self.regfile[address & 7] = data & 0xFFFFFFFF
            return
        context = address & 0x1F
        if context >= CONTEXTS:
            return
        self.contexts[context][target] = data & (0x3F if target == 2 else 0xFFFFFFFF)
        low, middle, high = self.contexts[context]
        if None in (low, middle, high):
            self.words[context] = None
        else:
            self.words[context] = ContextWord.unpack(low | (middle << 32) | (high << 64))

    def word(self, index):
        if index >= CONTEXTS:
            return IDLE_WORD
        word = self.words[index]
        if word is None:
            raise UndefinedError(f"context {index} issued before it was loaded")
        return word

    def sources(self, word):
        read = self.hidden.get(word.rf_read, self.regfile[word.rf_read])
        return [0, *self.inputs, *self.route, self.result, read,
                0, 0, 0, 0, 0]

    def complete(self, operation, events):
        opcode, entry, rf_write, rf_write_enable, a, b, c = operation
        if opcode == NOP:
            return
        if opcode in MULTIPLIES:
            accumulator = self.accumulators[entry]
            needed = (a, b, c) if opcode == MACC else (a, b)
            if None in needed or (opcode == MAC and accumulator is None):
                total = None
                result = None
            else:
                product = complex_product(a, b)
                if opcode == MUL:
                    base = (0, 0)
                elif opcode == MAC:
                    base = accumulator
                else:
                    base = tuple(part << 15 for part in parts(c))
                raw = tuple(start + term for start, term in zip(base, product))
                total = tuple(wrap40(value) for value in raw)
                if events is not None and raw != total:
                    events["accumulator_wrap"] += 1
                result = join(round_part(total[0], events), round_part(total[1], events))
            self.accumulators[entry] = total
        else:
            needed = (a,) if opcode == MAG else (a, b)
            result = None if None in needed else alu(opcode, a, b, events)
        self.result = result
        if rf_write_enable:
            self.hidden[rf_write] = self.regfile[rf_write]
            self.regfile[rf_write] = result


class UndefinedError(Exception):
    pass


class Machine:
    def __init__(self):
        self.tiles = [Tile() for _ in range(TILES)]
        self.sequence = [0] * CONTEXTS
        self.kernel_length = 1
        self.fill_count = 0
        self.samples = deque()
        self.results = []
        self.events = Counter()
        self.status = 0
        self.state = FLUSH_STATE
        self.flush_left = FLUSH_CYCLES
        self.index = 0
        self.fill_left = 0
        self.drain_left = 0
        self.pushes_since_take = 0
        self.sets_taken = 0
        self.sets_pushed = 0
        self.multiplies = 0
        self.slots = 0
        self.quiet = False

    # register port

    def write(self, address, data):
        if address == CONTROL:
            self.command(data)
        elif address == STATUS:
            self.status &= ~(data & (LOAD_ERROR | SAMPLE_OVERFLOW))
        elif address == KERNEL_LENGTH:
            if self.load_allowed():
                length = data & 0x1F
                if 1 <= length <= CONTEXTS:
                    self.kernel_length = length
                else:
                    self.status |= LOAD_ERROR
        elif address == FILL_COUNT:
            if self.load_allowed():
                self.fill_count = data & 0xFF
        elif SEQUENCE <= address < SEQUENCE + CONTEXTS:
            if self.load_allowed():
                self.sequence[address - SEQUENCE] = data & 3
        elif TILE <= address < TILE + 256 * TILES:
            if self.load_allowed():
                self.tiles[(address - TILE) >> 8].load(address & 0xFF, data)

    def read(self, address):
        if address == ID:
            return 0x00010000 | CONTEXTS
        if address == STATUS:
            return self.status | STATE_BITS[self.state]
        if address == KERNEL_LENGTH:
            return self.kernel_length
        if address == FILL_COUNT:
            return self.fill_count
        if address == SETS_TAKEN:
            return self.sets_taken & 0xFFFFFFFF
        if address == SETS_PUSHED:
            return self.sets_pushed & 0xFFFFFFFF
        return 0

    def load_allowed(self):
        if self.state == STOPPED:
            return True
        self.status |= LOAD_ERROR
        return False

    def command(self, data):
        if data & STOP:
            if self.state in (RUNNING, DRAINING):
                self.enter_flush()
        elif data & DRAIN:
            if self.state == RUNNING:
                self.state = DRAINING
                self.drain_left = len(self.samples)
                self.check_drained()
        elif data & START:
            if self.state == STOPPED:
                self.state = RUNNING
                self.quiet = False
                self.index = 0
                self.fill_left = self.fill_count
                self.pushes_since_take = 0
                self.sets_taken = 0
                self.sets_pushed = 0
                self.multiplies = 0

    def enter_flush(self):
        self.state = FLUSH_STATE
        self.flush_left = FLUSH_CYCLES

    def check_drained(self):
        if self.drain_left == 0 and self.pushes_since_take >= self.fill_count:
            self.enter_flush()

    # sequencer

    # one slot, or False where the sequencer stalls
    def step(self):
        if self.state == FLUSH_STATE:
            self.slot(IDLE_CONTEXT, None)
            self.flush_left -= 1
            if self.flush_left == 0:
                self.state = STOPPED
            return True
        if self.state == STOPPED:
            # idle slots change nothing once the pipelines are empty and the
            # input and route-through registers are zero
            if self.quiet:
                self.slots += 1
                return True
            self.slot(IDLE_CONTEXT, None)
            self.quiet = all(tile.pipeline == [NOP_OPERATION] * 3
                             and tile.inputs == [0] * 4 and tile.route == [0] * 4
                             for tile in self.tiles)
            return True

        context = self.index
        take = bool(self.sequence[context] & TAKE)
        push = bool(self.sequence[context] & PUSH)
        lanes = None
        if take:
            if self.state == RUNNING:
                if not self.samples:
                    return False
                lanes = self.samples.popleft()
            elif self.drain_left > 0:
                lanes = self.samples.popleft()
                self.drain_left -= 1
        if lanes is not None:
            self.sets_taken += 1

        outputs = self.slot(context, lanes)

        if push:
            if self.fill_left > 0:
                self.fill_left -= 1
            else:
                self.results.append(outputs)
                self.sets_pushed += 1
        if lanes is not None:
            self.pushes_since_take = 0
        elif push:
            self.pushes_since_take += 1

        self.index = (context + 1) % self.kernel_length
        if self.state == DRAINING:
            self.check_drained()
        return True

    def advance(self, slots):
        for _ in range(slots):
            if not self.step():
                return False
        return True

    # array

    def slot(self, index, lanes):
        tiles = self.tiles
        words = [tile.word(index) for tile in tiles]
        sources = [tile.sources(word) for tile, word in zip(tiles, words)]
        outs = [[source[code] for code in word.outputs] for source, word in zip(sources, words)]

        ins = []
        for number in range(TILES):
            row, column = divmod(number, COLUMNS)
            ins.append([
                outs[number + COLUMNS][SOUTH] if row < ROWS - 1 else 0,
                outs[number + 1][WEST] if column < COLUMNS - 1 else 0,
                outs[number - COLUMNS][NORTH] if row > 0 else 0,
                outs[number - 1][EAST] if column > 0 else (lanes[row] if lanes else 0),
            ])

        pass_outs = []
        for number, word in enumerate(words):
            pass_outs.append([0 if code == direction else ins[number][code]
                              for direction, code in enumerate(word.pass_out)])

        operations = 0
        for number, (tile, word, source) in enumerate(zip(tiles, words, sources)):
            row, column = divmod(number, COLUMNS)
            pass_ins = (
                pass_outs[number + COLUMNS][SOUTH] if row < ROWS - 1 else 0,
                pass_outs[number + 1][WEST] if column < COLUMNS - 1 else 0,
                pass_outs[number - COLUMNS][NORTH] if row > 0 else 0,
                pass_outs[number - 1][EAST] if column > 0 else 0,
            )
            tile.inputs = [pass_ins[direction] if word.input_pass[direction] else ins[number][direction]
                           for direction in range(4)]
            tile.route = [source[code] for code in word.route]

            opcode = word.opcode if word.opcode < 8 else NOP
            if opcode == NOP:
                issued = NOP_OPERATION
            else:
                issued = (opcode, word.accumulator, word.rf_write, word.rf_write_enable,
                          source[word.operand_a], source[word.operand_b], source[word.operand_c])
                if opcode in MULTIPLIES:
                    operations += 1

            tile.hidden = {}
            tile.complete(tile.pipeline[2], self.events)
            tile.pipeline = [issued, tile.pipeline[0], tile.pipeline[1]]

        if self.state in (RUNNING, DRAINING):
            self.multiplies += operations
        self.slots += 1
        return [outs[row * COLUMNS + COLUMNS - 1][EAST] for row in range(ROWS)]


# sample and result sets

def pack_set(lanes):
    value = 0
    for row, lane in enumerate(lanes):
        value |= (lane & 0xFFFFFFFF) << (32 * row)
    return value


def unpack_set(value):
    return [(value >> (32 * row)) & 0xFFFFFFFF for row in range(ROWS)]


# reset, setup writes with gap slots between them, START, every sample set, DRAIN,
# either at once (early) or once the sequencer stalls on an empty FIFO (late)
def run(setup, samples, drain="early", gap=48, limit=1_000_000):
    machine = Machine()
    machine.advance(FLUSH_CYCLES)
    for address, data in setup:
        machine.write(address, data)
        machine.advance(gap)
    if machine.state != STOPPED:
        raise RuntimeError(f"sequencer is {machine.state} at START")
    machine.write(CONTROL, START)
    machine.samples.extend(unpack_set(value) if isinstance(value, int) else list(value)
                           for value in samples)
    if drain == "late":
        while machine.step():
            if machine.slots > limit:
                raise RuntimeError("sequencer never stalled")
    machine.write(CONTROL, DRAIN)
    while machine.state == DRAINING:
        machine.step()
        if machine.slots > limit:
            raise RuntimeError("drain never ended")
    if machine.state == RUNNING:
        raise RuntimeError("DRAIN was not accepted")
    return machine
