import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import scan  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description="Steering values of every angle for the steering testbench.")
    parser.add_argument("output")
    arguments = parser.parse_args(argv)
    lines = []
    for angle in range(scan.CIRCLE):
        re, im = scan.steering_value(angle)
        lines.append(f"{(im & 0x3FFFF) << 18 | (re & 0x3FFFF):09x}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
