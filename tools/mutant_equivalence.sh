#!/usr/bin/env bash
# Equivalence of a mutated unit with the RTL
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: tools/mutant_equivalence.sh [--out DIR] [--wall SECONDS] TOP FILE OLD NEW
  TOP           the module to compare, with its own hierarchy and macros
  FILE          the RTL file of the mutant, such as rtl/tracking_loop.sv
  OLD, NEW      the text that the mutant changes, which must occur once in FILE, and its replacement
  --out DIR     the working folder (default: build/mutant-equivalence/TOP)
  --wall S      eqcheck's wall-time budget in seconds for each proof (default: 600)
Ends with MUTANT EQUIVALENT (exit 0), MUTANT DIFFERS (exit 1) or MUTANT UNDECIDED (exit 2).
EOF
}

out=""
wall=600
while [[ $# -gt 0 ]]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) break ;;
  esac
done
[[ $# -eq 4 ]] || { usage; exit 2; }
top=$1
file=$2
old=$3
new=$4
[[ -n "$out" ]] || out=build/mutant-equivalence/$top

undecided() {
  echo "mutant equivalence: $1"
  echo "MUTANT UNDECIDED"
  exit 2
}

# Resolve every path, because eqcheck refuses a path through a symbolic link
[[ -f "$file" && "$(dirname "$file")" -ef rtl ]] || undecided "no RTL file $file"
name=$(basename "$file")
mkdir -p "$out" || undecided "cannot make $out"
work=$(realpath "$out")
inputs=$work/in
rm -rf "$inputs" "$work/rtl" "$work/stages" "$work/hints" "$work"/*.yaml "$work"/*.json "$work"/*.out "$work"/*.log
mkdir -p "$inputs"

# Make the mutant in a copy of the RTL
cp -r rtl "$work/rtl"
OLD=$old NEW=$new python3 - "$work/rtl/$name" <<'EOF' || undecided "the mutant could not be made"
import os
import sys

path = sys.argv[1]
text = open(path).read()
count = text.count(os.environ["OLD"])
if count != 1:
    sys.exit(f"the text to change occurs {count} times in {path}")
open(path, "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))
EOF
echo "mutant equivalence: $top with one change in $name"
diff "rtl/$name" "$work/rtl/$name" | sed 's/^/  /'

kit=${PDK_ROOT:?PDK_ROOT must point at the PDK root}/ihp-sg13g2/libs.ref
kit=$(realpath "$kit")
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

mapfile -t golden_sources < <(LC_ALL=C ls "$PWD"/rtl/*.sv)
mapfile -t mutant_sources < <(LC_ALL=C ls "$work"/rtl/*.sv)

# Write both references
echo "mutant equivalence: writing the references"
gatesyn ref --top "$top" "${library_flags[@]}" --findings "$inputs/golden.findings" --threads 2 \
  -o "$inputs/golden.v" "${golden_sources[@]}" > "$work/golden_ref.log" 2>&1 \
  || { tail -5 "$work/golden_ref.log"; undecided "no reference of rtl/"; }
gatesyn ref --top "$top" "${library_flags[@]}" --findings "$inputs/mutant.findings" --threads 2 \
  -o "$inputs/mutant.v" "${mutant_sources[@]}" > "$work/mutant_ref.log" 2>&1 \
  || { tail -5 "$work/mutant_ref.log"; undecided "no reference of the mutant"; }
if cmp -s "$inputs/golden.v" "$inputs/mutant.v"; then
  undecided "the two references are the same text, so the change does not reach the logic"
fi

# Synthesize the mutant with registers kept as written, and its stages as hints
echo "mutant equivalence: synthesizing the mutant"
{
  echo "set_thread_count 2"
  for library in "${libraries[@]}"; do
    echo "read_liberty $library"
  done
  echo "read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef"
  echo "set_dont_use sg13g2_lgcp_1"
  echo "set_design_rules -same_polarity"
  echo "set_register_policy keep"
  echo "set_keep_registers"
  echo "read_rtl -top $top ${mutant_sources[*]}"
  echo "synthesize -content_names -stages $work/stages"
  echo "write_hints $work/hints"
  echo "write_netlist -flat $inputs/net.v"
} > "$work/synth.tcl"
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; undecided "synthesis of the mutant failed"; }

# Compare register by register, with scan held off and the SRAMs at their pins
write_job() {
  local name=$1 golden=$2
  cat > "$work/$name.yaml" <<EOF
input_paths:
  - ['in/$golden', 'in/$golden.boxes']
  - ['in/net.v', 'in/$golden.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
golden_x: free
coarse_cells: true
hints: ['$work/hints']
threads: 2
budget_wall_s: $wall
budget_rss_gb: 8
report_json: $name.json
log_file: $name.log
EOF
}

prove() {
  local name=$1
  echo "mutant equivalence: proving $2 (budget ${wall} s)"
  (cd "$work" && timeout --kill-after=30 $((wall + 120)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
  status=$?
  grep -h -E 'Verdict|Found difference' "$work/$name.out" | sed 's/^\(\[[^]]*\] \)*//' | cut -c1-160 | sed 's/^/  /'
}

# Prove the mutant's netlist against the mutant, then against the RTL
write_job synthesis mutant.v
prove synthesis "the mutant's netlist against the mutant"
[[ $status -eq 0 ]] || undecided "the mutant's own netlist was not proved (exit $status): see $work/synthesis.out"

write_job rtl golden.v
prove rtl "the mutant's netlist against rtl/"
case $status in
  0) echo "MUTANT EQUIVALENT"; exit 0 ;;
  1) echo "MUTANT DIFFERS"; exit 1 ;;
  *) undecided "no answer against rtl/ (exit $status): see $work/rtl.out" ;;
esac
