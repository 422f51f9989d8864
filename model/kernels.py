import random
from dataclasses import dataclass, field

from cgra_model import (
    ADD, CMP, CONTEXTS, CONTROL, COLUMNS, EAST, EAST_IN, FILL_COUNT, KERNEL_LENGTH, MAC, MACC,
    MAG, MUL, NOP, NORTH, NORTH_IN, REGFILE, RESULT, ROUTE0, ROUTE1, ROUTE2, ROUTE3, ROWS,
    SEQUENCE, SOUTH, SOUTH_IN, START, STATUS, STOP, SUB, TILES, WEST, WEST_IN, ZERO, ContextWord,
    context_writes, join, regfile_write, tile_address, to_fixed,
)

# sources 11 to 15 select zero like source 0
ZERO_CODES = (11, 12, 13, 14, 15)

# slots from a value on west_in to the result on east_out of the same tile
HOP = 5


def word(out=None, a=ZERO, b=ZERO, c=ZERO, route=None, bypass=(), pass_out=None,
         opcode=NOP, accumulator=0, rf_read=0, rf_write=None):
    out = out or {}
    route = route or {}
    pass_out = pass_out or {}
    return ContextWord(
        north_out=out.get(NORTH, ZERO),
        east_out=out.get(EAST, ZERO),
        south_out=out.get(SOUTH, ZERO),
        west_out=out.get(WEST, ZERO),
        operand_a=a,
        operand_b=b,
        operand_c=c,
        route=tuple(route.get(index, ZERO) for index in range(4)),
        input_pass=tuple(direction in bypass for direction in range(4)),
        pass_out=tuple(pass_out.get(direction, direction) for direction in range(4)),
        opcode=opcode,
        accumulator=accumulator,
        rf_read=rf_read,
        rf_write=0 if rf_write is None else rf_write,
        rf_write_enable=rf_write is not None,
    )


def cx(in_phase, quadrature):
    return join(in_phase, quadrature)


MINUS_ONE = -0x8000
PLUS_ONE = 0x7FFF
HALF = 0x4000


@dataclass
class Kernel:
    name: str
    length: int
    fill: int
    sequence: list
    words: dict = field(default_factory=dict)
    regfile: dict = field(default_factory=dict)
    prologue: "Kernel" = None
    presets: tuple = ()
    part_order: tuple = (0, 1, 2)

    def tile_words(self, row, column):
        return self.words.setdefault((row, column), [word()] * self.length)

    def setup(self):
        writes = []
        if self.prologue is not None:
            writes += self.prologue.setup()
            writes += [(CONTROL, START), (CONTROL, STOP)]
            # a transfer without effect keeps the next load clear of the flush after STOP
            writes += [(STATUS, 0)]
        writes += preset_writes(self.presets)
        for row in range(ROWS):
            for column in range(COLUMNS):
                tile = row * COLUMNS + column
                for context, value in enumerate(self.tile_words(row, column)):
                    parts = context_writes(tile, context, value)
                    writes += [parts[index] for index in self.part_order]
        for (row, column), values in sorted(self.regfile.items()):
            for entry, value in enumerate(values):
                writes.append(regfile_write(row * COLUMNS + column, entry, value))
        for context, (take, push) in enumerate(self.sequence):
            writes.append((SEQUENCE + context, int(take) | int(push) << 1))
        writes.append((KERNEL_LENGTH, self.length))
        writes.append((FILL_COUNT, self.fill))
        return writes

    def check(self):
        if not 1 <= self.length <= CONTEXTS:
            raise ValueError(f"{self.name}: KERNEL_LENGTH {self.length} outside 1 to {CONTEXTS}")
        if len(self.sequence) != self.length:
            raise ValueError(f"{self.name}: sequence has {len(self.sequence)} words")
        for key, values in self.words.items():
            if len(values) != self.length:
                raise ValueError(f"{self.name}: tile {key} has {len(values)} words")


# Accumulator entries that a periodic kernel reads before it writes them are set
# to zero by a one-context kernel, which is started and stopped once per entry.
# Only the middle part of its word, which holds the entry, changes between runs.
def preset_writes(entries):
    writes = []
    for index, entry in enumerate(entries):
        value = word(opcode=MUL, accumulator=entry)
        for tile in range(TILES):
            if index == 0:
                writes += context_writes(tile, 0, value)
            else:
                writes.append((tile_address(tile, 0x40), (value.pack() >> 32) & 0xFFFFFFFF))
        if index == 0:
            writes += [(SEQUENCE, 0), (KERNEL_LENGTH, 1), (FILL_COUNT, 0)]
        writes += [(CONTROL, START), (CONTROL, STOP), (STATUS, 0)]
    return writes


def random_coefficient(rng, scale):
    return cx(to_fixed(rng.uniform(-scale, scale)), to_fixed(rng.uniform(-scale, scale)))


def random_regfile(rng, scale=0.7):
    return [random_coefficient(rng, scale) for _ in range(8)]


def every_context(length, take=True, push=True):
    return [(take, push)] * length


# workload: one four-stage MACC cascade per row, every PE multiplies in every slot

def workload(length, seed=1, name="workload"):
    rng = random.Random(seed)
    kernel = Kernel(name, length, 4 * HOP, every_context(length))
    for row in range(ROWS):
        for column in range(COLUMNS):
            kernel.regfile[(row, column)] = random_regfile(rng)
            words = kernel.tile_words(row, column)
            for context in range(length):
                words[context] = word(
                    out={EAST: RESULT},
                    a=WEST_IN, b=REGFILE, c=ROUTE0,
                    route={0: REGFILE},
                    opcode=MACC,
                    accumulator=context % 8,
                    rf_read=(3 * context + row + column) % 8,
                )
    return kernel


# regfile_fir
# The lower row of a pair delays the samples by one hop per tile and hands sample
# n - c north in column c. The upper row sums the products east, and tap c takes
# its coefficient from entry c. Results leave on lanes 1 and 3.

FIR_TAPS = (WEST_IN, ROUTE0, ROUTE1, ROUTE2)
FIR_FILL = 2 + 3 * HOP + 4


def regfile_fir(seed=2):
    rng = random.Random(seed)
    kernel = Kernel("regfile_fir", 1, FIR_FILL, every_context(1))
    for base in (0, 2):
        for column in range(COLUMNS):
            kernel.words[(base, column)] = [word(
                out={NORTH: FIR_TAPS[column], EAST: ROUTE3},
                route={0: WEST_IN, 1: ROUTE0, 2: ROUTE1, 3: ROUTE2},
            )]
            kernel.regfile[(base + 1, column)] = random_regfile(rng, 0.6)
            kernel.words[(base + 1, column)] = [word(
                out={EAST: RESULT},
                a=SOUTH_IN, b=REGFILE, c=WEST_IN,
                opcode=MUL if column == 0 else MACC,
                rf_read=column,
            )]
    return kernel


# interleave
# Set j of a round is term j div K of channel j mod K. The lower row of a pair
# sums x * z with z from the lane above, the upper row sums z * w with w from
# entry j div K. The operation for set j is issued in context j + 2.

INTERLEAVE_ISSUE = 2
INTERLEAVE_OUT = INTERLEAVE_ISSUE + 4 + 3


def interleave_shape(length):
    channels = max(k for k in range(1, 9) if length % k == 0 and length // k >= 2)
    return channels, length // channels


def interleave_pushes(length):
    channels, terms = interleave_shape(length)
    return {(j + INTERLEAVE_OUT) % length for j in range(channels * (terms - 1), length)}


def interleave_fill(length):
    channels, terms = interleave_shape(length)
    pushes = interleave_pushes(length)
    first = channels * (terms - 1) + INTERLEAVE_OUT
    return sum(1 for slot in range(first) if slot % length in pushes)


def interleave_weights(rng):
    weights = [cx(HALF, 0), cx(PLUS_ONE, 0)]
    weights += [random_coefficient(rng, 0.25) for _ in range(8 - len(weights))]
    return weights


def interleave(length, seed=3):
    rng = random.Random(seed)
    channels, terms = interleave_shape(length)
    pushes = interleave_pushes(length)
    sequence = [(True, context in pushes) for context in range(length)]
    kernel = Kernel(f"interleave_{length}", length, interleave_fill(length), sequence)
    for pair, base in enumerate((0, 2)):
        lower = kernel.tile_words(base, 0)
        upper = kernel.tile_words(base + 1, 0)
        kernel.regfile[(base + 1, 0)] = interleave_weights(rng)
        for context in range(length):
            sample = (context - INTERLEAVE_ISSUE) % length
            channel, term = sample % channels, sample // channels
            opcode = MUL if term == 0 else MAC
            entry = channel if pair == 0 else 7 - channel
            lower[context] = word(out={EAST: RESULT}, a=ROUTE0, b=NORTH_IN, route={0: WEST_IN},
                                  opcode=opcode, accumulator=entry)
            upper[context] = word(out={EAST: RESULT, SOUTH: WEST_IN}, a=ROUTE0, b=REGFILE,
                                  route={0: WEST_IN}, opcode=opcode, accumulator=entry,
                                  rf_read=term)
        for row in (base, base + 1):
            for column in range(1, COLUMNS):
                kernel.words[(row, column)] = [word(out={EAST: WEST_IN})] * length
    return kernel


# arith
# A is the own lane, B a register-file constant, C the lane above (below in row 2).

ARITH_LENGTH = 8
ARITH_FILL = 9

ARITH_ROWS = (
    # row 0
    (
        dict(opcode=MUL, accumulator=0, rf_read=0),
        dict(opcode=MAC, accumulator=0, rf_read=1),
        dict(opcode=MACC, accumulator=1, rf_read=2),
        dict(opcode=ADD, rf_read=3, rf_write=6),
        dict(opcode=SUB, rf_read=4),
        dict(opcode=CMP, rf_read=5),
        dict(opcode=MAG),
        dict(opcode=MAC, accumulator=1, rf_read=6),
    ),
    # row 1
    (
        dict(opcode=ADD, rf_read=0),
        dict(opcode=SUB, rf_read=1),
        dict(opcode=CMP, rf_read=2),
        dict(opcode=MUL, accumulator=2, rf_read=3),
        dict(opcode=MAC, accumulator=2, rf_read=4),
        dict(opcode=9, rf_write=5),
        dict(opcode=MACC, accumulator=3, rf_read=5),
        dict(opcode=MAG),
    ),
    # row 2
    (
        dict(opcode=MACC, accumulator=4, rf_read=0),
        dict(opcode=MAG),
        dict(opcode=ADD, rf_read=2),
        dict(opcode=SUB, rf_read=3),
        dict(opcode=MUL, accumulator=5, rf_read=4),
        dict(opcode=MAC, accumulator=5, rf_read=5),
        dict(opcode=CMP, rf_read=6),
        dict(opcode=NOP, rf_write=6),
    ),
)

ARITH_REGFILE = (
    [cx(MINUS_ONE, MINUS_ONE), cx(HALF, 0), cx(0x6000, -0x3000), cx(0x7000, -0x7000),
     cx(-0x7000, 0x7000), cx(0x1234, MINUS_ONE), cx(0x0100, -0x0100), cx(0, 0)],
    [cx(-0x6000, 0x6000), cx(PLUS_ONE, MINUS_ONE), cx(0, PLUS_ONE), cx(HALF, HALF),
     cx(MINUS_ONE, 0), cx(0x5A82, -0x5A82), cx(0, 0), cx(0, 0)],
    [cx(MINUS_ONE, MINUS_ONE), cx(0, 0), cx(HALF, -HALF), cx(-HALF, HALF),
     cx(0x2000, 0), cx(PLUS_ONE, PLUS_ONE), cx(MINUS_ONE, PLUS_ONE), cx(0x1111, 0x2222)],
    [cx(MINUS_ONE, 0), cx(0, 0), cx(0, 0), cx(0, 0),
     cx(0, 0), cx(0, 0), cx(0, 0), cx(MINUS_ONE, MINUS_ONE)],
)

# A periodic kernel cannot give the accumulator of (3,0) a defined start without
# restarting the sum, so a one-context kernel run before the real START presets it
# with (-1 - 1j)^2 = 2j.
ARITH_PRESET_ENTRY = 7


def arith_prologue():
    kernel = Kernel("arith_prologue", 1, 0, [(False, False)])
    for row in range(ROWS):
        for column in range(COLUMNS):
            kernel.words[(row, column)] = [word()]
    kernel.words[(3, 0)] = [word(a=REGFILE, b=REGFILE, opcode=MUL, accumulator=0,
                                 rf_read=ARITH_PRESET_ENTRY)]
    kernel.regfile[(3, 0)] = list(ARITH_REGFILE[3])
    return kernel


def arith():
    kernel = Kernel("arith", ARITH_LENGTH, ARITH_FILL, every_context(ARITH_LENGTH))
    kernel.prologue = arith_prologue()
    for row in range(ROWS):
        kernel.regfile[(row, 0)] = list(ARITH_REGFILE[row])
        words = kernel.tile_words(row, 0)
        for context in range(ARITH_LENGTH):
            if row == 3:
                words[context] = word(a=ROUTE0, b=REGFILE, route={0: WEST_IN}, opcode=MAC,
                                      accumulator=0, rf_read=0, out={EAST: RESULT})
                continue
            above = NORTH_IN if row < 2 else SOUTH_IN
            words[context] = word(out={EAST: RESULT, NORTH: WEST_IN, SOUTH: WEST_IN},
                                  a=ROUTE0, b=REGFILE, c=above, route={0: WEST_IN},
                                  **ARITH_ROWS[row][context])
        for column in range(1, COLUMNS):
            kernel.words[(row, column)] = [word(out={EAST: WEST_IN})] * ARITH_LENGTH
    return kernel


# bypass
# Each row brings its lane to column 3 in 9 slots on its own kind of path, and
# column 3 forms MACC of its own path with those of the rows above and below.

BYPASS_LENGTH = 4
BYPASS_PATH = 9
BYPASS_FILL = BYPASS_PATH + 1 + 4
BYPASS_CONSTANT_ENTRY = 1


def bypass(seed=4):
    rng = random.Random(seed)
    length = BYPASS_LENGTH
    kernel = Kernel("bypass", length, BYPASS_FILL, every_context(length))
    for row in range(ROWS):
        for column in range(COLUMNS):
            kernel.regfile[(row, column)] = random_regfile(rng)

    def same(row, column, value):
        kernel.words[(row, column)] = [value] * length

    # row 0, bypass then route-through registers
    same(0, 0, word(pass_out={EAST: WEST}))
    same(0, 1, word(bypass={WEST}, route={0: WEST_IN, 1: ROUTE0}, out={EAST: ROUTE1}))
    same(0, 2, word(route={0: WEST_IN, 1: ROUTE0, 2: ROUTE1, 3: ROUTE2}, out={EAST: ROUTE3}))

    # row 1, product by a coefficient per context
    kernel.words[(1, 0)] = [word(a=WEST_IN, b=REGFILE, opcode=MUL, rf_read=context,
                                 out={EAST: RESULT}) for context in range(length)]
    same(1, 1, word(out={EAST: WEST_IN}))
    same(1, 2, word(route={0: WEST_IN}, out={EAST: ROUTE0}))

    # row 2, sum with a constant sent west by (2,3)
    same(2, 0, word(out={EAST: WEST_IN}))
    same(2, 1, word(route={0: WEST_IN}, out={EAST: ROUTE0}))
    same(2, 2, word(a=WEST_IN, b=EAST_IN, opcode=ADD, out={EAST: RESULT}))

    # row 3, route-through registers around a bypass in (3,1)
    same(3, 0, word(route={0: WEST_IN, 1: ROUTE0}, out={EAST: ROUTE1}))
    same(3, 1, word(pass_out={EAST: WEST}))
    same(3, 2, word(bypass={WEST}, route={0: WEST_IN, 1: ROUTE0, 2: ROUTE1, 3: ROUTE2},
                    out={EAST: ROUTE3}))

    # column 3, zero codes on C where no neighbor exists
    for row in range(ROWS):
        words = []
        for context in range(length):
            if row == 0:
                b, c = NORTH_IN, (ZERO, ZERO_CODES[4])[context % 2]
            elif row == 3:
                b, c = SOUTH_IN, ZERO_CODES[context]
            else:
                b, c = NORTH_IN, SOUTH_IN
            out = {EAST: RESULT, NORTH: WEST_IN, SOUTH: WEST_IN}
            if row == 2:
                out[WEST] = REGFILE
            words.append(word(out=out, a=ROUTE0, b=b, c=c, route={0: WEST_IN}, opcode=MACC,
                              rf_read=BYPASS_CONSTANT_ENTRY))
        kernel.words[(row, 3)] = words
    return kernel


# sum_pairs
# Set ch of a round is parked in register-file entry ch, and set ch + 6 is added
# to it four contexts later.

PAIR_CHANNELS = 6
PAIR_LENGTH = 2 * PAIR_CHANNELS


def sum_pairs():
    pushes = {channel + 2 for channel in range(PAIR_CHANNELS)}
    sequence = [(True, context in pushes) for context in range(PAIR_LENGTH)]
    fill = len(pushes)
    kernel = Kernel("sum_pairs", PAIR_LENGTH, fill, sequence)
    for row in range(ROWS):
        words = kernel.tile_words(row, 0)
        for channel in range(PAIR_CHANNELS):
            words[channel + 1] = word(a=WEST_IN, b=ZERO, opcode=ADD, rf_write=channel,
                                      out={EAST: RESULT})
            words[(channel + 7) % PAIR_LENGTH] = word(a=WEST_IN, b=REGFILE, opcode=ADD,
                                                      rf_read=channel, out={EAST: RESULT})
        kernel.regfile[(row, 0)] = [0] * 8
        for column in range(1, COLUMNS):
            kernel.words[(row, column)] = [word(out={EAST: WEST_IN})] * PAIR_LENGTH
    return kernel


# tiles
# Every tile runs one programme of 24 slots, delayed by one slot per column as the
# samples move east. A tile holds a fresh sample in its west input register in the
# odd slots of its programme and issues one operation there. In each even slot it
# folds the result of the operation issued five slots earlier into one of two
# observer entries as observer - result x 2^15, which is exact, so that every result
# stays visible in the observers. The east links carry the samples in odd slots and
# observer values towards the result lanes in even slots, from the column given by
# TILES_SHIP. Every tile sends its result register north, south and west.

TILES_LENGTH = 24
TILES_FOLD_DELAY = 5

# register-file entries: -1 for the fold, the gains of two running sums, and the
# sum that ADD writes for MACC
TILES_FOLD = 0
TILES_GAINS = (1, 2)
TILES_SUM = 3

# accumulator entries: the observers, and the entries that are read before they
# are written in each round
TILES_OBSERVERS = (2, 3)
TILES_PRESET = (0, 1, 2, 3, 4)

# the first observer value that holds a fold of the first sample leaves in the
# ninth PUSH slot
TILES_FILL = 8

# route-through register 3 takes the north input for the comparison in the next slot
TILES_NORTH_SLOT = 14

# each word is loaded top part first, the other kernels load it low part first
TILES_PART_ORDER = (2, 0, 1)

# column whose observer value leaves in even slot 2n, three slots per column and
# both observers from each
TILES_SHIP = (0, 1, 2, 3, 1, 0, 3, 2, 2, 3, 0, 1)

# operation of odd slot 2j + 1, and the kind of sample that the stimulus puts there,
# folded into the observer of slot 2j + 1 + TILES_FOLD_DELAY
TILES_OPERATIONS = (
    dict(opcode=MUL, accumulator=6, a=WEST_IN, b=ROUTE0, goal="product"),
    dict(opcode=MAC, accumulator=0, a=WEST_IN, b=REGFILE, rf_read=TILES_GAINS[0], goal="chain"),
    dict(opcode=MAC, accumulator=6, a=WEST_IN, b=ROUTE1, goal="chain"),
    dict(opcode=ADD, a=WEST_IN, b=ROUTE0, rf_write=TILES_SUM, goal="steer"),
    dict(opcode=SUB, a=WEST_IN, b=ROUTE0, goal="steer"),
    dict(opcode=MAC, accumulator=1, a=WEST_IN, b=REGFILE, rf_read=TILES_SUM, goal="chain"),
    dict(opcode=MAG, a=WEST_IN, goal="magnitude"),
    dict(opcode=CMP, a=ROUTE3, b=SOUTH_IN, goal="operand"),
    dict(opcode=MACC, accumulator=7, a=WEST_IN, b=ROUTE0, c=REGFILE, rf_read=TILES_SUM,
         goal="chain"),
    dict(opcode=MAC, accumulator=7, a=WEST_IN, b=ROUTE1, goal="chain"),
    dict(opcode=CMP, a=EAST_IN, b=WEST_IN, goal="small"),
    dict(opcode=MAC, accumulator=4, a=WEST_IN, b=REGFILE, rf_read=TILES_GAINS[1], goal="chain"),
)


def tiles_observer(slot):
    return TILES_OBSERVERS[(slot // 2) % 2]


def tiles_word(column, slot):
    out = {NORTH: RESULT, SOUTH: RESULT, WEST: RESULT}
    if slot % 2:
        settings = dict(TILES_OPERATIONS[slot // 2])
        settings.pop("goal")
        out[EAST] = WEST_IN
        return word(out=out, route={0: WEST_IN, 1: ROUTE0, 2: RESULT, 3: ROUTE3}, **settings)
    ship = TILES_SHIP[slot // 2]
    out[EAST] = RESULT if ship == column else WEST_IN if ship < column else ZERO
    route = {0: ROUTE0, 1: ROUTE1, 2: ROUTE2, 3: NORTH_IN if slot == TILES_NORTH_SLOT else ROUTE3}
    return word(out=out, a=ROUTE2, b=REGFILE, route=route, opcode=MAC,
                accumulator=tiles_observer(slot), rf_read=TILES_FOLD)


def tiles(regfiles):
    length = TILES_LENGTH
    sequence = [(context % 2 == 0, context % 2 == 1) for context in range(length)]
    kernel = Kernel("tiles", length, TILES_FILL, sequence, presets=TILES_PRESET,
                    part_order=TILES_PART_ORDER)
    for row in range(ROWS):
        for column in range(COLUMNS):
            kernel.regfile[(row, column)] = list(regfiles[row])
            kernel.words[(row, column)] = [tiles_word(column, (context - column) % length)
                                           for context in range(length)]
    return kernel


# hold_write
# Column 0 loads route-through register 1 from the west input register in one late
# context and holds it in all others, and sends it east in the next context. A MAC
# that follows a MUL on the same entry writes the register file, and the entry is
# sent east once the write can be read. In column 1 the lane of rows 1 and 3 is
# passed south unregistered in one context, taken by the north input register of
# the tile below, and sent east on lanes 0 and 2 in the next. Every other slot
# passes the fresh sample.

HOLD_LENGTH = 14
HOLD_LOAD = 12
HOLD_SHOW = 13
HOLD_MUL = 2
HOLD_MAC = 3
HOLD_ENTRY = 5
# a write by the operation of slot s is read from slot s + 5 on
HOLD_READ = HOLD_MAC + 6
HOLD_BYPASS = 7


def hold_write_word(context):
    settings = dict(out={EAST: WEST_IN}, route={1: ROUTE1})
    if context == HOLD_LOAD:
        settings["route"] = {1: WEST_IN}
    elif context == HOLD_SHOW:
        settings["out"] = {EAST: ROUTE1}
    elif context == HOLD_MUL:
        settings.update(a=WEST_IN, b=REGFILE, opcode=MUL, accumulator=2, rf_read=0)
    elif context == HOLD_MAC:
        settings.update(a=WEST_IN, b=REGFILE, opcode=MAC, accumulator=2, rf_read=1,
                        rf_write=HOLD_ENTRY)
    elif context == HOLD_READ:
        settings.update(out={EAST: REGFILE}, rf_read=HOLD_ENTRY)
    return word(**settings)


def hold_write(seed=7):
    rng = random.Random(seed)
    kernel = Kernel("hold_write", HOLD_LENGTH, 4, every_context(HOLD_LENGTH))
    for row in range(ROWS):
        kernel.regfile[(row, 0)] = random_regfile(rng)
        kernel.words[(row, 0)] = [hold_write_word(context) for context in range(HOLD_LENGTH)]
        for column in range(1, COLUMNS):
            kernel.words[(row, column)] = [word(out={EAST: WEST_IN})] * HOLD_LENGTH
        words = kernel.words[(row, 1)]
        if row % 2:
            words[HOLD_BYPASS] = word(out={EAST: WEST_IN}, pass_out={SOUTH: WEST})
        else:
            words[HOLD_BYPASS] = word(out={EAST: WEST_IN}, bypass={NORTH})
            words[HOLD_BYPASS + 1] = word(out={EAST: NORTH_IN})
    return kernel
