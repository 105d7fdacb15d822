#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: tools/equivalence.sh [--fault] [--stages DIR] [--synth FILE] [--out DIR] [--wall SECONDS] NETLIST
  NETLIST       a netlist of the flow (place.v, route.v, final.v) with the scan chains stitched
  --stages DIR  the stages that synthesis wrote for this netlist (default: stages beside NETLIST)
  --synth FILE  the synthesized netlist that the layout started from (default: synth.v beside DIR)
  --out DIR     the working folder (default: build/equivalence)
  --wall S      eqcheck's wall-time budget in seconds for each of the two proofs (default: 900)
  --fault       prove a copy in which one sg13g2_nand2_1 is made a sg13g2_nor2_1, which must end
                with a difference (FAULT_CELL: the gate, or the start of its name; default u_apb_bridge.)
PIPES (default 2) must match the synthesis.
EOF
}

fault=0
stages=""
synth=""
out=build/equivalence
wall=900
while [[ $# -gt 0 ]]; do
  case "$1" in
    --fault) fault=1; shift ;;
    --stages) stages=$2; shift 2 ;;
    --synth) synth=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) break ;;
  esac
done
[[ $# -eq 1 ]] || { usage; exit 2; }
netlist=$1
pipes=${PIPES:-2}

fail_line="EQUIVALENCE FAIL"
[[ $fault -eq 0 ]] || fail_line="EQUIVALENCE FAULT MISSED"

fail() {
  echo "equivalence: $1"
  echo "$fail_line"
  exit 1
}

# Resolve every path, because eqcheck refuses a path through a symbolic link
[[ -f "$netlist" ]] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
[[ -n "$stages" ]] || stages=$(dirname "$netlist")/stages
[[ -f "$stages/ladder.txt" ]] || fail "no synthesis stages in $stages (synthesis must write them beside its netlist)"
stages=$(realpath "$stages")
[[ -n "$synth" ]] || synth=$(dirname "$stages")/synth.v
[[ -f "$synth" ]] || fail "no synthesized netlist $synth (give it with --synth)"
synth=$(realpath "$synth")
mkdir -p "$out" || fail "cannot make $out"
work=$(realpath "$out")
inputs=$work/in
rm -rf "$inputs" "$work"/rtl.* "$work"/layout.*
mkdir -p "$inputs"

kit=${PDK_ROOT:?PDK_ROOT must point at the PDK root}/ihp-sg13g2/libs.ref
kit=$(realpath "$kit")

# Read the top, clocks and macros from the design description
mapfile -t design < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
print(design["top"])
print(" ".join(clock["port"] for clock in design["clocks"]))
print(" ".join(design["macros"]))
EOF
)
[[ ${#design[@]} -eq 3 ]] || fail "cannot read design.json"
top=${design[0]}
read -r -a clocks <<< "${design[1]}"
read -r -a macros <<< "${design[2]}"

libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for library in "${libraries[@]}"; do
  [[ -f "$library" ]] || fail "missing library $library"
done
echo "equivalence: top $top, PIPES=$pipes, clocks ${clocks[*]}"
echo "equivalence: netlist $netlist"
echo "equivalence: synthesized netlist $synth"
echo "equivalence: stages $stages"

# Write the reference without the scan outputs, which the RTL ties low
mapfile -t sources < <(LC_ALL=C ls rtl/*.sv)
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
echo "equivalence: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top "$top" -G "PIPES=$pipes" "${library_flags[@]}" --remove-port scan_out \
  --findings "$inputs/ref.findings" --threads 4 -o "$inputs/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "the reference could not be written"; }
grep -E '^(stop|x|z|undriven|latch|full_case|parallel_case) ' "$inputs/ref.findings" | sed 's/^/  finding: /'

# Copy both netlists without their scan outputs, and the layout's with one gate changed for --fault
copy_netlist() {
  FAULT=$3 FAULT_CELL=${FAULT_CELL:-u_apb_bridge.} python3 - "$1" "$2" "$top" <<'EOF'
import os
import re
import sys

source, copy, top = sys.argv[1:4]
text = open(source).read()

# Drop scan_out from the port list of the top and declare it as a wire
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
if not header:
    sys.exit(f"no module {top} in {source}")
close = text.index(");", header.end())
ports = [port.strip() for port in text[header.end():close].split(",")]
if "scan_out" not in ports:
    sys.exit("the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.end()] + ",\n    ".join(ports) + text[close:]
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", re.M)
text, count = declaration.subn(r"\1wire\2 scan_out;", text, count=1)
if count != 1:
    sys.exit("no declaration of scan_out")

# Turn one NAND into a NOR, the same pins with another function
if os.environ["FAULT"] == "1":
    wanted = os.environ["FAULT_CELL"]
    for match in re.finditer(r"^(\s*)sg13g2_nand2_1(\s+(\\\S+\s|\S+)\s*\()", text, re.M):
        name = match.group(3).strip().lstrip("\\")
        if name.startswith(wanted):
            text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
            print(f"equivalence: {name} changed from sg13g2_nand2_1 to sg13g2_nor2_1")
            break
    else:
        sys.exit("no sg13g2_nand2_1 to change")

open(copy, "w").write(text)
EOF
}
echo "equivalence: copying the netlists without scan_out"
copy_netlist "$synth" "$inputs/synth.v" 0 || fail "the copy of the synthesized netlist failed"
copy_netlist "$netlist" "$inputs/net.v" "$fault" || fail "the netlist copy failed"

# Write the jobs, with scan held off and the SRAMs compared at their pins.
# The proof goes in two steps, as write_hints in gatesyn's help does for netlists that its stages do not
# reach: the RTL against the synthesized netlist with the stages as hints, then that netlist against the
# layout's. In one job the stages did not fit the cones that the layout's repair rebuilt (remap), and the
# Farrow products stayed open after 25 minutes.
quoted() {
  local list="" item
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
write_job() {
  local name=$1 golden=$2 candidate=$3
  shift 3
  cat > "$work/$name.yaml" <<EOF
input_paths:
  - ['in/$golden', 'in/ref.v.boxes']
  - ['in/$candidate', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
clock: $(quoted "${clocks[@]}")
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: 4
budget_wall_s: $wall
budget_rss_gb: 8
report_json: $name.json
log_file: $name.log
EOF
  printf '%s\n' "$@" >> "$work/$name.yaml"
}

# Keep golden_x free, the stricter claim. The reference's only x are the default arms of the choices that it
# writes for if-else and case chains (the pointers in elastic_buffer.sv, the states in apb_bridge.sv), and
# no state selects them, since the register holds where no arm applies.
write_job rtl ref.v synth.v "golden_x: free" "coarse_cells: true" "hints: ['$stages']"
write_job layout synth.v net.v

# Run a job in the working folder, with a hard stop a little after the budget, and print its report
prove() {
  local name=$1
  echo "equivalence: proving the $2 in $work (budget ${wall} s, 4 threads, 8 GB)"
  (cd "$work" && timeout --kill-after=30 $((wall + 300)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
  status=$?
  python3 - "$work/$name.json" <<'EOF' || tail -5 "$work/$name.out" | cut -c1-300 | sed 's/^/  /'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("equivalence: no report from eqcheck, its last lines:")
    sys.exit(1)
resources = report.get("resources") or {}
comparison = report.get("comparison") or {}
print(f"equivalence: verdict {report.get('verdict')}, "
      f"{comparison.get('compare_points_compared', 0)} points compared, "
      f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', 0)} MB")
if report.get("hints"):
    print(f"  hints: {report['hints']}")
for assumption in report.get("assumes") or []:
    print(f"  assumes: {assumption}")
for difference in (comparison.get("differences") or [])[:8]:
    print(f"  differs: {difference.get('golden')}, frame {difference.get('frames')}")
if report.get("why"):
    print(f"  {report['why']}")
EOF
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", ""))' \
    "$work/$name.json" 2>/dev/null)
}

# Prove the synthesized netlist against the RTL
prove rtl "synthesized netlist against the RTL"
if [[ $status -ne 0 || "$verdict" != EQUIVALENT ]]; then
  fail "no proof of the synthesized netlist (exit $status, verdict ${verdict:-none}): see $work/rtl.out"
fi

# Prove the layout's netlist against the synthesized one
prove layout "layout netlist against the synthesized one"

if [[ $fault -eq 1 ]]; then
  if [[ $status -eq 1 && "$verdict" == NOT* ]]; then
    echo "equivalence: the changed copy was found different, as it must be"
    echo "EQUIVALENCE FAULT CAUGHT"
    exit 0
  fi
  fail "the changed copy was not shown different (exit $status, verdict ${verdict:-none})"
fi

if [[ $status -eq 0 && "$verdict" == EQUIVALENT ]]; then
  echo "EQUIVALENCE PASS"
  exit 0
fi
fail "no proof of the layout netlist (exit $status, verdict ${verdict:-none}): see $work/layout.out"
