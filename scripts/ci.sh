#!/bin/bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-4}
export TMPDIR=/tmp
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
open_count=0
failures=()
open_items=()

# One step: NAME COMMAND...; its output goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  elif [ "$status" -eq 3 ]; then
    open_count=$((open_count + 1))
    open_items+=("$name")
    echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending:"
    grep -E '^(FAIL|ERROR|OPEN) ' "$log_dir/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only on its own verdict line. A verdict with open
# items, each failure standing in signoff/pending, returns 3.
signoff_step() {
  local config=$1
  shift
  local output
  output=$(signoff run "$config" "$@")
  local status=$?
  printf '%s\n' "$output"
  [ "$status" -eq 0 ] || return 1
  if printf '%s\n' "$output" | tail -n 1 | grep -qE '^SIGNOFF (OPEN|PARTIAL .*; open: )'; then
    return 3
  fi
  return 0
}

# Tools
for tool in signoff verilator yosys openroad python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL  tool $tool is not installed"; exit 1; }
done

# Reference model and its vectors
step model_tests python3 -m unittest discover -s model -p 'test_*.py'
step model_vectors python3 model/gen_vectors.py --check

# Testbench and mutants at both levels
step signoff_top_function signoff_step signoff/dpoa_top.toml --only lock,design,bench,coverage,mutants
step signoff_adapter_function signoff_step signoff/dpoa_adapter.toml --only lock,design,bench,coverage,mutants

# Sizing parameter at the other accepted values. A failing run whose key
# stands in signoff/pending is an open item, not a pass: it is printed, and
# the step is counted as open.
streams_start=$SECONDS
if bash scripts/streams_check.sh 2 3 > "$log_dir/streams_check.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS  streams_check ($((SECONDS - streams_start)) s)"
else
  unlisted=0
  keys=$(grep -o 'key [a-z0-9_]*' "$log_dir/streams_check.log" | cut -d' ' -f2)
  [ -n "$keys" ] || unlisted=1
  for key in $keys; do
    grep -q "^$key " signoff/pending || unlisted=1
  done
  if [ "$unlisted" -eq 0 ] && ! grep '^FAIL' "$log_dir/streams_check.log" | grep -vq 'key '; then
    open_count=$((open_count + 1))
    open_items+=($keys)
    echo "OPEN  streams_check ($((SECONDS - streams_start)) s), listed in signoff/pending: $keys"
  else
    failed=$((failed + 1))
    failures+=(streams_check)
    echo "FAIL  streams_check ($((SECONDS - streams_start)) s)"
  fi
  grep -E '^(PASS|FAIL)' "$log_dir/streams_check.log" | sed 's/^/      /'
fi

# Partition through global placement, the top's netlist and the floorplan check
step flow_place make ci-place NUM_CORES="$NUM_CORES"
step flow_abstract make abstract-dpoa_adapter NUM_CORES="$NUM_CORES"

# Constraints of every level before routing
step early_adapter signoff_step signoff/dpoa_adapter.toml --early build/dpoa_adapter/4_place_global.odb
step early_top signoff_step signoff/dpoa_top.toml --early build/dpoa_top/1_synth.v -D adapter_views=build/dpoa_adapter/abstract

# Speed grade 1250: function at its clock, the partition through global
# placement and the constraints of both levels before routing
step signoff_top_1250_function signoff_step signoff/dpoa_top_1250.toml --only lock,design,bench
step flow_place_1250 make ci-place GRADE=1250 NUM_CORES="$NUM_CORES"
step flow_abstract_1250 make abstract-dpoa_adapter GRADE=1250 NUM_CORES="$NUM_CORES"
step early_adapter_1250 signoff_step signoff/dpoa_adapter_1250.toml --early build/grade_1250/dpoa_adapter/4_place_global.odb
step early_top_1250 signoff_step signoff/dpoa_top_1250.toml --early build/grade_1250/dpoa_top/1_synth.v -D adapter_views=build/grade_1250/dpoa_adapter/abstract

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
if [ "$open_count" -ne 0 ]; then
  echo "open, listed in signoff/pending: ${open_items[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
