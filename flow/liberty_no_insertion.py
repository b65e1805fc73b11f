#!/usr/bin/env python3
"""Copy of a block's Liberty view without its clock insertion arcs.

The top's clock tree is built on this copy, so that the solver's clock pin
is balanced as a plain sink against the top's own registers, gated and
ungated alike, rather than against the block's insertion behind it.

    python3 flow/liberty_no_insertion.py IN.lib OUT.lib
"""

import re
import sys


def strip(text):
    kept = []
    removed = 0
    position = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(text):
                sys.exit("liberty_no_insertion: a timing group runs past the end of the file")
        group = text[match.start():end + 1]
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", group):
            kept.append(text[position:match.start()])
            position = end + 1
            removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    result, removed = strip(text)
    if removed != 2:
        sys.exit(f"liberty_no_insertion: {sys.argv[1]} has {removed} clock insertion arcs, not the 2 of one clock pin")
    open(sys.argv[2], "w").write(result)


if __name__ == "__main__":
    main()
