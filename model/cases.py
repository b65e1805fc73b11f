import argparse
import pathlib
import sys

from model import channel
from model import toa_model

# CASE TABLE
# Delays are in coarse bins. A threshold is given as a fraction of the largest
# coarse score of the case, or as an offset from it, so that it follows the
# score scale. A clean case names the delay that detection must report within
# about a bin.


def paths_case(name, paths, snr_db, seed, d, fraction=0.15, clean=None, level=0.5):
    return {"name": name, "paths": paths, "snr_db": snr_db, "seed": seed, "d": d,
            "fraction": fraction, "clean": clean, "level": level}


THREE_PATHS = [(20.7, 0.7), (55.1, 1.0), (140.4, 0.5)]
FOUR_PATHS = [(15.3, 0.8), (48.9, 1.0), (101.2, 0.7), (170.6, 0.9)]

# The fine peak of one_path_late falls on steering angles whose cosine lies next
# to a rounding boundary, so its result depends on the last bit of that rounding.

CASES = [
    paths_case("one_path_clean", [(37.3, 1.0)], 30, 101, 1, 0.25, clean=37.3),
    paths_case("one_path_mid_snr", [(200.8, 1.0)], 15, 102, 1, 0.25, clean=200.8),
    paths_case("one_path_low_snr", [(120.6, 1.0)], 3, 103, 1, 0.25),
    paths_case("one_path_d4", [(88.45, 1.0)], 25, 104, 4, 0.25),
    paths_case("two_path_d2", [(40.2, 0.6), (75.5, 1.0)], 25, 201, 2, clean=40.2),
    paths_case("two_path_d1", [(150.7, 1.0), (190.1, 0.8)], 25, 202, 1),
    paths_case("two_path_close", [(60.0, 1.0), (72.25, 0.9)], 30, 203, 2),
    paths_case("weak_first_path", [(30.5, 0.15), (95.0, 1.0)], 30, 204, 1, 0.3, clean=95.0),
    paths_case("three_path_d3", THREE_PATHS, 25, 301, 3, clean=20.7),
    paths_case("three_path_d4", THREE_PATHS, 25, 301, 4),
    paths_case("three_path_d2", [(100.3, 1.0), (130.9, 0.8), (210.6, 0.6)], 20, 302, 2),
    paths_case("peak_bin_0", [(0.0, 1.0)], 30, 401, 1, 0.25, clean=0.0),
    paths_case("peak_bin_255", [(255.0, 1.0)], 30, 402, 1, 0.25, clean=255.0),
    paths_case("full_scale_path", [(90.4, 1.0)], 30, 501, 1, 0.25, clean=90.4, level=1.4),
    {"name": "full_scale_constant", "constant": (-2048, -2048), "d": 1, "fraction": 0.25, "clean": 0.0},
    {"name": "all_zero", "constant": (0, 0), "d": 1, "fraction": 0.25, "clean": None},
    {"name": "no_qualifying_peak", "paths": [(64.0, 1.0)], "snr_db": 20, "seed": 601, "d": 1,
     "level": 0.5, "offset": 1, "clean": None},
    paths_case("four_path_d4", FOUR_PATHS, 30, 303, 4, clean=15.3),
    paths_case("one_path_late", [(254.5625, 1.0)], 30, 803, 1, 0.25, clean=254.5625),
    {"name": "threshold_at_peak", "paths": [(128.3, 1.0)], "snr_db": 25, "seed": 602, "d": 1,
     "level": 0.5, "offset": 0, "clean": 128.3},
]

def case_beats(case):
    if "constant" in case:
        samples = channel.constant_samples(*case["constant"])
    else:
        tones = channel.multipath(case["paths"], case["snr_db"], case["seed"], case["level"])
        samples = channel.to_samples(tones)
    return channel.beats(samples)


def case_threshold(case, beats):
    scores = toa_model.measure(beats, case["d"], 0xFFFFFFFF)["coarse"]
    if "offset" in case:
        return min(max(scores) + case["offset"], 0xFFFFFFFF)
    return int(max(scores) * case["fraction"])


def describe(case, threshold):
    parts = [case["name"], f"d={case['d']}", f"threshold=0x{threshold:08x}"]
    if "constant" in case:
        parts.append(f"constant={case['constant'][0]},{case['constant'][1]}")
    else:
        delays = ",".join(f"{delay}" for delay, _ in case["paths"])
        amplitudes = ",".join(f"{amplitude}" for _, amplitude in case["paths"])
        parts += [f"delays={delays}", f"amplitudes={amplitudes}", f"snr_db={case['snr_db']}",
                  f"seed={case['seed']}", f"level={case['level']:g}"]
    if "fraction" in case:
        parts.append(f"fraction={case['fraction']:g}")
    if "offset" in case:
        parts.append(f"offset={case['offset']}")
    return " ".join(parts)


def generate():
    """Each case as (description, beats, d, threshold, expected result word)."""
    built = []
    for case in CASES:
        beats = case_beats(case)
        threshold = case_threshold(case, beats)
        expected = toa_model.result(beats, case["d"], threshold)
        built.append((describe(case, threshold), beats, case["d"], threshold, expected))
    return built


def file_texts(built):
    beats = "".join(f"{beat:024x}\n" for _, case_beats, _, _, _ in built for beat in case_beats)
    jobs = "".join(f"{(d << 96) | (threshold << 64) | expected:032x}\n"
                   for _, _, d, threshold, expected in built)
    names = "".join(f"{description}\n" for description, *_ in built)
    return {
        "beats.hex": beats,
        "jobs.hex": jobs,
        "count.hex": f"{len(built):x}\n",
        "list.txt": names,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.cases",
        description="Writes the channel cases and their expected result words for the testbench.")
    parser.add_argument("--out", default="tests/cases", help="folder to write")
    parser.add_argument("--check", action="store_true",
                        help="compare the folder with freshly generated files and write nothing")
    arguments = parser.parse_args(argv)

    texts = file_texts(generate())
    folder = pathlib.Path(arguments.out)
    if arguments.check:
        stale = [name for name, text in texts.items()
                 if not (folder / name).exists() or (folder / name).read_text() != text]
        for name in stale:
            print(f"STALE {folder / name}")
        print(f"{len(texts) - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0

    folder.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (folder / name).write_text(text)
    print(f"wrote {len(CASES)} cases into {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
