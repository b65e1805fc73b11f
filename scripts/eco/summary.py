#!/usr/bin/env python3
"""Summary of the ECO rehearsal in reStructuredText: spares, nets, wire, slack, checks and times."""
import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT_WORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def routed_nets(path):
    """Signal nets of a DEF: a digest of each one's routing, wire length by layer and via count."""
    digests = {}
    length = Counter()
    vias = 0
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                break
        else:
            raise ValueError(f"{path}: no NETS section")
        statement = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            digests[name] = hashlib.sha1(text.encode()).hexdigest()
            for part in re.split(r"\b(?=(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s)", text):
                words = part.split()
                if not words or words[0] not in SEGMENT_WORDS or len(words) < 2:
                    continue
                layer = words[1]
                rest = " ".join(words[2:])
                rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
                points = POINT.findall(rest)
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        length[layer] += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
                tail = POINT.sub("", rest).split()
                vias += sum(1 for word in tail if word not in {"TAPER", ";"} and not word.startswith("TAPERRULE"))
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    return digests, {layer: value / units for layer, value in length.items()}, vias


def read_record(path):
    spares, nets, figures = [], [], {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "spare":
            spares.append(words[1:])
        elif words[0] == "net":
            nets.append(words[1:])
        else:
            figures[words[0]] = float(words[1])
    return spares, nets, figures


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signoff_figures(path):
    try:
        return json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError):
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="folder of the rehearsal")
    parser.add_argument("--base", required=True, help="build folder of the signed-off release")
    parser.add_argument("--changes", nargs="+", required=True, help="CHANGE:LEVEL for each change")
    arguments = parser.parse_args()
    eco = Path(arguments.eco)
    base = Path(arguments.base)

    steps = {}
    steps_file = eco / "steps" / "steps.txt"
    if steps_file.exists():
        for line in steps_file.read_text().splitlines():
            change, step, result, seconds = line.split()
            steps[(change, step)] = (result, int(seconds))

    out = ["ECO rehearsal", "=============", ""]
    out.append(f"Base: ``{base}``. The base's sign-off figures come from its own run in ``{base / 'signoff'}``, "
               "and every other figure from this run of ``make eco-rehearsal``.")
    out.append("")
    for item in arguments.changes:
        change, level = item.split(":")
        folder = eco / change
        out += [change, "-" * len(change), ""]
        record_path = folder / "reports" / "eco_record.txt"
        if not record_path.exists():
            out += [f"No record: the layout step of {change} did not end.", ""]
        else:
            spares, nets, figures = read_record(record_path)
            out.append("Spares used (distances in um, Manhattan, between cell centres):")
            out.append("")
            out.append(table(["Label", "Kind", "Instance", "Cell", "Supply", "x", "y", "To anchor", "To farthest joined cell"],
                             [[label, kind, name, master, supply, x, y, anchor, far]
                              for label, kind, name, master, x, y, anchor, far, supply in spares]))
            out.append("")
            touched = [f"``{name}`` ({how})" for name, how in nets]
            out.append(f"Nets touched by the change list ({len(nets)}): " + ", ".join(touched) + ".")
            out.append("")
            try:
                base_digests, base_length, base_vias = routed_nets(base / level / "6_final.def")
                eco_digests, eco_length, eco_vias = routed_nets(folder / "6_final.def")
                changed = sorted(name for name in eco_digests if base_digests.get(name) != eco_digests[name])
                gone = sorted(set(base_digests) - set(eco_digests))
                touched_names = {name for name, _ in nets}
                others = [name for name in changed if name not in touched_names]
                out.append(f"Nets whose routing differs from the base: {len(changed)} ({len(others)} of them not "
                           f"touched by the change list{': ' + ', '.join(f'``{name}``' for name in others[:20]) if others else ''}"
                           f"{' and more' if len(others) > 20 else ''}), nets removed: {len(gone)}.")
                out.append("")
                layers = sorted(set(base_length) | set(eco_length), key=lambda name: (len(name), name))
                rows = [[layer, f"{base_length.get(layer, 0.0):.3f}", f"{eco_length.get(layer, 0.0):.3f}",
                         f"{eco_length.get(layer, 0.0) - base_length.get(layer, 0.0):+.3f}"] for layer in layers]
                rows.append(["vias", base_vias, eco_vias, f"{eco_vias - base_vias:+d}"])
                out.append("Signal wire by layer, from the DEFs (um):")
                out.append("")
                out.append(table(["Layer", "Base", "ECO", "Added"], rows))
                out.append("")
            except (OSError, ValueError) as error:
                out += [f"Wire by layer not measured: {error}", ""]

            rows = [["Setup (ps), layout session", f"{figures['slack_before_setup']:.1f}", f"{figures['slack_after_setup']:.1f}"],
                    ["Hold (ps), layout session", f"{figures['slack_before_hold']:.1f}", f"{figures['slack_after_hold']:.1f}"]]
            before = signoff_figures(base / "signoff" / level / "report.json")
            after = signoff_figures(folder / "signoff" / "slack" / "report.json")
            for key in ("setup_slack_ns", "hold_slack_ns"):
                left = f"{before[key] * 1000:.1f}" if before and key in before else "not run"
                right = f"{after[key] * 1000:.1f}" if after and key in after else "not run"
                rows.append([f"{key.split('_')[0].capitalize()} (ps), sign-off", left, right])
            out.append("Worst slack over every mode and corner; the layout session times SS and FF together on the "
                       "flow's own extraction, sign-off each corner alone:")
            out.append("")
            out.append(table(["Slack", "Base", "ECO"], rows))
            out.append("")

        pairs = folder / "equiv" / "register_pairs.txt"
        if pairs.exists():
            text = pairs.read_text().split("\n")
            lines = [line for line in text if line.strip()]
            if lines:
                out.append("Registers paired under another name in the proof: " +
                           ", ".join(f"``{line.split()[0]}`` with ``{line.split()[1]}``" for line in lines) + ".")
                out.append("")

        rows = []
        for (name, step), (result, seconds) in steps.items():
            if name == change:
                rows.append([step, result, seconds])
        if rows:
            out.append("Steps (wall time in s):")
            out.append("")
            out.append(table(["Step", "Result", "Time"], rows))
            out.append(f"\nTotal: {sum(row[2] for row in rows)} s.")
            out.append("")
    if steps:
        out.append(f"All steps: {sum(seconds for _, seconds in steps.values())} s.")
        out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
