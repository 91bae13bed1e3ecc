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
failures=()

# One step: NAME COMMAND...; its output goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only on its own verdict line
signoff_step() {
  local config=$1
  shift
  signoff run "$config" "$@" || return 1
}

# Tools
for tool in signoff verilator yosys openroad python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL  tool $tool is not installed"; exit 1; }
done

# Reference model and its vectors
step model_tests python3 -m unittest discover -s model -p 'test_*.py'
step model_vectors python3 model/gen_vectors.py --check

# Testbench and mutants at both levels
step signoff_top_function signoff_step signoff/dpoa_top.toml --only lock,design,bench,mutants
step signoff_adapter_function signoff_step signoff/dpoa_adapter.toml --only lock,design,bench,mutants

# Sizing parameter at the other accepted values
step streams_check bash scripts/streams_check.sh 2 3

# Partition through global placement, the top's netlist and the floorplan check
step flow_place make ci-place NUM_CORES="$NUM_CORES"
step flow_abstract make abstract-dpoa_adapter NUM_CORES="$NUM_CORES"

# Constraints of every level before routing
step early_adapter signoff_step signoff/dpoa_adapter.toml --early build/dpoa_adapter/4_place_global.odb
step early_top signoff_step signoff/dpoa_top.toml --early build/dpoa_top/1_synth.v

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
