# Writes the workload vectors of the testbench from the reference model
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from cte_model import (  # noqa: E402
    BEATS, CornerTurn, make_sample, pack, pack_detector, transpose, workload_detector,
)

CUBES = 4
ALPHA = 3
SEED = 2026
GENERATOR = "tests/cases/make_cases.py"


def random_half(generator):
    # full-scale and zero values now and then, so the CORDIC sees its corners
    pick = generator.randrange(16)
    if pick == 0:
        return generator.choice([0x8000, 0x7FFF, 0x0000, 0xFFFF, 0x8001, 0x0001])
    return generator.getrandbits(16)


def cube_rows(generator):
    rows = []
    for _ in range(BEATS):
        rows.append(pack([make_sample(random_half(generator), random_half(generator))
                          for _ in range(16)], 32))
    return rows


def write_hex(name, title, values, digits):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(f"// {GENERATOR}: {title}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    generator = random.Random(SEED)
    rows = cube_rows(generator)
    turn = CornerTurn()
    columns = turn.read_cube(turn.write_cube(rows))
    assert columns == transpose(rows)

    write_hex("cube_rows.hex", "row beats of workload cube 0, lane i at bit 128*i", rows, 128)
    write_hex("cube_columns.hex", "column beats of workload cube 0", columns, 128)
    for iterations in range(8, 15):
        records, _ = workload_detector(rows, CUBES, ALPHA, iterations)
        write_hex(f"workload_detector_n{iterations}.hex",
                  f"{CUBES} cubes at ALPHA {ALPHA}, CORDIC_ITERATIONS {iterations}, "
                  "floor 125:103 doppler 102:98 range 97:92 sums 91:0",
                  [pack_detector(record) for record in records], 32)


if __name__ == "__main__":
    main()
