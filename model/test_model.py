# Self-test of the reference model
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cte_model import (  # noqa: E402
    BEATS, LANES, WORDS, CornerTurn, Detector, LaneBuffer, bins_from_column, column_cell,
    cordic_gain, cordic_magnitude, make_bin, make_sample, pack, row_cell, split_bin, transpose,
    unpack, workload_rows,
)

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def random_rows(generator):
    return [generator.getrandbits(512) for _ in range(BEATS)]


# Bank and address mapping

def test_mapping_examples():
    check("bank of (5,3)", LaneBuffer.bank(5, 3) == 0)
    check("address of (5,3) half 0", LaneBuffer.address(0, 5, 3) == 0x031)
    check("address of (63,31) half 1", LaneBuffer.address(1, 63, 31) == 0x3FF)
    check("row beat 17", row_cell(17, 2) == (6, 1))
    check("column beat 17", column_cell(17, 3) == (2, 7))


def test_row_and_column_touch_all_banks():
    for half in (0, 1):
        written = set()
        for beat in range(BEATS):
            banks = set()
            addresses = set()
            for word in range(WORDS):
                r, c = row_cell(beat, word)
                banks.add(LaneBuffer.bank(r, c))
                addresses.add(LaneBuffer.address(half, r, c))
                written.add((LaneBuffer.bank(r, c), LaneBuffer.address(half, r, c)))
            check("row beat one address", len(addresses) == 1, f"beat {beat}")
            check("row beat four banks", len(banks) == 4, f"beat {beat}")
        check("cube fills its half once", len(written) == 2048)
        check("half bit", all((address >> 9) == half for _, address in written))

        read = set()
        buffer = LaneBuffer()
        for beat in range(BEATS):
            cells = [column_cell(beat, word) for word in range(WORDS)]
            banks = {LaneBuffer.bank(r, c) for r, c in cells}
            check("column beat four banks", len(banks) == 4, f"beat {beat}")
            for k, address in enumerate(buffer.column_addresses(half, beat)):
                read.add((k, address))
        check("column reads match writes", read == written)


def test_round_trip():
    generator = random.Random(11)
    turn = CornerTurn()
    first = random_rows(generator)
    second = random_rows(generator)
    half_a = turn.write_cube(first)
    half_b = turn.write_cube(second)
    check("halves alternate", (half_a, half_b) == (0, 1))
    check("first cube through half 0", turn.read_cube(half_a) == transpose(first))
    check("second cube through half 1", turn.read_cube(half_b) == transpose(second))

    third = random_rows(generator)
    half_c = turn.write_cube(third)
    check("third cube reuses half 0", half_c == 0)
    check("third cube read back", turn.read_cube(half_c) == transpose(third))
    check("second cube kept", turn.read_cube(half_b) == transpose(second))


def test_rotation_by_range():
    # one recognisable sample per cell, so every word lands where its cell says
    rows = []
    for beat in range(BEATS):
        words = []
        for lane in range(LANES):
            for word in range(WORDS):
                r, c = row_cell(beat, word)
                words.append((lane << 24) | (r << 8) | c)
        rows.append(pack(words, 32))
    turn = CornerTurn()
    columns = turn.read_cube(turn.write_cube(rows))
    for beat in (0, 8, 16, 24, 511):
        for lane in range(LANES):
            for word in range(WORDS):
                r, c = column_cell(beat, word)
                value = (columns[beat] >> (128 * lane + 32 * word)) & 0xFFFFFFFF
                check("rotated word", value == ((lane << 24) | (r << 8) | c),
                      f"beat {beat} lane {lane} word {word} got {value:08x}")


# CORDIC

def test_cordic_hand_example():
    # worked by hand: (3,4) gives x = 7, 7, 8, 9 and then stays at 9
    check("cordic 3,4", cordic_magnitude(3, 4, 12) == 9)
    check("cordic 0,0", cordic_magnitude(0, 0, 12) == 0)
    check("cordic -5,0", cordic_magnitude(-5, 0, 8) >= 5)


def test_cordic_accuracy():
    generator = random.Random(5)
    corners = [-(1 << 19), (1 << 19) - 1, 0, 1, -1]
    points = [(i, q) for i in corners for q in corners]
    points += [(generator.randint(-(1 << 19), (1 << 19) - 1),
                generator.randint(-(1 << 19), (1 << 19) - 1)) for _ in range(3000)]
    points += [(generator.randint(-64, 63), generator.randint(-64, 63)) for _ in range(500)]
    for iterations in range(8, 15):
        gain = cordic_gain(iterations)
        worst = 0.0
        for i, q in points:
            radius = math.hypot(i, q)
            exact = gain * radius
            # angle left after the last step, plus one LSB of floor loss per step
            residual = math.atan(2.0 ** (1 - iterations))
            tolerance = exact * (1 - math.cos(residual)) + 2 * iterations + 2
            error = abs(cordic_magnitude(i, q, iterations) - exact)
            worst = max(worst, error - tolerance)
            if error > tolerance:
                check("cordic accuracy", False, f"N={iterations} ({i},{q}) error {error:.2f}")
                break
        else:
            check("cordic accuracy", True)
        largest = max(cordic_magnitude(i, q, iterations) for i, q in points)
        check("cordic below 1.23 million", largest < 1_230_000, f"N={iterations} {largest}")


def test_bins_from_column():
    column = pack([make_sample(-32768, 32767)] * 16, 32)
    bins = unpack(bins_from_column(column), 40, 16)
    check("bin from sample", split_bin(bins[0]) == (-(1 << 19) + 15, (32767 << 4)))
    check("bin extreme", split_bin(make_bin(-(1 << 19), 0)) == (-(1 << 19), 0))


# Noise floor and indices

def constant_beat(i, q):
    return pack([make_bin(i, q)] * 16, 40)


def test_floor_hand_example():
    # (3,4) gives 9 per lane, so every cell sums to 36 and range bin 0 to 36*32 = 1152 (36.0)
    detector = Detector(12)
    detector.start_run(3)
    records = [detector.push(constant_beat(3, 4)) for _ in range(8)]
    check("sum of lanes", records[0]["mag"] == [36] * 4)
    check("floor before update", all(record["floor"] == 0 for record in records))
    check("first update", detector.floor[0] == 144, f"{detector.floor[0]}")  # 1152 >> 3

    detector.beat = 0
    records = [detector.push(constant_beat(3, 4)) for _ in range(8)]
    check("second cube floor", records[0]["floor"] == 4)                       # 144 >> 5
    check("second update", detector.floor[0] == 270, f"{detector.floor[0]}")   # 144 + 1008/8

    detector.beat = 0
    for _ in range(8):
        detector.push(constant_beat(0, 0))
    check("falling update", detector.floor[0] == 236, f"{detector.floor[0]}")  # 270 + floor(-270/8)


def test_floor_alpha_zero():
    detector = Detector(12)
    detector.start_run(0)
    for _ in range(8):
        detector.push(constant_beat(3, 4))
    check("alpha 0 takes the sum", detector.floor[0] == 1152)


def test_indices():
    detector = Detector(8)
    detector.start_run(3)
    records = [detector.push(constant_beat(1, 1)) for _ in range(BEATS)]
    floor_after_cube = detector.floor[0]
    records += [detector.push(constant_beat(1, 1)) for _ in range(9)]
    check("beat 0", (records[0]["range"], records[0]["doppler"]) == (0, 0))
    check("beat 7", (records[7]["range"], records[7]["doppler"]) == (0, 28))
    check("beat 8", (records[8]["range"], records[8]["doppler"]) == (1, 0))
    check("beat 511", (records[511]["range"], records[511]["doppler"]) == (63, 28))
    check("next cube", (records[512]["range"], records[512]["doppler"]) == (0, 0))
    check("floor before this cube", floor_after_cube > 0
          and all(record["floor"] == floor_after_cube >> 5 for record in records[512:520]))


def test_full_scale_sum():
    detector = Detector(14)
    detector.start_run(0)
    for _ in range(8):
        record = detector.push(constant_beat(-(1 << 19), -(1 << 19)))
    check("full scale fits", record["mag"][0] < (1 << 23) and detector.floor[0] < (1 << 28))


def test_workload_rows():
    generator = random.Random(2)
    base = random_rows(generator)
    check("cube 0 unchanged", workload_rows(base, 0) == base)
    check("cube 1 differs", workload_rows(base, 1) != base)


def main():
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
