#!/usr/bin/env bash
# Idle-to-full power ratio and sustained power
set -euo pipefail

cd "$(dirname "$0")/.."

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: power/run_power.sh NETLIST.v LAYOUT.def [PARASITICS.spef]"
  exit 2
fi
netlist=$1
layout=$2
spef=${3:-}
out=${POWER_BUILD:-build/power}
limit=15.0

# Sustained workload limit, in W
workload_limit=0.107

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

kit=${PDK_ROOT:?PDK_ROOT must point at the PDK root}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
rtl_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "${sram_models[@]}"
)
bench=(tb/twb_tb_pkg.sv tb/twb_tb.sv)
for file in "$netlist" "$layout" ${spef:+"$spef"} "$cell_lib" "${rtl_models[@]}" "${bench[@]}" \
    constraints/twb_func.sdc; do
  [[ -f "$file" ]] || fail "missing $file"
done
mkdir -p "$out/rtl" "$out/gate"

# Verilator options of both benches
verilate=(verilator power/trace.vlt --cc --exe --build --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique
  --top-module twb_tb --prefix Vbench -o bench -j 4 --output-split-cfuncs 1000
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
runs=(idle workload)
run_args=(+verilator+seed+1 +period_ns=8)

# Return success when the first file is missing or older than any other
stale() {
  local target=$1
  shift
  [[ ! -e "$target" ]] && return 0
  for source in "$@"; do
    [[ "$source" -nt "$target" ]] && return 0
  done
  return 1
}

# Print a figure that a run's log gives
figure() {
  sed -n "s/^FIGURE $2 //p" "$1" | tail -1
}

# Check that a run passed and left its window figures
check_run() {
  local log=$1
  local last
  last=$(grep -v -E '^(FIGURE |trace |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  [[ "$last" == "BENCH PASS" ]] || fail "$log does not end with BENCH PASS"
  ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log" || fail "$log reports an error"
  [[ -n "$(figure "$log" window_start_ns)" && -n "$(figure "$log" window_end_ns)" ]] ||
    fail "$log gives no steady window"
}

# Build the bench on the RTL
rtl_bin=$out/rtl/obj/bench
if stale "$rtl_bin" rtl/*.sv "${bench[@]}" power/trace_window.cpp power/trace.vlt; then
  echo "building the RTL testbench in $out/rtl"
  "${verilate[@]}" -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/rtl/obj" "${rtl_models[@]}" rtl/*.sv \
    "${bench[@]}" power/trace_window.cpp > "$out/rtl/build.log" 2>&1 ||
    fail "RTL testbench build, see $out/rtl/build.log"
fi

# Find each run's steady window on the RTL, then count the root gates' clock edges in it. The window is
# the one that the bench prints. In the idle run it follows bring-up and the register checks, and in the
# sustained run it is the throughput measurement with every carrier releasing, so neither holds reset,
# alignment or a carrier's start.
root_gates=(u_deskew_gate u_window_gate u_track_gate)
for ((pipe = 0; pipe < ${PIPES:-2}; pipe++)); do
  root_gates+=("g_pipe[$pipe].u_gate")
done
gate_scopes=$(printf 'twb_tb.dut.%s,' "${root_gates[@]}")
declare -A window_from window_to
for run in "${runs[@]}"; do
  echo "RTL run $run"
  log=$out/rtl/$run.log
  "$rtl_bin" "${run_args[@]}" +test=$run > "$log" 2>&1 || fail "RTL run $run, see $log"
  check_run "$log"
  window_from[$run]=$(figure "$log" window_start_ns)
  window_to[$run]=$(figure "$log" window_end_ns)

  log=$out/rtl/${run}_gates.log
  "$rtl_bin" "${run_args[@]}" +test=$run +trace_file="$out/rtl/${run}_gates.vcd" \
    +trace_from_ns="${window_from[$run]}" +trace_to_ns="${window_to[$run]}" \
    +trace_scopes="${gate_scopes%,}" +trace_depth=1 > "$log" 2>&1 || fail "RTL run $run with gates, see $log"
  check_run "$log"
  tclsh power/gate_activity.tcl "$out/rtl/${run}_gates.vcd" gclk > "$out/rtl/${run}_gates.rpt" ||
    fail "no root gate clocks in $out/rtl/${run}_gates.vcd"
  echo "  window ${window_from[$run]} to ${window_to[$run]} ns, root gate clock edges:"
  sed -n 's/^toggles \([0-9]*\) twb_tb\.dut\.\(.*\)/    \2 \1/p' "$out/rtl/${run}_gates.rpt"
done

# Every root gate must stop in the idle run and run in the sustained one
[[ $(grep -c '^toggles 0 ' "$out/rtl/idle_gates.rpt" || true) -eq ${#root_gates[@]} ]] ||
  fail "a root clock gate runs in the idle window"
[[ $(grep -c '^toggles 0 ' "$out/rtl/workload_gates.rpt" || true) -eq 0 ]] ||
  fail "a root clock gate stays closed in the sustained window"

# Model the cells from the Liberty, which leaves out the clock gate written in power/
cells=$out/gate/cells.v
if stale "$cells" "$cell_lib"; then
  echo "writing cell models from $cell_lib"
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $cells" \
    > "$out/gate/cells.log" 2>&1 || fail "cell models, see $out/gate/cells.log"
fi

# Build the bench on the netlist, again when the netlist changes. Names that begin with an underscore
# are traced too, because most of the netlist's cells have such names.
gate_bin=$out/gate/obj/bench
gate_sources=("$cells" power/sg13g2_slgcp_1.v "${sram_models[@]}" "$netlist" "${bench[@]}")
if [[ "$(cat "$out/gate/netlist" 2>/dev/null)" != "$(realpath "$netlist")" ]] ||
    stale "$gate_bin" "${gate_sources[@]}" power/trace_window.cpp power/trace.vlt; then
  echo "building the netlist testbench in $out/gate from $netlist (several minutes)"
  rm -f "$out/gate/netlist"
  "${verilate[@]}" --trace-depth 3 --trace-underscore --Mdir "$out/gate/obj" "${gate_sources[@]}" \
    power/trace_window.cpp > "$out/gate/build.log" 2>&1 || fail "netlist testbench build, see $out/gate/build.log"
  realpath "$netlist" > "$out/gate/netlist"
fi

# Run both on the netlist from a random start, tracing every cell pin in the RTL's windows
pids=()
for run in "${runs[@]}"; do
  echo "netlist run $run, traced from ${window_from[$run]} to ${window_to[$run]} ns"
  log=$out/gate/$run.log
  rm -f "$out/gate/$run.vcd"
  "$gate_bin" "${run_args[@]}" +verilator+rand+reset+2 +test=$run +trace_file="$out/gate/$run.vcd" \
    +trace_from_ns="${window_from[$run]}" +trace_to_ns="${window_to[$run]}" +trace_scopes=twb_tb.dut \
    +trace_depth=2 > "$log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=$?
done
for run in "${runs[@]}"; do
  log=$out/gate/$run.log
  check_run "$log"
  [[ "$(figure "$log" window_start_ns)" == "${window_from[$run]}" &&
     "$(figure "$log" window_end_ns)" == "${window_to[$run]}" ]] ||
    fail "the netlist run $run has another window than the RTL run"
  echo "  $run passed on the netlist, trace $(du -h "$out/gate/$run.vcd" | cut -f1)"
done
[[ $status -eq 0 ]] || fail "a netlist run exited with $status"

# Check the gates again on the netlist's idle run, leaf gates included
tclsh power/gate_activity.tcl "$out/gate/idle.vcd" GCLK > "$out/gate/idle_gates.rpt" ||
  fail "no clock gates in $out/gate/idle.vcd"
for gate in "${root_gates[@]}"; do
  grep -q -x -F "toggles 0 twb_tb.dut.$gate.u_cell" "$out/gate/idle_gates.rpt" ||
    fail "root gate $gate runs in the netlist's idle window"
done
closed=$(grep -c '^toggles 0 ' "$out/gate/idle_gates.rpt" || true)
echo "  idle on the netlist: $closed of $(grep -c '^toggles ' "$out/gate/idle_gates.rpt") clock gates closed," \
  "every root gate among them"
sed -n 's/^toggles \([1-9][0-9]*\) twb_tb\.dut\.\(.*\)/    \2 open, \1 clock edges/p' "$out/gate/idle_gates.rpt"

# Compute power at the typical corner for each run, one at a time to keep memory down
declare -A cell_power
for run in "${runs[@]}"; do
  echo "power of the $run run"
  mkdir -p "$out/$run"
  log=$out/$run/power.log
  status=0
  POWER_SRAMS=$((9 + ${PIPES:-2})) POWER_DEF=$layout POWER_VCD=$out/gate/$run.vcd POWER_SPEF=$spef \
    POWER_SCOPE=twb_tb/dut POWER_OUT=$out/$run openroad -no_init -exit power/power.tcl > "$log" 2>&1 || status=$?
  grep '^POWER ERROR' "$log" || true
  [[ $status -eq 0 ]] || fail "the power analysis of the $run run exited with $status, see $log"
  grep -q '^POWER standard_cells' "$log" || fail "power of the $run run, see $log"
  grep '^core clock\|^parasitics' "$log" | sed 's/^/  /'
  share=$(sed -n 's/^POWER annotated .*(\([0-9.]*\)%)$/\1/p' "$log")
  macro=$(awk '$2 == "group" && $3 == "Macro" { print $4 }' "$log")
  cell_power[$run]=$(awk '$2 == "standard_cells" { print $3 }' "$log")
  printf '  %-9s annotated %s%%, total %s W, SRAMs %s W, standard cells %s W\n' "$run" "$share" \
    "$(awk '$2 == "group" && $3 == "Total" { print $4 }' "$log")" "$macro" "${cell_power[$run]}"
done

# Judge the ratio and the sustained power
ratio=$(awk -v idle="${cell_power[idle]}" -v full="${cell_power[workload]}" \
  'BEGIN { printf "%.2f", 100 * idle / full }')
echo "idle to full standard-cell power: ${cell_power[idle]} W / ${cell_power[workload]} W = $ratio%" \
  "(limit $limit%)"
echo "sustained standard-cell power: ${cell_power[workload]} W (limit $workload_limit W)"
verdict=0
if ! awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "POWER FAIL: the ratio is above $limit%"
  verdict=1
fi
if ! awk -v full="${cell_power[workload]}" -v limit="$workload_limit" 'BEGIN { exit !(full <= limit) }'; then
  echo "POWER FAIL: the sustained power is above $workload_limit W"
  verdict=1
fi
[[ $verdict -eq 0 ]] || exit 1
echo "POWER PASS"
