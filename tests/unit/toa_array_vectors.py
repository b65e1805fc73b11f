import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import lane  # noqa: E402

OPERATIONS = [lane.NOP, lane.MUL, lane.MUL_CONJ_X, lane.ROT, lane.ROT_CONJ, lane.MAC, lane.MAC_CONJ,
              lane.MAC_FIRST, lane.MAC_CONJ_FIRST]


def value(generator, bits):
    """Full-range, small and extreme values, so that rounding and saturation are reached."""
    choice = generator.randrange(6)
    top = 1 << (bits - 1)
    if choice == 0:
        return generator.choice([-top, top - 1, -top + 1, 0, -1, 1])
    if choice == 1:
        return generator.randrange(-64, 64)
    return generator.randrange(-top, top)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Operations and expected results for the toa_array testbench.")
    parser.add_argument("output")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="change one expected value, to see the bench fail")
    arguments = parser.parse_args(argv)
    generator = random.Random(arguments.seed)
    results = [(0, 0)] * arguments.lanes
    lines = []
    for cycle in range(arguments.cycles):
        source = generator.randrange(3) if cycle % 200 == 0 or generator.randrange(50) == 0 else None
        if source is not None or cycle == 0:
            current = source if source is not None else 0
        fields = [current]
        for index in range(arguments.lanes):
            op = generator.choice(OPERATIONS)
            if cycle == 0:
                op = lane.MAC_FIRST
            x = (value(generator, 24), value(generator, 24))
            y = (value(generator, 18), value(generator, 18))
            z = (value(generator, 24), value(generator, 24))
            results[index] = lane.operate(op, x, y, z, results[index])
            fields += [op, *x, *y, *z, *results[index]]
        lines.append(" ".join(str(field) for field in fields))
    if arguments.corrupt:
        last = lines[-1].split()
        last[-1] = str(int(last[-1]) ^ 1)
        lines[-1] = " ".join(last)
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
