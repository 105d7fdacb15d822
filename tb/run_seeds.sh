#!/usr/bin/env bash
# Testbench runs at several seeds
set -uo pipefail

cd "$(dirname "$0")/.."

seeds=${BENCH_SEEDS:-"1 2 3 4 5 6 7 8"}
out=${BENCH_OUT:-build/bench-seeds}
export BENCH_OUT=$out

# Build once, and take the run list from the bench script
tb/run_bench.sh --build-only || exit 1
list=$(tb/run_bench.sh --list)
mapfile -t runs < <(echo "$list" | tr -d '[]' | sed 's/", "/\n/g; s/"//g')
if [[ ${#runs[@]} -eq 0 || -z "${runs[0]}" ]]; then
  echo "no runs in the bench script's list: $list"
  exit 1
fi

# Run each entry at each seed, the core period last as in the bench script
failed=()
total=0
for args in "${runs[@]}"; do
  for seed in $seeds; do
    name="$(echo "${args#+}" | sed 's/ +/,/g'),seed=$seed"
    log="$out/${name//[^A-Za-z0-9_,=-]/_}.log"
    program=$(tb/run_bench.sh --program "$args")
    # shellcheck disable=SC2086
    timeout 600 "$program" +verilator+seed+1 $args +seed="$seed" +period_ns=8 > "$log" 2>&1
    status=$?
    last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
    if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
      verdict=PASS
      detail=$(grep '^FIGURE latency_cycles' "$log" | sed 's/^FIGURE //' || true)
    else
      verdict=FAIL
      detail=$(grep -m 1 -E 'ERROR|%Error|%Fatal|BENCH FAIL' "$log" || echo "exit status $status, last line: $last")
      failed+=("$name: $detail")
    fi
    total=$((total + 1))
    printf '%-32s %s  %s\n' "$name" "$verdict" "$detail"
  done
done

if [[ ${#failed[@]} -ne 0 ]]; then
  echo "${#failed[@]} of $total runs failed:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "all $total runs passed"
