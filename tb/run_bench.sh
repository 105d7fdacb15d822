#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail

cd "$(dirname "$0")/.."

# Runs, one plusargs entry each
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
  "+test=track_late"
  "+test=track_early"
  "+test=track_early_long"
  "+test=track_again"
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

# Build once
if [[ "${1:-}" != "--no-build" ]]; then
  echo "building the testbench in $out"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module twb_tb --prefix Vbench -o bench --Mdir "$out/obj" -j "${BENCH_JOBS:-4}" \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${models[@]}" rtl/*.sv tb/twb_tb_pkg.sv tb/twb_tb.sv > "$out/build.log" 2>&1 || {
      grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
      echo "testbench build failed, see $out/build.log"
      exit 1
    }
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
  "$out/obj/bench" +verilator+seed+1 $args +period_ns=8 > "$log" 2>&1 || true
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
