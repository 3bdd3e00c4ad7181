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

# Registers and memories start unknown. The bench fails a run in which a ready, a valid, pe_cfg_done,
# pe_cfg_drop or pc_sw_idle is unknown at any sample after reset has acted.
status=0
for test in "${tests[@]}"; do
  log=$out_dir/$test.log
  poppy sim -f "$out_dir/files.f" --top hvn_tb --threads 4 --build-threads 4 \
    +test="$test" +period_ns=0.8 > "$log" 2>&1
  result=$?
  last=$(grep -v '^poppy: warning\|: warning: ' "$log" | tail -1)
  if [ "$result" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "$test: FAIL in four states (exit $result, see $log)"
    grep -m 5 'BENCH FAIL\|%Error\|error:' "$log"
    status=1
  else
    echo "$test: pass in four states"
  fi
done
exit $status
