import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cgra_model as model
import kernels
import make_cases
from cgra_model import (
    ADD, CMP, EAST, MAC, MACC, MAG, MUL, NOP, ROUTE1, SUB, WEST_IN, ZERO, ContextWord, Tile,
    alu, complex_product, join, parts, round_part,
)
from kernels import HALF, MINUS_ONE, PLUS_ONE, cx, word


def macc(c, a, b):
    product = complex_product(a, b)
    base = [part << 15 for part in parts(c)]
    return join(round_part(base[0] + product[0]), round_part(base[1] + product[1]))


def mul(a, b):
    return macc(0, a, b)


def complete(opcode, a, b=0, c=0, accumulator=None):
    tile = Tile()
    tile.accumulators[0] = accumulator
    tile.complete((opcode, 0, 0, False, a, b, c), None)
    return tile


# rounding

@pytest.mark.parametrize("value, expected", [
    (0x4000, 0),              # tie, even stays
    (0xC000, 2),              # tie, odd goes up
    (-0x4000, 0),             # -0.5 lsb, kept -1 is odd
    (-0xC000, -2),            # -1.5 lsb, kept -2 is even
    (0x4001, 1),
    (0x3FFF, 0),
    (-0x4001, -1),
    ((5 << 15) + 0x4000, 6),
    ((4 << 15) + 0x4000, 4),
    (1 << 30, 0x7FFF),        # +1.0 saturates
    (-(1 << 30), -0x8000),    # -1.0 fits exactly
    (-(1 << 30) - 0x4001, -0x8000),
    ((1 << 39) - 1, 0x7FFF),  # rounding up at the top does not wrap
    (-(1 << 39), -0x8000),
])
def test_round(value, expected):
    assert round_part(value) == expected


def test_round_events():
    events = model.Counter()
    round_part(0x4000, events)
    round_part(0xC000, events)
    round_part(1 << 31, events)
    round_part(-(1 << 31), events)
    assert events == {"tie_even": 1, "tie_odd": 1, "round_saturate_high": 1,
                      "round_saturate_low": 1}


# multiply operations

def test_minus_one_squared():
    assert complex_product(cx(MINUS_ONE, 0), cx(MINUS_ONE, 0)) == (1 << 30, 0)
    assert complex_product(cx(MINUS_ONE, MINUS_ONE), cx(MINUS_ONE, MINUS_ONE)) == (0, 1 << 31)
    assert complete(MUL, cx(MINUS_ONE, 0), cx(MINUS_ONE, 0)).result == cx(PLUS_ONE, 0)
    assert complete(MUL, cx(MINUS_ONE, MINUS_ONE), cx(MINUS_ONE, MINUS_ONE)).result == \
        cx(0, PLUS_ONE)


def test_mul_saturates_low():
    tile = complete(MUL, cx(MINUS_ONE, MINUS_ONE), cx(PLUS_ONE, MINUS_ONE))
    # I = -(32767) - 32768 = -65535 lsb^2 of Q1.15, below -1.0
    assert parts(tile.result)[0] == -0x8000


def test_macc_adds_c():
    c = cx(0x1234, -0x4321)
    assert complete(MACC, 0, 0, c).result == c
    tile = complete(MACC, cx(HALF, 0), cx(HALF, 0), cx(PLUS_ONE, MINUS_ONE))
    assert tile.accumulators[0] == ((0x7FFF << 15) + (1 << 28), (-0x8000 << 15))
    assert tile.result == cx(PLUS_ONE, MINUS_ONE)


def test_mac_wraps_at_2_39():
    start = ((1 << 39) - (1 << 30), -(1 << 39))
    tile = complete(MAC, cx(MINUS_ONE, 0), cx(MINUS_ONE, 0), accumulator=start)
    assert tile.accumulators[0] == (-(1 << 39), -(1 << 39))
    assert tile.result == cx(MINUS_ONE, MINUS_ONE)


def test_mac_needs_defined_accumulator():
    assert complete(MAC, cx(1, 1), cx(1, 1)).result is None
    assert complete(MUL, cx(1, 1), cx(1, 1)).result == 0


# alu operations

def test_add_sub_saturate():
    assert alu(ADD, cx(0x7000, -0x7000), cx(0x2000, -0x2000)) == cx(PLUS_ONE, MINUS_ONE)
    assert alu(SUB, cx(0x7000, -0x7000), cx(-0x2000, 0x2000)) == cx(PLUS_ONE, MINUS_ONE)
    assert alu(ADD, cx(1, -1), cx(2, -2)) == cx(3, -3)
    assert alu(SUB, cx(MINUS_ONE, 0), cx(1, MINUS_ONE)) == cx(MINUS_ONE, PLUS_ONE)


def test_cmp_three_ways():
    assert alu(CMP, cx(5, -3), cx(4, -2)) == cx(1, -1)
    assert alu(CMP, cx(7, MINUS_ONE), cx(7, PLUS_ONE)) == cx(0, -1)
    assert alu(CMP, cx(PLUS_ONE, 0), cx(MINUS_ONE, 0)) == cx(1, 0)


def test_mag():
    assert alu(MAG, cx(MINUS_ONE, MINUS_ONE), 0) == cx(PLUS_ONE, 0)
    assert alu(MAG, cx(MINUS_ONE, 0), 0) == cx(PLUS_ONE, 0)
    assert alu(MAG, cx(-0x7FFF, 0), 0) == cx(PLUS_ONE, 0)
    assert alu(MAG, cx(-0x1000, 0x0234), 0) == cx(0x1234, 0)


def test_nop_codes_keep_result_and_regfile():
    tile = Tile()
    tile.result = 0x11112222
    tile.regfile[3] = 0x33334444
    tile.complete((NOP, 0, 3, True, 1, 2, 3), None)
    assert tile.result == 0x11112222 and tile.regfile[3] == 0x33334444


# context word layout

def test_context_word_fields():
    assert ContextWord(east_out=0xF).pack() == 0xF << 4
    assert ContextWord(operand_a=0xA, operand_c=0x3).pack() == (0xA << 16) | (0x3 << 24)
    assert ContextWord(route=(9, 0, 0, 0)).pack() == 9 << 28
    assert ContextWord(route=(0, 0, 0, 9)).pack() == 9 << 40
    assert ContextWord(input_pass=(True, False, False, False)).pack() == 1 << 44
    assert ContextWord(input_pass=(False, False, False, True)).pack() == 1 << 47
    assert ContextWord(pass_out=(3, 0, 0, 0)).pack() == 3 << 48
    assert ContextWord(pass_out=(0, 0, 0, 2)).pack() == 2 << 54
    assert ContextWord(opcode=MACC, accumulator=7).pack() == (3 << 56) | (7 << 60)
    assert ContextWord(rf_read=7).pack() == 7 << 63
    assert ContextWord(rf_write=5, rf_write_enable=True).pack() == (5 << 66) | (1 << 69)
    assert model.IDLE_WORD == ContextWord()
    assert word().pass_out == (0, 1, 2, 3)


def test_context_word_round_trip():
    rng = random.Random(7)
    for _ in range(200):
        value = rng.getrandbits(70)
        assert ContextWord.unpack(value).pack() == value


# array timing and sequencer

def straight_kernel(fill):
    kernel = kernels.Kernel("straight", 1, fill, [(True, True)])
    kernel.words[(0, 0)] = [word(out={EAST: model.RESULT}, a=WEST_IN, b=ZERO, opcode=ADD)]
    for column in (1, 2, 3):
        kernel.words[(0, column)] = [word(out={EAST: WEST_IN})]
    return kernel


def test_result_register_latency():
    samples = make_cases.random_sets(1, 20)
    # input capture, operand capture, result 3 slots later, three input registers
    machine = model.run(straight_kernel(8).setup(), samples)
    assert [lanes[0] for lanes in machine.results] == [lanes[0] for lanes in samples]
    assert [lanes[1] for lanes in machine.results] == [0] * 20


def test_short_fill_shows_flush_state():
    machine = model.run(straight_kernel(4).setup(), make_cases.random_sets(2, 10))
    # the first pushes after START see the result register, undefined after reset
    assert machine.results[0][0] is None
    assert len(machine.results) == 10


def test_undefined_result_fails_generation():
    case = make_cases.Case("undefined", straight_kernel(4), make_cases.random_sets(3, 10), "", "")
    with pytest.raises(make_cases.CaseError, match="undefined"):
        make_cases.evaluate(case)


def test_unloaded_context_is_an_error():
    kernel = straight_kernel(8)
    setup = [write for write in kernel.setup() if write[0] != model.TILE + 256 * 5 + 0x80]
    with pytest.raises(model.UndefinedError):
        model.run(setup, make_cases.random_sets(4, 4))


def test_loads_only_when_stopped():
    machine = model.Machine()
    machine.write(model.KERNEL_LENGTH, 2)
    assert machine.status & model.LOAD_ERROR and machine.kernel_length == 1
    machine.advance(model.FLUSH_CYCLES)
    machine.write(model.STATUS, model.LOAD_ERROR)
    machine.write(model.KERNEL_LENGTH, 0)
    assert machine.status & model.LOAD_ERROR
    machine.write(model.STATUS, model.LOAD_ERROR)
    machine.write(model.KERNEL_LENGTH, model.CONTEXTS + 1)
    assert machine.status & model.LOAD_ERROR and machine.kernel_length == 1
    assert machine.read(model.ID) == 0x00010000 | model.CONTEXTS


def test_no_push_kernel_drains_with_zero_fill():
    kernel = kernels.Kernel("silent", 2, 0, [(True, False), (False, False)])
    machine = model.run(kernel.setup(), make_cases.random_sets(5, 6))
    assert machine.state == model.FLUSH_STATE and machine.sets_taken == 6
    assert machine.results == []


# hand-worked kernels

@pytest.fixture(scope="module")
def generated():
    runs = {}
    for case in make_cases.cases():
        runs[case.name] = (case, model.run(case.kernel.setup(), case.samples))
    return runs


def cascade(kernel, samples, row, regfile_read):
    outputs = []
    for slot, lanes in enumerate(samples):
        value = lanes[row]
        for column in range(model.COLUMNS):
            issue = slot + 1 + kernels.HOP * column
            entries = kernel.regfile[(row, column)]
            coefficient = entries[regfile_read(issue, row, column)]
            bias = entries[regfile_read(issue - 1, row, column)]
            value = macc(bias, value, coefficient)
        outputs.append(value)
    return outputs


@pytest.mark.parametrize("name", ["workload", "workload_depth1", "drain_short"])
def test_workload(generated, name):
    case, machine = generated[name]
    length = case.kernel.length

    def regfile_read(slot, row, column):
        return (3 * (slot % length) + row + column) % 8

    assert len(machine.results) == len(case.samples)
    for row in range(model.ROWS):
        assert [lanes[row] for lanes in machine.results] == \
            cascade(case.kernel, case.samples, row, regfile_read)
    slots = len(case.samples) + case.kernel.fill
    assert machine.multiplies == 16 * slots


def test_regfile_fir(generated):
    case, machine = generated["regfile_fir"]
    count = len(case.samples)
    for base in (0, 2):
        x = [lanes[base] for lanes in case.samples]
        taps = [case.kernel.regfile[(base + 1, column)][column] for column in range(4)]
        expected = []
        for n in range(count):
            total = mul(x[n], taps[0])
            for tap in range(1, 4):
                total = macc(total, x[n - tap] if n >= tap else 0, taps[tap])
            expected.append(total)
        assert [lanes[base + 1] for lanes in machine.results] == expected
        assert [lanes[base] for lanes in machine.results] == x[1:] + [0]


def dot(pairs):
    total = [0, 0]
    for a, b in pairs:
        product = complex_product(a, b)
        total = [total[0] + product[0], total[1] + product[1]]
    return join(round_part(total[0]), round_part(total[1]))


@pytest.mark.parametrize("name", ["interleave_6", "interleave_24"])
def test_interleave(generated, name):
    case, machine = generated[name]
    length = case.kernel.length
    channels, terms = kernels.interleave_shape(length)
    expected = []
    for start in range(0, len(case.samples), length):
        block = case.samples[start:start + length]
        for channel in range(channels):
            row = [None] * 4
            for base in (0, 2):
                weights = case.kernel.regfile[(base + 1, 0)]
                sets = [block[channel + channels * term] for term in range(terms)]
                row[base] = dot((lanes[base], lanes[base + 1]) for lanes in sets)
                row[base + 1] = dot((lanes[base + 1], weights[term])
                                    for term, lanes in enumerate(sets))
            expected.append(row)
    assert machine.results == expected


def test_sum_pairs(generated):
    case, machine = generated["sum_pairs"]
    rounds, rest = divmod(len(case.samples), 12)
    padded = case.samples + [[0] * 4] * (12 - rest)
    expected = []
    for start in range(0, len(padded), 12):
        for channel in range(6):
            first, second = padded[start + channel], padded[start + channel + 6]
            expected.append([alu(ADD, a, b) for a, b in zip(first, second)])
    # drain rule: the last real set is taken in context 6, then six PUSH slots
    assert rest == 7
    assert len(machine.results) == 6 * rounds + 5
    assert machine.results == expected[:6 * rounds + 5]


def test_bypass(generated):
    case, machine = generated["bypass"]
    regfile = case.kernel.regfile
    constant = regfile[(2, 3)][kernels.BYPASS_CONSTANT_ENTRY]
    expected = []
    for slot, lanes in enumerate(case.samples):
        path = [
            lanes[0],
            mul(lanes[1], regfile[(1, 0)][(slot + 1) % 4]),
            alu(ADD, lanes[2], constant),
            lanes[3],
        ]
        expected.append([
            mul(path[0], path[1]),
            macc(path[0], path[1], path[2]),
            macc(path[1], path[2], path[3]),
            mul(path[3], path[2]),
        ])
    assert machine.results == expected


def test_arith_accumulator_run(generated):
    case, machine = generated["arith"]
    lane = [lanes[3] for lanes in machine.results]
    # the preset is 2j, each set adds 1 + 1j (2^30 in each part)
    assert lane[508] == cx(PLUS_ONE, PLUS_ONE)
    assert lane[509] == cx(PLUS_ONE, MINUS_ONE)
    assert lane[511] == cx(MINUS_ONE, MINUS_ONE)
    assert lane[1021] == cx(MINUS_ONE, 0)
    assert lane[1023] == cx(0, PLUS_ONE)
    assert case.kernel.prologue is not None


def test_arith_rows(generated):
    case, machine = generated["arith"]
    regfile = [list(values) for values in kernels.ARITH_REGFILE]
    accumulators = {}
    results = [None] * 3
    expected = []

    writes = []

    def operate(row, settings, a, b, c):
        opcode = settings["opcode"]
        entry = settings.get("accumulator", 0)
        if opcode in (MUL, MAC, MACC):
            product = complex_product(a, b)
            if opcode == MUL:
                base = (0, 0)
            elif opcode == MAC:
                base = accumulators[(row, entry)]
            else:
                base = tuple(part << 15 for part in parts(c))
            total = tuple(model.wrap40(x + y) for x, y in zip(base, product))
            accumulators[(row, entry)] = total
            value = join(round_part(total[0]), round_part(total[1]))
        elif opcode in (ADD, SUB, CMP, MAG):
            value = alu(opcode, a, b)
        else:
            return
        results[row] = value
        if "rf_write" in settings:
            writes.append((row, settings["rf_write"], value))

    # with a single operation in flight per slot and row, the order of issue is
    # the order of completion; the read port is registered, so the register-file
    # write of context k is seen by context k + 5 as in the array
    earlier = [[] for _ in range(4)]
    for slot, lanes in enumerate(case.samples):
        context = (slot + 2) % kernels.ARITH_LENGTH
        writes = []
        for row in range(3):
            settings = kernels.ARITH_ROWS[row][context]
            above = lanes[row + 1] if row < 2 else lanes[1]
            b = regfile[row][settings.get("rf_read", 0)]
            operate(row, settings, lanes[row], b, above)
        for row, entry, value in earlier.pop(0):
            regfile[row][entry] = value
        earlier.append(writes)
        expected.append(list(results))
    assert [lanes[:3] for lanes in machine.results] == expected


def test_hold_write(generated):
    case, machine = generated["hold_write"]
    length = kernels.HOLD_LENGTH

    def column0(row, slot):
        regfile = case.kernel.regfile[(row, 0)]
        context = slot % length
        if context == kernels.HOLD_SHOW:
            return case.samples[slot - 2][row]
        if context == kernels.HOLD_READ:
            mac = slot - (kernels.HOLD_READ - kernels.HOLD_MAC)
            first = complex_product(case.samples[mac - 2][row], regfile[0])
            second = complex_product(case.samples[mac - 1][row], regfile[1])
            total = [a + b for a, b in zip(first, second)]
            return join(round_part(total[0]), round_part(total[1]))
        return case.samples[slot - 1][row]

    assert len(machine.results) == len(case.samples)
    for index, lanes in enumerate(machine.results):
        # result set n is east_out of column 0 in slot n + 1 and of column 1 in slot n + 2
        for row in range(model.ROWS):
            if row % 2 == 0 and (index + 2) % length == kernels.HOLD_BYPASS + 1:
                expected = column0(row + 1, index + 1)
            else:
                expected = column0(row, index + 1)
            assert lanes[row] == expected, (index, row)


def test_hold_write_fields_reach_results():
    samples = make_cases.random_sets(21, 6 * kernels.HOLD_LENGTH)
    base = model.run(kernels.hold_write().setup(), samples).results

    kernel = kernels.hold_write()
    words = kernel.words[(0, 0)]
    words[kernels.HOLD_MAC] = replace(words[kernels.HOLD_MAC], rf_write_enable=False)
    changed = model.run(kernel.setup(), samples).results
    assert [lanes[0] for lanes in changed] != [lanes[0] for lanes in base]

    kernel = kernels.hold_write()
    words = kernel.words[(0, 0)]
    words[kernels.HOLD_LOAD] = replace(words[kernels.HOLD_LOAD], route=(ZERO, ROUTE1, ZERO, ZERO))
    held = model.run(kernel.setup(), samples).results
    assert [lanes[0] for lanes in held] != [lanes[0] for lanes in base]

    kernel = kernels.hold_write()
    words = kernel.words[(1, 1)]
    words[kernels.HOLD_BYPASS] = replace(words[kernels.HOLD_BYPASS], pass_out=(0, 1, 1, 3))
    crossed = model.run(kernel.setup(), samples).results
    assert [lanes[0] for lanes in crossed] != [lanes[0] for lanes in base]


def test_committed_vectors_match_model(generated):
    folder = Path(__file__).resolve().parent / "cases"
    for name, (case, machine) in generated.items():
        lines = (folder / name / "results.hex").read_text().split("\n")
        values = [int(line, 16) for line in lines if line and not line.startswith("//")]
        assert values == [model.pack_set(lanes) for lanes in machine.results], name


# tiles

def test_tiles_ship_schedule():
    for column in range(model.COLUMNS):
        waves = [2 * index for index, ship in enumerate(kernels.TILES_SHIP) if ship == column]
        assert len(waves) == 3
        # the value leaving in slot k is the fold of slot k - 4
        observers = {kernels.tiles_observer(wave - 4) for wave in waves}
        assert observers == set(kernels.TILES_OBSERVERS)


def test_tiles_words_follow_columns():
    kernel = kernels.tiles([[0] * 4] * model.ROWS)
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            for context, value in enumerate(kernel.words[(row, column)]):
                base = kernel.words[(row, 0)][(context - column) % kernels.TILES_LENGTH]
                assert value.opcode == base.opcode and value.operand_a == base.operand_a
                assert value.accumulator == base.accumulator and value.route == base.route


@pytest.fixture(scope="module")
def tiles_lanes():
    return make_cases.tiles_lanes(make_cases.TILES_SEED)[1]


def test_tiles_observers_on_lanes(generated, tiles_lanes):
    case, machine = generated["tiles"]
    # push slot, less the hops to column 3, the result latency and the fold delay,
    # gives the odd slot of the last folded operation
    latency = 4
    drift = 0
    for index, lanes in enumerate(machine.results):
        slot = 2 * (case.kernel.fill + index) + 1 - (model.COLUMNS - 1) - latency
        step = (slot - kernels.TILES_FOLD_DELAY - 1) // 2
        if step >= len(tiles_lanes[0].history):
            break
        for row, lane in enumerate(tiles_lanes):
            expected = lane.history[step][4]
            got = parts(lanes[row])
            assert max(abs(part) for part in got) < PLUS_ONE
            drift = max(drift, max(abs(a - b) for a, b in zip(got, expected)))
    # the comparisons of other tiles' values are not in the lane model
    assert drift < 128


def test_tiles_carry_runs(tiles_lanes):
    assert make_cases.carry_run(cx(-5, 0x0FFF), cx(5, 1), False) == 17
    assert make_cases.carry_run(cx(7, 0), cx(7, 0), True) == 18
    for lane in tiles_lanes:
        runs = {ADD: 0, SUB: 0, MAG: 0}
        previous = 0
        for operation, sample, *_ in lane.history:
            opcode = operation["opcode"]
            if opcode in (ADD, SUB):
                runs[opcode] += make_cases.carry_run(sample, previous, opcode == SUB) >= 14
            elif opcode == MAG:
                size = sum(abs(part) for part in parts(sample))
                runs[MAG] += size >= 1 << 13 and size & (size - 1) == 0
            previous = sample
        assert min(runs.values()) >= 40, runs


def test_tiles_chains(tiles_lanes):
    for lane in tiles_lanes:
        ties = crossings = 0
        last = {}
        for operation, sample, result, total, after in lane.history:
            if total is None:
                continue
            entry = operation["accumulator"]
            ties += sum((part & 0x7FFF) == 0x4000 for part in total)
            if entry in last and operation["opcode"] == MAC:
                crossings += sum((old < 0) != (new < 0) for old, new in zip(last[entry], total))
            last[entry] = total
        assert ties >= 200 and crossings >= 500, (ties, crossings)
