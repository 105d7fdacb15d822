#!/usr/bin/env bash
# Unit tests
set -uo pipefail

cd "$(dirname "$0")/../.."

# RTL=folder tests another copy of the RTL, OUT=folder builds elsewhere, JOBS=n sets the build jobs
rtl=${RTL:-rtl}
out=${OUT:-build/unit}
units=("$@")
[[ ${#units[@]} -eq 0 ]] && units=(window lanes interp tracking control top proofs)

kit=${PDK_ROOT:?PDK_ROOT must point at the PDK root}/ihp-sg13g2/libs.ref
cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram_512x64=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_256x64=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
sram_256x32=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Refuse to run without the kit models
for model in "${cells[@]}" "$sram_core" "$sram_512x64" "$sram_256x64" "$sram_256x32"; do
  [[ -f "$model" ]] || { echo "missing kit model $model"; exit 1; }
done

passed=0
failed=0
failures=()

report() {
  local name=$1 verdict=$2 detail=$3
  printf '%-48s %-10s %s\n' "$name" "$verdict" "$detail"
  if [[ "$verdict" == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# build NAME OBJ TOP [VERILATOR ARGUMENTS...]
build() {
  local name=$1 obj=$2 top=$3
  shift 3
  mkdir -p "$(dirname "$obj")"
  if verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$top" --Mdir "$obj" -o "$top" "$@" > "$obj.log" 2>&1; then
    return 0
  fi
  report "$name" "NOT BUILT" "see $obj.log: $(grep -m 1 '%Error' "$obj.log")"
  return 1
}

# check NAME LOG PATTERN COMMAND...
# A run passes when it exits cleanly and prints its pass line.
check() {
  local name=$1 log=$2 pattern=$3
  shift 3
  local start=$SECONDS
  timeout 600 "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [[ $status -eq 0 ]] && grep -q -E "$pattern" "$log" && ! grep -q -E '%Error|%Fatal' "$log"; then
    report "$name" PASS "${seconds} s"
  else
    local first
    first=$(grep -m 1 -E 'ERROR|FAIL|%Error|%Fatal' "$log" | sed 's/^ *//' | cut -c1-110)
    report "$name" FAIL "${seconds} s, see $log: ${first:-exit status $status}"
  fi
}

# Frame parser and window buffer
test_window() {
  local dir=$out/window
  for pipes in 2 3; do
    local obj=$dir/obj_pipes$pipes
    echo "window: building with PIPES=$pipes"
    build "window PIPES=$pipes" "$obj" tb_window -GPIPES=$pipes -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      "${cells[@]}" "$rtl/clock_gate.sv" "$rtl/frame_parser.sv" "$rtl/window_write_queue.sv" \
      "$rtl/window_buffer.sv" "$rtl/sram_512x64.sv" "$sram_512x64" "$sram_core" tests/unit/window/tb_window.sv \
      || continue
    check "window PIPES=$pipes" "$dir/pipes$pipes.log" '^PASS$' "$obj/tb_window"
  done
}

# Lanes, elastic buffers and deskew
test_lanes() {
  local dir=$out/lanes
  local obj=$dir/obj
  echo "lanes: building"
  build lanes "$obj" tb_lanes --timescale 1ns/1fs -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    "${cells[@]}" "$rtl/sync_2ff.sv" "$rtl/clock_gate.sv" "$rtl/reset_sync.sv" "$rtl/lane_rx.sv" \
    "$rtl/elastic_buffer.sv" "$rtl/deskew_fifo.sv" "$rtl/deskew.sv" tests/unit/lanes/tb_lanes.sv || return

  # Lane reset near a core edge, clock stop, core reset and slip
  for seed in 1 2 3 4; do
    for meta in 0 1 2; do
      for pulse in 1000 30000; do
        check "lanes seed $seed meta $meta pulse ${pulse} ps" "$dir/seed${seed}_meta${meta}_pulse$pulse.log" \
          '^BENCH PASS' "$obj/tb_lanes" +seed=$seed +meta=$meta +pulse_ps=$pulse
      done
    done
  done

  # Overflows merged within one handshake while the core clock is stopped
  for seed in 1 2 3; do
    check "lanes overflow merge seed $seed" "$dir/merge_seed$seed.log" '^BENCH PASS' "$obj/tb_lanes" +merge=1 +seed=$seed
  done

  # Lane reset after one overflow, with the lane-up flag resolving a cycle after the overflow toggle
  for seed in 1 2 3; do
    check "lanes reset after overflow seed $seed" "$dir/reset_overflow_seed$seed.log" '^BENCH PASS' "$obj/tb_lanes" \
      +reset_overflow=1 +seed=$seed
  done

  # Flush that splits a marker, at the closest marker spacing and a wider one
  for period in 64 100; do
    for seed in 1 2 3; do
      check "lanes split marker seed $seed period $period" "$dir/split_seed${seed}_period$period.log" \
        '^BENCH PASS' "$obj/tb_lanes" +split=1 +seed=$seed +marker_period=$period
    done
    for skew in 10,0,4,19 0,2,4,6 0,3,6,24 24,0,0,24; do
      check "lanes split marker skew $skew period $period" "$dir/split_skew${skew//,/_}_period$period.log" \
        '^BENCH PASS' "$obj/tb_lanes" +split=1 +seed=1 +marker_period=$period +skew=$skew
    done
  done
}

# Interpolator pipeline
test_interp() {
  local dir=$out/interp
  for pipes_pipe in 2:0 2:1 3:0 3:1 3:2; do
    local pipes=${pipes_pipe%:*}
    local pipe=${pipes_pipe#*:}
    local obj=$dir/obj_pipes${pipes}_pipe$pipe
    echo "interp: building with PIPES=$pipes PIPE=$pipe"
    build "interp PIPES=$pipes PIPE=$pipe" "$obj" tb_interp -GPIPES=$pipes -GPIPE=$pipe -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD "${cells[@]}" "$rtl/clock_gate.sv" "$rtl/interp_pipe.sv" "$rtl/interp_carrier.sv" \
      "$rtl/interp_scheduler.sv" "$rtl/interp_fetch.sv" "$rtl/interp_farrow.sv" "$rtl/interp_rotator.sv" \
      "$rtl/sram_256x32.sv" "$sram_256x32" "$sram_core" tests/unit/interp/tb_interp.sv || continue
    for test in basic lead events storm fast shared; do
      check "interp PIPES=$pipes PIPE=$pipe $test" "$dir/pipes${pipes}_pipe${pipe}_$test.log" '^PASS ' \
        "$obj/tb_interp" +test=$test
    done
  done

  # One carrier's pointers against a cycle model, through catch-ups and stops
  local obj=$dir/obj_carrier
  echo "interp: building the carrier bench"
  build "interp carrier" "$obj" tb_carrier -Wno-UNOPTFLAT -Wno-TIMESCALEMOD "${cells[@]}" "$rtl/clock_gate.sv" \
    "$rtl/interp_carrier.sv" tests/unit/interp/tb_carrier.sv || return
  for seed in 1 2 3; do
    check "interp carrier seed $seed" "$dir/carrier_seed$seed.log" '^carrier: PASS' "$obj/tb_carrier" \
      +verilator+seed+$seed
  done
}

# Tracking loop against the reference vectors
test_tracking() {
  local dir=$out/tracking
  local obj=$dir/obj
  mkdir -p "$dir"
  echo "tracking: checking the vectors against the model"
  if ! python3 tests/unit/tracking/expected.py "$dir/tracking_rows.txt"; then
    report tracking "NOT BUILT" "vector rows disagree with the model"
    return
  fi
  echo "tracking: building"
  build tracking "$obj" tb_tracking -Wno-UNOPTFLAT -Wno-TIMESCALEMOD "${cells[@]}" "$rtl/clock_gate.sv" \
    "$rtl/tracking_loop.sv" "$rtl/tracking_queue.sv" "$rtl/sram_256x64.sv" "$sram_256x64" "$sram_core" \
    tests/unit/tracking/tb_tracking.sv || return
  check "tracking vectors" "$dir/vectors.log" '^tracking: PASS' "$obj/tb_tracking" +rows="$dir/tracking_rows.txt"
}

# Whole block, open-loop Doppler writes on every carrier
test_top() {
  local dir=$out/top
  local obj=$dir/obj
  echo "top: building"
  build top "$obj" tb_open_loop --timescale 1ns/1ps -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "${cells[@]}" "$sram_core" "$sram_512x64" "$sram_256x64" "$sram_256x32" "$rtl"/*.sv \
    tests/unit/top/tb_open_loop.sv || return
  check "top open loop" "$dir/open_loop.log" '^BENCH PASS' "$obj/tb_open_loop"

  # Root clock gates against their drain counts, and closed while idle
  local gates_obj=$dir/obj_root_gates
  echo "top: building the root gate bench"
  build "top root gates" "$gates_obj" tb_root_gates --timescale 1ns/1ps -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY "${cells[@]}" "$sram_core" "$sram_512x64" "$sram_256x64" "$sram_256x32" "$rtl"/*.sv \
    tests/unit/top/tb_root_gates.sv || return
  check "top root gates" "$dir/root_gates.log" '^BENCH PASS' "$gates_obj/tb_root_gates"

  # Gap record with KP held inside the gap and at its end
  local gap_obj=$dir/obj_gap_hold
  echo "top: building the gap record bench"
  build "top gap hold" "$gap_obj" tb_gap_hold --timescale 1ns/1ps -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "${cells[@]}" "$sram_core" "$sram_512x64" "$sram_256x64" "$sram_256x32" "$rtl"/*.sv \
    tests/unit/top/tb_gap_hold.sv || return
  check "top gap hold" "$dir/gap_hold.log" '^BENCH PASS' "$gap_obj/tb_gap_hold"
}

# Changes that no bench can see, proved equal to the RTL
test_proofs() {
  local dir=$out/proofs
  mkdir -p "$dir"
  local zero_test="if (error_shifted[41:31] == '0 ||"

  # Bit 41 of the error's zero test, which the widths of its operands make redundant
  echo "proofs: tracking loop, bit 41 of the error's zero test held at 0"
  check "proof error zero test bit 41" "$dir/error_bit41.log" '^MUTANT EQUIVALENT$' \
    tools/mutant_equivalence.sh --out "$dir/error_bit41" tracking_loop rtl/tracking_loop.sv "$zero_test" \
    "if ({1'b0, error_shifted[40:31]} == '0 ||"

  # Bit 40 of the same test, which matters, so the proof must find the difference. The equivalence
  # checker's search for a differing trace is not repeatable: on the same inputs, 2 of 10 runs at one
  # thread and 1 of 3 at two ended without an answer (unmatched registers, no trace), so up to five
  # attempts are made, each only after one without an answer, and only a found difference passes.
  echo "proofs: tracking loop, bit 40 of the error's zero test held at 0"
  check "proof error zero test bit 40 differs" "$dir/error_bit40.log" '^MUTANT DIFFERS$' \
    bash -c 'for attempt in 1 2 3 4 5; do tools/mutant_equivalence.sh "$@"; status=$?; [[ $status -eq 2 ]] || break;
      echo "no answer in attempt $attempt"; done; [[ $status -eq 1 ]]' differs --out "$dir/error_bit40" tracking_loop \
    rtl/tracking_loop.sv "$zero_test" "if ({error_shifted[41], 1'b0, error_shifted[39:31]} == '0 ||"
}

# APB bridge and register file
test_control() {
  local dir=$out/control
  local obj=$dir/obj
  echo "control: building"
  build control "$obj" tb_control --x-initial-edge -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Itests/unit/control "${cells[@]}" "$rtl/apb_bridge.sv" "$rtl/reg_file.sv" "$rtl/reg_counter.sv" \
    "$rtl/reg_start_check.sv" "$rtl/clock_gate.sv" "$rtl/tracking_loop.sv" "$rtl/tracking_queue.sv" \
    "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/sram_256x64.sv" "$sram_256x64" "$sram_core" \
    tests/unit/control/tb_table_model.sv tests/unit/control/tb_control.sv || return
  for seed in 1 2 3; do
    check "control seed $seed" "$dir/seed$seed.log" '^control: PASS' "$obj/tb_control" +verilator+seed+$seed
  done

  # Core reset at a pclk edge that the bridge's registers capture apart, and at a read's answer
  for test in core_reset_capture core_reset_answer; do
    check "control ${test//_/ }" "$dir/$test.log" "^control ${test//_/ }: PASS" "$obj/tb_control" +test=$test
  done
}

# Run the chosen units
for unit in "${units[@]}"; do
  case $unit in
    window | lanes | interp | tracking | control | top | proofs) "test_$unit" ;;
    *) report "$unit" "NOT BUILT" "no such unit" ;;
  esac
done

echo "unit tests: $passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
