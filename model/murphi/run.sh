#!/bin/bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
threads=4
limit=300
failed=0

mkdir -p "$out"

# Refuse to report success when the checker cannot run
for tool in rumur "${CC:-cc}" timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (the checker is the Debian package rumur)"
    exit 1
  fi
done

# check NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass" or a piece of the error message that the model must stop with.
check() {
  local name=$1 model=$2 expected=$3
  shift 3
  local source=$out/$name.m
  local log=$out/$name.log

  # Set the constants of this run
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: $model.m has no constant $key"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  echo "$name: generating and compiling ($model.m${*:+ with $*})"
  if ! rumur --threads $threads --deadlock-detection stuck --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker, see $out/$name.gen.log"
    failed=$((failed + 1))
    return
  fi
  if ! "${CC:-cc}" -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the checker did not compile, see $out/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  if [ "$expected" = pass ]; then
    echo "$name: checking"
  else
    echo "$name: checking, expecting a counterexample (\"$expected\")"
  fi
  local start=$SECONDS
  timeout $limit "$out/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  local message
  message=$(grep -v 'states explored' "$log" | awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: still running after $limit s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: ${states:-?} states in $seconds s"
    else
      echo "FAIL $name: ${message:-exit status $status}, trace in $log"
      failed=$((failed + 1))
    fi
  else
    if [ $status -eq 1 ] && [[ "$message" == *"$expected"* ]]; then
      echo "PASS $name: counterexample as expected (\"$message\") after ${states:-?} states in $seconds s"
    else
      echo "FAIL $name: expected \"$expected\" but got \"${message:-exit status $status}\", see $log"
      failed=$((failed + 1))
    fi
  fi
}

# Lanes, elastic buffers and deskew
check lanes lanes pass
check lanes_marker_spacing lanes "different far-end columns" FAULTS=1 ALIGN_MIN=6
check lanes_marker_livelock lanes "follow every fault" FAULTS=1 ALIGN_MIN=7 ALIGN_MAX=7
check lanes_overflow_keeps_words lanes "different far-end columns" FAULTS=1 OVERFLOW_DISCARD=false
check lanes_reset_missed lanes "stale elastic-buffer word" FAULTS=1 READ_RESET_ASYNC=false
check lanes_reset_restart lanes "overwritten before the core read it" FAULTS=1 READ_RESET_ASYNC=false RESET_EDGES=2
check lanes_toggle_cleared lanes "overflow that never happened" TOGGLE_KEPT=false

# Show that the recovery bounds of the lane model are tight
check lanes_marker_bound lanes "follow every fault" FAULTS=1 MARKER_BOUND=2
check lanes_overflow_bound lanes "too many deskew FIFO overflows" FAULTS=1 DESKEW_OVERFLOWS=1

# Window buffer ring and fetch pipelines
check ring ring pass
check ring_naive_wp ring "another lap" NAIVE_WP=true EXACT_PROBE=false
check ring_overrun_passed ring "another lap" DROP_TO_GAP=false
check ring_retry_holds_bank ring "waited too long" VALID_READS_ONLY=false QUEUE=2 GAP_MAX=1 LEAD=4

# Write register and grant test
check ring_direct_write ring pass REGISTERED_WRITE=false LOOKAHEAD_GRANT=false WAIT_MAX=9
check ring_grant_current_read ring "read and written in one cycle" LOOKAHEAD_GRANT=false
check ring_lookahead_direct_write ring "read and written in one cycle" REGISTERED_WRITE=false
check ring_grant_any_read ring "waited too long" GRANT_ANY_READ=true QUEUE=2 GAP_MAX=1 LEAD=4

# Grant against the chosen carrier, with either read rule, and with the ready flag of the RTL
check ring_chosen_grant ring "waited too long" CHOSEN_GRANT=true QUEUE=2 GAP_MAX=1 LEAD=4
check ring_chosen_grant_retry_reads ring "waited too long" CHOSEN_GRANT=true VALID_READS_ONLY=false QUEUE=2 GAP_MAX=1 LEAD=4
check ring_ready_grant ring pass CHOSEN_GRANT=true READY_GRANT=true QUEUE=2 GAP_MAX=1 LEAD=4

if [ $failed -ne 0 ]; then
  echo "model: $failed check(s) failed"
  exit 1
fi
echo "model: all checks passed"
