#!/usr/bin/env bash
set -euo pipefail

placed=${1:?usage: tools/ci_equiv.sh PLACED RTL... with EQUIV_LIBS naming the Liberty files}
shift
synth=${EQUIV_SYNTH:-$(dirname "$placed")/1_synth.v}
: "${EQUIV_LIBS:?EQUIV_LIBS must name the cell and macro Liberty files}"
work=$(realpath -m "${EQUIV_WORK:-build/equiv/toa_solver}")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top toa_solver "${libs[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLISTS
# The chains' outputs come off both netlists as off the reference, because
# with scan_en held low they carry nothing of the function.
without_scan_out() {
  python3 - "$1" "$2" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head, cut = re.subn(r",\s*scan_out\b", "", head)
body, kept = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if cut != 1 or kept != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
open(sys.argv[2], "w").write(head + ";" + body)
SCRIPT
}
without_scan_out "$synth" "$work/in/synth.v"
without_scan_out "$placed" "$work/in/placed.v"
liberty="liberty_files: [$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')]"

# The proof goes in two steps. Placement repair rebuilds logic, so the
# synthesis hints lead no search from the RTL to the placed netlist, but
# every register keeps its name, so the two netlists pair one to one.
{ cat tools/eqcheck_solver.yaml; echo "$liberty"; } > "$work/rtl.yaml"
stages=${EQUIV_STAGES:-build/toa_solver/stages}
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  echo "hints: ['in/stages']" >> "$work/rtl.yaml"
fi
{ cat tools/eqcheck_solver_paired.yaml; echo "$liberty"; } > "$work/placed.yaml"

cd "$work"
for step in rtl placed; do
  if ! eqcheck --config $step.yaml > $step.log 2>&1; then
    tail -20 $step.log
    echo "equivalence failed at step $step ($synth, $placed)"
    exit 1
  fi
  echo "$step: $(grep -m1 "Verdict" $step.log | sed 's/.*Verdict: //' | cut -c1-120)"
done
