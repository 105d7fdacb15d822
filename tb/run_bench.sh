#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail

cd "$(dirname "$0")/.."

# Runs, one plusargs entry each. An entry with +pipes=N runs on a bench built with N pipelines, and
# +carrier=N moves track_late or track_early_long to that carrier's pipeline slot.
runs=(
  "+test=workload"
  "+test=idle"
  "+test=ppm_skew"
  "+test=same_grid"
  "+test=read_lead"
  "+test=gap"
  "+test=reset_lane"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=apb_errors"
  "+test=tracking"
  "+test=late_wrap"
  "+test=retry_bank"
  "+test=track_settle"
  "+test=fast_shared"
  "+test=fast_start +pipes=3 +watchdog_us=2000"
  "+test=track_late"
  "+test=track_early"
  "+test=track_early_long"
  "+test=track_again"
  "+test=track_late +carrier=2"
  "+test=track_early_long +carrier=10"
  "+test=track_early_long +carrier=11"
  "+test=stale_after_move"
  "+test=stale_after_drift"
  "+test=seat_before_start"
  "+test=start_beside_fast +pipes=3"
  "+test=move_underruns"
  "+test=move_into_gap"
  "+test=move_into_gap +pipes=3"
)

if [[ "${1:-}" == "--list" ]]; then
  printf '['
  for i in "${!runs[@]}"; do
    [[ $i -gt 0 ]] && printf ', '
    printf '"%s"' "${runs[$i]}"
  done
  printf ']\n'
  exit 0
fi

out=${BENCH_OUT:-build/bench}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK root}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Kit models for the cells and SRAM macros that the RTL instantiates
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  [[ -f "$model" ]] || { echo "missing kit model $model"; exit 1; }
done

# Name suffix of a build: none at the design's own pipeline count (2), else -pipesN
suffix_of() {
  [[ "$1" == 2 ]] || echo "-pipes$1"
}

# Pipeline count that a run asks for with +pipes=N, else the design's own
pipes_of() {
  local pipes
  pipes=$(sed -n 's/.*+pipes=\([0-9]\).*/\1/p' <<< "$1")
  echo "${pipes:-2}"
}

# Program that runs one entry of the list
if [[ "${1:-}" == "--program" ]]; then
  echo "$out/obj$(suffix_of "$(pipes_of "${2:?--program needs a run entry}")")/bench"
  exit 0
fi

# Build once for each pipeline count in the list
counts=$(for args in "${runs[@]}"; do pipes_of "$args"; done | sort -u)
if [[ "${1:-}" != "--no-build" ]]; then
  for pipes in $counts; do
    folder="$out/obj$(suffix_of "$pipes")"
    log="$out/build$(suffix_of "$pipes").log"
    defines=()
    [[ "$pipes" == 2 ]] || defines=("-DBENCH_PIPES=$pipes")
    echo "building the testbench with $pipes pipelines in $folder"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
      --top-module twb_tb --prefix Vbench -o bench --Mdir "$folder" -j "${BENCH_JOBS:-4}" \
      --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${models[@]}" rtl/*.sv tb/twb_tb_pkg.sv tb/twb_tb.sv > "$log" 2>&1 || {
        grep -m 5 '%Error' "$log" || tail -5 "$log"
        echo "testbench build failed, see $log"
        exit 1
      }
  done
fi
if [[ "${1:-}" == "--build-only" ]]; then
  exit 0
fi

# Run each entry with the core period last
failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "${args#+}" | sed 's/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_,=-]/_}.log"
  # shellcheck disable=SC2086
  "$out/obj$(suffix_of "$(pipes_of "$args")")/bench" +verilator+seed+1 $args +period_ns=8 > "$log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  total=$(echo "$total + ${seconds:-0}" | bc)
  printf '%-22s %s  %6s s  %s\n' "$name" "$verdict" "${seconds:-?}" "$figures"
done
echo "total cpu ${total} s"

if [[ $failed -ne 0 ]]; then
  echo "$failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
