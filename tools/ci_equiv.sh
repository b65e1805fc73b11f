#!/usr/bin/env bash
set -euo pipefail

layout=${1:?usage: tools/ci_equiv.sh LAYOUT RTL... with EQUIV_LIBS naming the Liberty files}
shift
top=${EQUIV_TOP:-toa_solver}
synth=${EQUIV_SYNTH:-$(dirname "$layout")/1_synth.v}
stages=${EQUIV_STAGES:-$(dirname "$synth")/stages}
: "${EQUIV_LIBS:?EQUIV_LIBS must name the cell and macro Liberty files}"
jobs=${EQUIV_JOBS:-$(dirname "$0")/eqcheck_${top#toa_}}
work=$(realpath -m "${EQUIV_WORK:-build/equiv/$top}")

# INPUTS
for file in "$layout" "$synth" "$jobs.yaml" "${jobs}_paired.yaml" "$@"; do
  [ -s "$file" ] || { echo "$top: $file is missing"; exit 1; }
done
[ -d "$stages" ] || { echo "$top: no synthesis hints in $stages"; exit 1; }
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# Modules named in EQUIV_BOXES stay boxes, compared at their pins.
options=()
for lib in $EQUIV_LIBS; do
  options+=(--lib "$lib")
done
for box in ${EQUIV_BOXES:-}; do
  options+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${options[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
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
without_scan_out "$layout" "$work/in/placed.v"
liberty="liberty_files: [$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')]"

# JOBS
# The proof goes in two steps. Repair in the layout rebuilds logic, so the
# synthesis hints lead no search from the RTL to the layout's netlist, but
# every register keeps its name, so the two netlists pair one to one.
cp -r "$stages" "$work/in/stages"
{ cat "$jobs.yaml"; echo "$liberty"; echo "hints: ['in/stages']"; echo "report_json: 'rtl.json'"; } > "$work/rtl.yaml"
{ cat "${jobs}_paired.yaml"; echo "$liberty"; echo "report_json: 'paired.json'"; } > "$work/paired.yaml"

# A pass needs exit 0 and a report with every compare point proved. The only
# instances that may be dropped are those without pins (fill, decap, taps).
proved() {
  python3 - "$1" "$2" "$3" ${4:+"$4"} <<'SCRIPT'
import json
import os
import re
import sys

report = json.load(open(sys.argv[1]))
pinless = re.compile(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", re.M)
expected = [len(pinless.findall(open(netlist).read())) for netlist in sys.argv[2:4]]
faults = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    faults.append(f"verdict {report.get('verdict')}")
# The spare registers and clock gates of the layout drive nothing, so each
# is a compare point of the candidate alone. They may stand one-sided only
# if every spare that holds state has its output open, no register was
# paired under another name, and the counts agree exactly.
spares = 0
pattern = os.environ.get("EQUIV_SPARES", "")
if pattern and len(sys.argv) > 3:
    text = open(sys.argv[3]).read()
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if not re.fullmatch(pattern, name):
            continue
        driven = [pin for pin in re.findall(r"\.(QN|Q|GCLK)\s*\(\s*([^)\s]+)\s*\)", pins)]
        if driven:
            faults.append(f"spare {name} drives {driven[0][1]}")
        spares += 1
    print(f"spare registers and clock gates: {spares}")
for design in report["designs"]:
    points = design["compare_points"]
    for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
        allowed = spares if key == "one_sided" and design["role"] == "candidate" else 0
        if points[key] != allowed:
            faults.append(f"{design['role']}: {points[key]} compare points {key}, {allowed} expected")
    for key, count in points["skipped"].items():
        if count:
            faults.append(f"{design['role']}: {count} compare points skipped as {key}")
if spares and (report["registers"]["unpaired"] != [0, spares] or report["registers"]["renamed_count"] != 0):
    faults.append(f"registers unpaired {report['registers']['unpaired']}, renamed {report['registers']['renamed_count']}, spares {spares}")
comparison = report["comparison"]
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    faults.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} compare points compared")
if report["counted"]["instances_dropped"] != expected:
    faults.append(f"instances dropped {report['counted']['instances_dropped']}, instances without pins {expected}")
for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
SCRIPT
}

# Each job stops itself at its budget_wall_s, and is killed two minutes later.
cd "$work"
failed=""
for step in rtl paired; do
  budget=$(awk '$1 == "budget_wall_s:" {print $2}' $step.yaml)
  [ -n "$budget" ] || { echo "$top $step: the job sets no budget_wall_s"; exit 1; }
  start=$SECONDS
  status=0
  timeout $((budget + 120)) eqcheck --config $step.yaml > $step.log 2>&1 || status=$?
  seconds=$((SECONDS - start))
  case $step in
    rtl) pair=(in/ref.v in/synth.v) ;;
    paired) pair=(in/synth.v in/placed.v in/placed.v) ;;
  esac
  if [ $status -eq 0 ] && proved $step.json "${pair[@]}" > $step.faults; then
    echo "$top $step: $(grep -m1 "Verdict" $step.log | sed 's/.*Verdict: //') ($seconds s)"
    continue
  fi
  tail -20 $step.log
  [ -s $step.faults ] && cat $step.faults
  case $status in
    0) why="exit 0 without a full proof" ;;
    1) why="not equivalent" ;;
    2) why="no answer" ;;
    3) why="the netlist was refused" ;;
    4) why="the job, a library or the reference was refused" ;;
    124) why="killed after $((budget + 120)) s" ;;
    *) why="exit $status" ;;
  esac
  echo "$top $step: FAILED, $why ($seconds s)"
  failed="$failed $step"
done
if [ -n "$failed" ]; then
  echo "$top: equivalence failed at step$failed ($synth, $layout)"
  exit 1
fi
