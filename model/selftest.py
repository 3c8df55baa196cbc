import random
import sys

import numpy

from . import fp, vectors
from .engine import (BF16, CAUSES, CONFLICT, DISABLED, DUPLICATE, FLUSHED, FP32, MALFORMED, NOT_MEMBER,
                     SAME_STREAM, Beat, Drop, Engine, Result, elements, entry_of, pack, slice_of)

PAIR_SETS = 13

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)


def numpy_sums(pairs):
    """FP32 sums by numpy, with inputs and results flushed and NaN made canonical."""
    operands = numpy.array(pairs, dtype=numpy.uint32)
    subnormal = (operands & 0x7F800000) == 0
    operands = numpy.where(subnormal, operands & 0x80000000, operands)
    with numpy.errstate(all="ignore"):
        sums = (operands[:, 0].view(numpy.float32) + operands[:, 1].view(numpy.float32)).view(numpy.uint32)
    sums = numpy.where(numpy.isnan(sums.view(numpy.float32)), numpy.uint32(fp.QUIET_NAN), sums)
    return numpy.where((sums & 0x7F800000) == 0, sums & 0x80000000, sums)


def bf16_by_bits(bits):
    bits = fp.flush(bits)
    if fp.is_nan(bits):
        return fp.BF16_QUIET_NAN
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def test_fp32_add():
    pairs = [pair for seed in range(PAIR_SETS) for pair in vectors.fp32_pairs(random.Random(seed))]
    expected = numpy_sums(pairs)
    wrong = [(a, b, int(reference), fp.fp32_add(a, b)) for (a, b), reference in zip(pairs, expected)
             if fp.fp32_add(a, b) != int(reference)]
    for a, b, reference, got in wrong[:5]:
        check(False, f"fp32_add({a:08X}, {b:08X}) = {got:08X}, numpy gives {reference:08X}")
    check(not wrong, f"fp32_add differs from numpy on {len(wrong)} of {len(pairs)} pairs")
    return len(pairs)


def test_bf16_round():
    generator = random.Random(7)
    values = vectors.rounding_inputs(generator) + [generator.getrandbits(32) for _ in range(20000)]
    wrong = [value for value in values if fp.bf16_round(value) != bf16_by_bits(value)]
    for value in wrong[:5]:
        check(False, f"bf16_round({value:08X}) = {fp.bf16_round(value):04X}, expected {bf16_by_bits(value):04X}")
    check(fp.bf16_widen(0x3F81) == 0x3F810000, "bf16_widen")
    return len(values)


def test_hash():
    examples = [(0x00_0000_0080, 2, 0), (0x00_000F_C0C0, 1, 31), (0x23_4567_89C0, 1, 11), (0x80_0000_0000, 0, 8),
                (0xFF_FFFF_FFC0, 3, 15)]
    for addr, slice, entry in examples:
        check((slice_of(addr >> 6), entry_of(addr >> 6)) == (slice, entry), f"hash of beat address {addr:010X}")


def line_address(slice, entry, tag):
    """A line address with the given tag in its upper bits that hashes to slice and entry."""
    upper = tag << 7
    folded = ((upper >> 7) ^ (upper >> 14) ^ (upper >> 21) ^ (upper >> 28)) & 0x7F
    line = upper | (((entry << 2) | slice) ^ folded)
    assert slice_of(line) == slice and entry_of(line) == entry
    return line


def random_beats(generator):
    return [generator.getrandbits(256) for _ in range(2)]


def rank_order_sum(contributions, format):
    """The expected line result from the contributions in rank order."""
    values = [fp.fp32_add(value, fp.NEGATIVE_ZERO) for value in elements(contributions[0], format)]
    for beats in contributions[1:]:
        values = [fp.fp32_add(total, value) for total, value in zip(values, elements(beats, format))]
    return pack(values, format)


def group_word(members, format=FP32, enable=1, reserved=0):
    return sum(1 << port for port in members) | (format << 32) | (enable << 33) | (reserved << 34)


def program(engine, group, word):
    engine.write(8 * group, word & 0xFFFFFFFF)
    engine.write(8 * group + 4, word >> 32)


def only_drop(events, cause, text):
    check(len(events) == 1 and isinstance(events[0], Drop) and events[0].cause == cause,
          f"{text}: expected one drop {CAUSES[cause]}, got {events}")


def test_lines():
    generator = random.Random(3)
    for format in (FP32, BF16):
        for order in ([0, 1, 2, 3], [3, 2, 1, 0], [2, 0, 3, 1], [1, 3, 0, 2]):
            engine = Engine()
            ports = [2, 9, 17, 30]
            program(engine, 5, group_word(ports, format))
            line = line_address(1, 7, generator.getrandbits(20))
            data = [random_beats(generator) for _ in ports]
            events = []
            for stream, rank in enumerate(order):
                events += engine.contribute(stream, ports[rank], 5, line, data[rank])
            expected = rank_order_sum(data, format)
            check(len(events) == 1 and isinstance(events[0], Result) and events[0].beats == expected
                  and events[0].slice == 1 and events[0].format == format,
                  f"line of format {format} in arrival order {order}")
            check(engine.open_lines(1) == 0, "entry freed after the result")

    engine = Engine()
    program(engine, 1, group_word([4], BF16))
    line = line_address(2, 3, 99)
    beats = [0x3F80 | (0x0001 << 16), 0]
    result = engine.contribute(0, 4, 1, line, beats)[0]
    check(result.beats[0] & 0xFFFFFFFF == 0x00003F80, "single BF16 member: subnormal element read as zero")

    engine = Engine()
    program(engine, 1, group_word([4], FP32))
    result = engine.contribute(0, 4, 1, line, [0x7FC12345 | (0x00000001 << 32) | (0x80000000 << 64), 0])[0]
    check(result.beats[0] & ((1 << 96) - 1) == fp.QUIET_NAN | (0 << 32) | (0x80000000 << 64),
          "rank 0 passes with -0.0: NaN canonical, subnormal flushed, -0 kept")


def test_drops():
    generator = random.Random(4)
    engine = Engine()
    program(engine, 2, group_word([1, 5, 8]))
    program(engine, 3, group_word([1, 5, 8], enable=0))
    program(engine, 4, group_word([5, 8, 11]))
    line = line_address(0, 9, 1234)
    other = line_address(0, 9, 4321)

    only_drop(engine.beat(0, Beat(0, 1, 2, (line << 6) + 32, 1)), MALFORMED, "lone last beat")
    engine.beat(1, Beat(0, 1, 2, line << 6, 0))
    engine.beat(1, Beat(0, 1, 2, line << 6, 0))
    only_drop(engine.beat(1, Beat(0, 1, 2, (line << 6) + 32, 1)), MALFORMED, "three beats")
    engine.beat(2, Beat(0, 1, 2, line << 6, 0))
    only_drop(engine.beat(2, Beat(0, 5, 2, (line << 6) + 32, 1)), MALFORMED, "port changes between beats")
    engine.beat(3, Beat(0, 1, 2, (line << 6) + 32, 0))
    only_drop(engine.beat(3, Beat(0, 1, 2, (line << 6) + 32, 1)), MALFORMED, "beat 0 with addr[5] set")

    only_drop(engine.contribute(0, 1, 3, line, random_beats(generator)), DISABLED, "disabled group")
    only_drop(engine.contribute(0, 2, 3, line, random_beats(generator)), DISABLED, "disabled before not member")
    only_drop(engine.contribute(0, 2, 2, line, random_beats(generator)), NOT_MEMBER, "free entry, not member")
    check(engine.open_lines(0) == 0, "a drop opens no line")

    first = random_beats(generator)
    check(engine.contribute(0, 5, 2, line, first) == [], "rank 1 parks and opens the line")
    check(engine.open_lines(0) == 1, "open count")
    only_drop(engine.contribute(1, 5, 2, other, random_beats(generator)), CONFLICT, "other line on the entry")
    only_drop(engine.contribute(1, 5, 4, line, random_beats(generator)), CONFLICT, "other group on the line")
    only_drop(engine.contribute(1, 11, 4, other, random_beats(generator)), CONFLICT, "conflict before not member")
    only_drop(engine.contribute(1, 2, 2, line, random_beats(generator)), NOT_MEMBER, "open line, not member")
    only_drop(engine.contribute(1, 5, 2, line, random_beats(generator)), DUPLICATE, "parked rank again")
    only_drop(engine.contribute(0, 5, 2, line, random_beats(generator)), DUPLICATE, "duplicate before same stream")
    only_drop(engine.contribute(0, 8, 2, line, random_beats(generator)), SAME_STREAM, "second member on a stream")

    zeroth = random_beats(generator)
    check(engine.contribute(1, 1, 2, line, zeroth) == [], "rank 0 adds and releases rank 1")
    only_drop(engine.contribute(2, 1, 2, line, random_beats(generator)), DUPLICATE, "added rank again")
    last = random_beats(generator)
    events = engine.contribute(2, 8, 2, line, last)
    check(len(events) == 1 and isinstance(events[0], Result)
          and events[0].beats == rank_order_sum([zeroth, first, last], FP32), "line finishes")

    expected = [4, 2, 2, 3, 3, 1, 0]
    check(engine.counts == expected, f"drop counts {engine.counts}, expected {expected}")
    check(engine.read(0x200) == 0x3F, f"status {engine.read(0x200):X}")

    engine.flush(0, 9)
    only_drop(engine.contribute(0, 1, 3, line, random_beats(generator)), FLUSHED, "flushed before disabled")
    engine.free(0, 9)
    check(engine.contribute(0, 1, 2, line, random_beats(generator)) == [], "free entry opens again")
    engine.free(0, 9)
    check(engine.open_lines(0) == 1, "free on an open entry does nothing")
    engine.flush(0, 9)
    check(engine.open_lines(0) == 0, "flush discards the line")
    only_drop(engine.contribute(1, 5, 2, line, random_beats(generator)), FLUSHED, "late member after flush")
    engine.flush(1, 4)
    only_drop(engine.contribute(0, 1, 2, line_address(1, 4, 5), random_beats(generator)), FLUSHED, "flush of a free entry")


def test_table_capture():
    generator = random.Random(5)
    engine = Engine()
    program(engine, 5, group_word([3, 9]))
    line = line_address(3, 30, 77)
    late = random_beats(generator)
    check(engine.contribute(1, 9, 5, line, late) == [], "port 9 parks")
    program(engine, 5, group_word([9, 12], BF16))
    early = random_beats(generator)
    events = engine.contribute(0, 3, 5, line, early)
    check(len(events) == 1 and events[0].format == FP32 and events[0].beats == rank_order_sum([early, late], FP32),
          "a table write applies only to lines opened after it")

    program(engine, 6, group_word([0, 1]))
    line = line_address(3, 31, 78)
    data = [random_beats(generator), random_beats(generator)]
    engine.contribute(0, 0, 6, line, data[0])
    program(engine, 6, group_word([0, 1], enable=0))
    events = engine.contribute(1, 1, 6, line, data[1])
    check(len(events) == 1 and events[0].beats == rank_order_sum(data, FP32), "disable with a line open")
    only_drop(engine.contribute(1, 1, 6, line, data[1]), DISABLED, "disabled group after its line closed")

    program(engine, 7, group_word([2]))
    engine.beat(2, Beat(0, 2, 7, line_address(0, 0, 1) << 6, 0))
    program(engine, 7, group_word([2], enable=0))
    events = engine.beat(2, Beat(0, 2, 7, (line_address(0, 0, 1) << 6) + 32, 1))
    check(len(events) == 1 and isinstance(events[0], Result), "table is read with beat 0")


def test_registers():
    engine = Engine()
    engine.write(0x008, 0xA5A5A5A5)
    engine.write(0x00C, 0xFFFFFFFF)
    check(engine.read(0x008) == 0xA5A5A5A5 and engine.read(0x00C) == 0xFFFFFFFF, "table word with reserved bits")
    engine.write(0x008, 0x11223344, strobe=0b0101)
    check(engine.read(0x008) == 0xA522A544, f"byte strobes on the table {engine.read(0x008):08X}")
    check(engine.read(0x238) == 0x4D410001, "ID")
    check(engine.read(0x23C) == 0 and engine.read(0x230) == 0 and engine.read(0xFFC) == 0, "unknown and write-only read 0")
    engine.write(0x238, 0)
    engine.write(0x400, 1)
    check(engine.read(0x238) == 0x4D410001, "ID is read-only")

    for _ in range(0x10005):
        engine._drop(0, DUPLICATE, 0, 0)
    check(engine.read(0x204 + 4 * DUPLICATE) == 0xFFFF, "counter saturates")
    engine._drop(0, CONFLICT, 0, 0)
    engine.write(0x200, 1 << DUPLICATE, strobe=0)
    check(engine.read(0x200) == 1 << CONFLICT, "status is write-one-to-clear, strobes ignored")
    engine.write(0x204 + 4 * DUPLICATE, 0x1234)
    check(engine.read(0x204 + 4 * DUPLICATE) == 0 and engine.read(0x204 + 4 * CONFLICT) == 1, "counter clear")

    program(engine, 9, group_word([0, 1]))
    engine.contribute(0, 0, 9, line_address(2, 2, 2), [0, 0])
    check(engine.read(0x228) == 1, "open lines of slice 2")
    engine.write(0x230, (2 << 5) | 2)
    check(engine.read(0x228) == 0, "flush through ENTRY_FLUSH")
    only_drop(engine.contribute(1, 1, 9, line_address(2, 2, 2), [0, 0]), FLUSHED, "flushed entry")
    engine.write(0x234, (2 << 5) | 2)
    check(engine.contribute(1, 1, 9, line_address(2, 2, 2), [0, 0]) == [], "ENTRY_FREE releases the entry")

    engine.core_reset()
    check(engine.read(0x008) == 0xA522A544 and engine.read(0x200) == 0 and engine.read(0x228) == 0
          and engine.read(0x204 + 4 * CONFLICT) == 0, "core reset keeps the table only")


def main(arguments):
    pairs = test_fp32_add()
    values = test_bf16_round()
    check(vectors.main(["--check"]) == 0, "vector files are stale")
    test_hash()
    test_lines()
    test_drops()
    test_table_capture()
    test_registers()
    for text in failures:
        print(f"FAIL {text}")
    print(f"{pairs} FP32 pairs against numpy, {values} BF16 roundings, engine scenarios: "
          + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
