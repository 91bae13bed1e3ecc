#!/bin/bash
# ============================================================================
# reset_xsim.sh : four-state reset check of the gate netlists
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/reset_xsim.sh [--top NETLIST] [--adapter NETLIST] [--work DIR]

Simulates dpoa_top with its four dpoa_adapter instances in Icarus Verilog from
an all-unknown start through three reset sequences (both resets, core reset
alone, APB reset alone) and checks that the control outputs are known once
each reset has acted.

  --top NETLIST      top netlist   (default build/dpoa_top/1_synth.v)
  --adapter NETLIST  partition netlist (default build/dpoa_adapter/1_synth.v)
  --work DIR         scratch folder (default build/checks/reset_xsim)

Exit status 0 only when every check passes.
EOF
}

top=build/dpoa_top/1_synth.v
adapter=build/dpoa_adapter/1_synth.v
work=build/checks/reset_xsim

while [ $# -gt 0 ]; do
  case $1 in
    --top)      top=$2; shift 2 ;;
    --adapter)  adapter=$2; shift 2 ;;
    --work)     work=$2; shift 2 ;;
    -h|--help)  usage; exit 0 ;;
    *)          usage >&2; echo "FAIL: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: $*" >&2
  echo "RESET_XSIM FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs and tools
# ---------------------------------------------------------------------------
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
memory_model=tb/models/fakeregfile_128x64.sv
bench=tb/reset_xsim_tb.sv

for file in "$top" "$adapter" "$memory_model" "$bench"; do
  [ -s "$file" ] || fail "missing file $file"
done
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
grep -q "^module dpoa_top\b" "$top" || fail "$top holds no module dpoa_top"
grep -q "^module dpoa_adapter\b" "$adapter" || fail "$adapter holds no module dpoa_adapter"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit ships RVT models only.  The LVT and SLVT cells have the same
# functions, so their models are the RVT files with the module names renamed.
rm -rf "$work"
mkdir -p "$work/cells"
for group in AO INVBUF OA SIMPLE SEQ; do
  source_file=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
  [ -n "$source_file" ] || fail "no $group RVT model in $cell_dir"
  cp "$source_file" "$work/cells/${group}_R.v"
  for flavour in L SL; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavour/" "$source_file" \
      > "$work/cells/${group}_$flavour.v"
  done
done

# Every cell of both netlists must have a model
missing=$(cat "$top" "$adapter" \
  | grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\b' | awk '{print $1}' | sort -u \
  | while read -r cell; do
      grep -q "^module $cell\b" "$work"/cells/*.v || echo "$cell"
    done)
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
echo "top      $top"
echo "adapter  $adapter"
start=$SECONDS

# Icarus reports every edge-sensitive ifnone path of the kit models as
# unsupported. Those paths only carry delays, so the notes stay in the log.
iverilog -g2012 -o "$work/bench.vvp" -s reset_xsim_tb \
  "$bench" "$top" "$adapter" "$memory_model" "$work"/cells/*.v \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "build, see $work/build.log"; }
grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log" | grep -i "error\|warning" \
  && fail "build warnings, see $work/build.log"

vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || true
sed -n '/^check /,/^RESET_XSIM/p' "$work/run.log"
echo "run time $((SECONDS - start)) s, log $work/run.log"

grep -qx "RESET_XSIM PASS" "$work/run.log" && exit 0
grep -q "^RESET_XSIM FAIL" "$work/run.log" || fail "the bench ended without a verdict, see $work/run.log"
exit 1
