#!/usr/bin/env bash
set -uo pipefail

# Usage: four_state_check.sh OUT_DIR TEST... -- SOURCE... [-v LIBRARY]...
out_dir=$1
shift
tests=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tests+=("$1")
  shift
done
shift
mkdir -p "$out_dir"
printf '%s\n' "$@" > "$out_dir/files.f"

# Registers and memories start unknown, and the bench fails a sample after reset in which a ready,
# a valid, pe_cfg_done, pe_cfg_drop or pc_sw_idle is unknown. This check judges those lines, a crash
# and a run that does not finish. Other failures are the two-state runs' to judge, and are only counted.
status=0
for test in "${tests[@]}"; do
  log=$out_dir/$test.log
  poppy sim -f "$out_dir/files.f" --top hvn_tb --threads 4 --build-threads 4 \
    +test="$test" +period_ns=0.8 > "$log" 2>&1
  result=$?
  unknown=$(grep -c 'BENCH FAIL.* is unknown' "$log")
  others=$(grep 'BENCH FAIL' "$log" | grep -vc ' is unknown\|failures$')
  finished=$(grep -cx 'BENCH PASS\|BENCH FAIL .* failures' "$log")
  if [ "$result" -ne 0 ] || [ "$unknown" -ne 0 ] || [ "$finished" -eq 0 ]; then
    echo "$test: FAIL in four states (exit $result, $unknown unknown outputs, see $log)"
    grep -m 5 'is unknown\|%Error\|error:' "$log"
    status=1
  else
    echo "$test: no unknown control output in four states ($others other failures)"
  fi
done
exit $status
