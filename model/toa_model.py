import argparse
import json
import pathlib
import sys

from model import covariance
from model import detect
from model import jacobi
from model import scan

CHAINS = 4
FIELDS = 2
TONES = 64
BEATS = FIELDS * TONES
WORDS = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CAPTURE

def tone_field(beat, chain):
    return (beat >> (24 * chain)) & 0xFFFFFF


def capture_words(beats):
    """Words 0..63 of one buffer half of each chain's capture SRAM."""
    if len(beats) != BEATS:
        raise ValueError(f"a measurement has {BEATS} beats, not {len(beats)}")
    words = [[0] * WORDS for _ in range(CHAINS)]
    for index, beat in enumerate(beats):
        field, tone = divmod(index, TONES)
        address = field * 32 + tone // 2
        for chain in range(CHAINS):
            words[chain][address] |= tone_field(beat, chain) << (24 * (tone % 2))
    return words


def samples(words):
    """(I, Q) of tone k of field f of chain c as samples[c][f][k]."""
    result = []
    for chain in range(CHAINS):
        chain_fields = []
        for field in range(FIELDS):
            tones = []
            for tone in range(TONES):
                word = words[chain][field * 32 + tone // 2]
                packed = (word >> (24 * (tone % 2))) & 0xFFFFFF
                tones.append((signed(packed, 12), signed(packed >> 12, 12)))
            chain_fields.append(tones)
        result.append(chain_fields)
    return result


# RESULT WORD

def fields(word):
    return {
        "toa": word & 0x3FFFF,
        "coarse_bin": (word >> 18) & 0xFF,
        "fine_bin": (word >> 26) & 0x3F,
        "d": (word >> 32) & 0x7,
        "found": (word >> 35) & 0x1,
        "sequence": (word >> 36) & 0xF,
        "shift": (word >> 40) & 0x3F,
        "score_high": (word >> 46) & 0x3FFFF,
    }


# WHOLE MEASUREMENT

def measure(beats, d, threshold):
    """Every intermediate result of one measurement, ending with the result word."""
    if not 1 <= d <= 4:
        raise ValueError(f"d must be 1 to 4, not {d}")
    if not 0 <= threshold < (1 << 32):
        raise ValueError("threshold is a 32-bit unsigned value")

    steps = {"beats": list(beats), "d": d, "threshold": threshold}
    steps["words"] = capture_words(beats)
    steps["samples"] = samples(steps["words"])

    matrix, shift = covariance.covariance(steps["samples"])
    steps["covariance"] = matrix
    steps["shift"] = shift
    steps["covariance_banks"] = covariance.covariance_banks(matrix)

    diagonal, vectors = jacobi.jacobi(matrix)
    steps["diagonal"] = diagonal
    steps["vectors"] = vectors

    steps["selected"] = scan.select(diagonal, d)
    steps["coarse"] = scan.coarse_scores(vectors, steps["selected"])
    steps["coarse_peak"] = detect.coarse_peak(steps["coarse"], threshold)
    steps["fine"] = None
    steps["fine_peak"] = None
    steps["fraction"] = None
    if steps["coarse_peak"] is not None:
        steps["fine"] = scan.fine_scores(vectors, steps["selected"], steps["coarse_peak"])
        steps["fine_peak"], steps["fraction"] = detect.fine_peak(steps["fine"])

    steps["scan_words"] = scan.scan_words(steps["coarse"], steps["fine"])
    steps["result"] = detect.detect(steps["coarse"], steps["fine"], threshold, d, shift)
    return steps


def result(beats, d, threshold):
    return measure(beats, d, threshold)["result"]


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def load_cases(folder):
    folder = pathlib.Path(folder)
    count = read_hex(folder / "count.hex")[0]
    beats = read_hex(folder / "beats.hex")
    jobs = read_hex(folder / "jobs.hex")
    names = [line.split()[0] for line in (folder / "list.txt").read_text().splitlines()
             if line and not line.startswith("#")]
    if len(beats) != count * BEATS or len(jobs) != count or len(names) != count:
        raise ValueError(f"{folder} does not hold {count} whole cases")
    cases = []
    for index in range(count):
        job = jobs[index]
        cases.append({
            "name": names[index],
            "beats": beats[index * BEATS:(index + 1) * BEATS],
            "d": (job >> 96) & 0x7,
            "threshold": (job >> 64) & 0xFFFFFFFF,
            "expected": job & ((1 << 64) - 1),
        })
    return cases


def describe(word):
    parts = " ".join(f"{key}={value}" for key, value in fields(word).items())
    return f"{word:016x} {parts}"


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.toa_model",
        description="Bit-exact reference model of the time-of-arrival engine. "
                    "Computes the result word of a measurement from its 128 CSI beats.")
    parser.add_argument("--beats", help="hex file of 128 beats (24 hex digits a line)")
    parser.add_argument("--d", type=int, default=1, help="signal subspace size, 1 to 4")
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0,
                        help="detection threshold on the 32-bit score")
    parser.add_argument("--cases", default="tests/cases", help="folder of generated cases")
    parser.add_argument("--case", help="run one case of --cases, by name or index")
    parser.add_argument("--check", action="store_true",
                        help="recompute every case of --cases and compare with its expected word")
    parser.add_argument("--dump", help="write the intermediate results as JSON into this folder")
    arguments = parser.parse_args(argv)

    if arguments.check:
        failures = 0
        cases = load_cases(arguments.cases)
        for case in cases:
            word = result(case["beats"], case["d"], case["threshold"])
            if word != case["expected"]:
                failures += 1
                print(f"MISMATCH {case['name']} model {word:016x} file {case['expected']:016x}")
        print(f"{len(cases) - failures} passed, {failures} failed")
        return 1 if failures else 0

    if arguments.case is not None:
        cases = load_cases(arguments.cases)
        chosen = [case for index, case in enumerate(cases)
                  if case["name"] == arguments.case or str(index) == arguments.case]
        if not chosen:
            parser.error(f"no case {arguments.case} in {arguments.cases}")
        case = chosen[0]
        beats, d, threshold, name = case["beats"], case["d"], case["threshold"], case["name"]
    elif arguments.beats:
        beats = read_hex(arguments.beats)[:BEATS]
        d, threshold, name = arguments.d, arguments.threshold, pathlib.Path(arguments.beats).stem
    else:
        parser.error("give --beats, --case or --check")

    steps = measure(beats, d, threshold)
    print(f"{name}: {describe(steps['result'])}")
    if arguments.dump:
        folder = pathlib.Path(arguments.dump)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{name}.json").write_text(json.dumps(steps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
