#!/bin/bash
# ============================================================================
# partition_budgets.sh : partition port delays against their budgets, flat
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/partition_budgets.sh [--grade G] [--top-netlist V] [--top-spef SPEF]
                                    [--adapter-netlist V] [--adapter-spef SPEF] [--out DIR]
                                    [--jobs N] [--check] [--budget GROUP:MODE:CHECK=PS ...]

Measures, in the flat design, the input and output delays that each
dpoa_adapter instance really sees at its ports, counted from the instance's
mean register clock arrival: setup at the slow corner and hold at the fast
corner, in func and shift. Writes budgets.tsv, pins.tsv and summary.txt.
Exits 0 when every figure is written, 1 with --check when a figure exceeds
its budget, and 2 when an input is missing, a session fails or a figure
can't be measured. Each budget is the port delay that the grade's
partition constraints set.

  --grade G             speed grade (default 1125). Another grade takes its
                        constraints and settings from flow/grade_G, and its
                        default inputs and output folder lie under
                        build/grade_G instead of build
  --top-netlist V       default build/dpoa_top/6_final.v
  --top-spef SPEF       default build/dpoa_top/6_final.spef
  --adapter-netlist V   default build/dpoa_adapter/6_final.v
  --adapter-spef SPEF   default build/dpoa_adapter/6_final.spef
  --out DIR             logs, reports and tables (default build/partition_budgets)
  --jobs N              sessions at once, one thread each (default 4, at most 4)
  --check               exit 1 when any margin is negative
  --budget G:M:C=PS     replace the budget of group G, mode M, check C (setup
                        or hold) by PS, for example spine_in:func:setup=300

Groups: rst_n, spine_in, spine_out, lanes, scan_in, scan_out.
EOF
}

grade=1125
top_netlist=
top_spef=
adapter_netlist=
adapter_spef=
out=
jobs=4
check_budgets=0
overrides=()

error() {
  echo "partition_budgets: ERROR: $*" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --grade)           grade=$2; shift 2 ;;
    --top-netlist)     top_netlist=$2; shift 2 ;;
    --top-spef)        top_spef=$2; shift 2 ;;
    --adapter-netlist) adapter_netlist=$2; shift 2 ;;
    --adapter-spef)    adapter_spef=$2; shift 2 ;;
    --out)             out=$2; shift 2 ;;
    --jobs)            jobs=$2; shift 2 ;;
    --check)           check_budgets=1; shift ;;
    --budget)          overrides+=("$2"); shift 2 ;;
    -h|--help)         usage; exit 0 ;;
    *)                 usage; exit 2 ;;
  esac
done

# Speed grade
build=build
flow_dir=flow
if [ "$grade" != 1125 ]; then
  build=build/grade_$grade
  flow_dir=flow/grade_$grade
  [ -d "$flow_dir" ] || error "unknown speed grade $grade, there is no $flow_dir"
fi
top_netlist=${top_netlist:-$build/dpoa_top/6_final.v}
top_spef=${top_spef:-$build/dpoa_top/6_final.spef}
adapter_netlist=${adapter_netlist:-$build/dpoa_adapter/6_final.v}
adapter_spef=${adapter_spef:-$build/dpoa_adapter/6_final.spef}
out=${out:-$build/partition_budgets}

groups="rst_n spine_in spine_out lanes scan_in scan_out"
number='^-?[0-9]+([.][0-9]+)?$'

for file in "$top_netlist" "$top_spef" "$adapter_netlist" "$adapter_spef"; do
  [ -s "$file" ] || error "missing or empty input $file"
done
[[ $jobs =~ ^[1-4]$ ]] || error "--jobs must be 1 to 4"
for override in "${overrides[@]}"; do
  [[ $override =~ ^([a-z_]+):(func|shift):(setup|hold)=(-?[0-9]+([.][0-9]+)?)$ ]] \
    || error "--budget $override is not GROUP:MODE:CHECK=PS"
  [[ " $groups " == *" ${BASH_REMATCH[1]} "* ]] || error "--budget $override: unknown group ${BASH_REMATCH[1]}"
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out/reports"

# ============================================================================
# Sessions
# ============================================================================

# Corner, mode and check of each session pair
sessions=(
  "slow func setup"
  "slow shift setup"
  "slow func hold"
  "slow shift hold"
  "fast func hold"
  "fast shift hold"
)

# Rows that the constraints of both levels time, so they must be measured.
# Scan setup in function mode is a false path at both levels. In shift the
# flops keep their D pin checks, so the spine ports are timed there too.
required_rows=()
for session in "${sessions[@]}"; do
  read -r corner mode check <<<"$session"
  for group in $groups; do
    [[ $mode == func && $check == setup && $group == scan_* ]] && continue
    required_rows+=("$group $mode $check $corner")
  done
done

# The partition alone, then the flat design, for one corner and mode
run_pair() {
  local corner=$1 mode=$2 check=$3
  local tag=${corner}_${mode}_$check
  local begin=$SECONDS
  local code
  env BUDGET_ROLE=partition FLAT_CORNER="$corner" FLAT_MODE="$mode" \
    FLAT_ADAPTER_NETLIST="$adapter_netlist" FLAT_ADAPTER_SPEF="$adapter_spef" \
    BUDGET_CALIBRATION="$out/$tag.calibration.tsv" FLAT_FLOW_DIR="$flow_dir" \
    sta -no_init -no_splash -threads 1 -exit scripts/partition_budgets.tcl \
    > "$out/$tag.partition.log" 2>&1
  code=$?
  if [ "$code" = 0 ]; then
    env BUDGET_ROLE=flat FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_CHECKS="$check" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
      FLAT_ADAPTER_NETLIST="$adapter_netlist" FLAT_ADAPTER_SPEF="$adapter_spef" \
      FLAT_REPORTS="$out/reports" BUDGET_CALIBRATION="$out/$tag.calibration.tsv" \
      BUDGET_RESULTS="$out/$tag.results.tsv" FLAT_FLOW_DIR="$flow_dir" \
      sta -no_init -no_splash -threads 1 -exit scripts/partition_budgets.tcl \
      > "$out/$tag.flat.log" 2>&1
    code=$?
  fi
  echo "$code $((SECONDS - begin))" > "$out/$tag.status"
}

start=$SECONDS
running=0
for session in "${sessions[@]}"; do
  read -r corner mode check <<<"$session"
  run_pair "$corner" "$mode" "$check" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

for session in "${sessions[@]}"; do
  read -r corner mode check <<<"$session"
  tag=${corner}_${mode}_$check
  [ -s "$out/$tag.status" ] || error "$corner $mode: the sessions left no status"
  read -r code seconds < "$out/$tag.status"
  if [ "$code" != 0 ]; then
    for log in "$out/$tag.partition.log" "$out/$tag.flat.log"; do
      [ -f "$log" ] && grep -m3 -i 'error' "$log" >&2
    done
    error "$corner $mode: sta exited with $code, see $out/$tag.*.log"
  fi
  grep -q "^done $corner $mode\$" "$out/$tag.partition.log" || error "$corner $mode: the partition session did not finish"
  grep -q "^done $corner $mode\$" "$out/$tag.flat.log" || error "$corner $mode: the flat session did not finish"
  [ "$(tail -n1 "$out/$tag.calibration.tsv")" = done ] || error "$corner $mode: incomplete calibration"
  [ "$(tail -n1 "$out/$tag.results.tsv")" = done ] || error "$corner $mode: incomplete results"
done

# ============================================================================
# Tables
# ============================================================================

# Every pin's figure, one file
{
  printf 'mode\tcorner\tcheck\tinstance\tgroup\tport\tstatus\tfigure_ps\n'
  for session in "${sessions[@]}"; do
    read -r corner mode check <<<"$session"
    awk -F'\t' -v mode="$mode" -v corner="$corner" -v check="$check" -v number="$number" '
      $1 == "pin" && NF == 5 && $5 ~ number { printf "%s\t%s\t%s\t%s\t%s\t%s\tmeasured\t%s\n", mode, corner, check, $2, $3, $4, $5; next }
      ($1 == "unconstrained" || $1 == "constant") && NF == 4 { printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t-\n", mode, corner, check, $2, $3, $4, $1; next }
      $1 == "mean" || $1 == "done" { next }
      { print "unreadable line " NR ": " $0 > "/dev/stderr"; exit 2 }
    ' "$out/${corner}_${mode}_$check.results.tsv" || error "$corner $mode: unreadable results"
  done
} > "$out/pins.tsv" || exit 2

# Worst pin of each group and instance against its budget
override_list=$(printf '%s\n' "${overrides[@]+"${overrides[@]}"}")
{
  printf 'group\tmode\tcorner\tcheck\tinstance\tworst_pin\tfigure_ps\tbudget_ps\tmargin_ps\n'
  for session in "${sessions[@]}"; do
    read -r corner mode check <<<"$session"
    tag=${corner}_${mode}_$check
    awk -F'\t' -v OFS='\t' -v mode="$mode" -v corner="$corner" -v check="$check" \
        -v groups="$groups" -v overrides="$override_list" -v number="$number" '
      FNR == 1 { file++ }
      file == 1 && $1 == "budget" {
        if (NF != 4 || $3 !~ number || $4 !~ number) { print "bad budget line: " $0 > "/dev/stderr"; exit 2 }
        budget[$2] = (check == "setup") ? $3 : $4
        next
      }
      file == 2 && $1 == "pin" {
        key = $3 SUBSEP $2
        if (!(key in worst) || (check == "setup" ? $5 + 0 > worst[key] : $5 + 0 < worst[key])) {
          worst[key] = $5 + 0; where[key] = $4
        }
        next
      }
      file == 2 && $1 == "mean" { instances[++instance_count] = $2 }
      END {
        split(overrides, list, "\n")
        for (i in list) {
          if (split(list[i], part, /[:=]/) == 4 && part[2] == mode && part[3] == check) budget[part[1]] = part[4]
        }
        count = split(groups, names, " ")
        for (g = 1; g <= count; g++) {
          for (i = 1; i <= instance_count; i++) {
            instance = instances[i]
            key = names[g] SUBSEP instance
            if (!(key in worst)) continue
            if (!(names[g] in budget)) { print "no budget for " names[g] > "/dev/stderr"; exit 2 }
            margin = (check == "setup") ? budget[names[g]] - worst[key] : worst[key] - budget[names[g]]
            printf "%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\n", names[g], mode, corner, check, instance, where[key], worst[key], budget[names[g]], margin
          }
        }
      }
    ' "$out/$tag.calibration.tsv" "$out/$tag.results.tsv" || error "$corner $mode: budgets could not be tabled"
  done
} > "$out/budgets.tsv" || exit 2

# Every required row, for each of the four instances
for row in "${required_rows[@]}"; do
  read -r group mode check corner <<<"$row"
  found=$(awk -F'\t' -v g="$group" -v m="$mode" -v c="$check" -v k="$corner" '$1 == g && $2 == m && $3 == k && $4 == c && $7 != ""' "$out/budgets.tsv" | wc -l)
  [ "$found" = 4 ] || error "$group $mode $check $corner: measured in $found of 4 instances"
done

# ============================================================================
# Summary
# ============================================================================

status=0
{
  echo "Partition port delays in the flat design"
  echo "top     $top_netlist, $top_spef"
  echo "adapter $adapter_netlist, $adapter_spef"
  echo
  echo "Mean register clock arrival (ps), macros left out"
  printf '%-6s %-6s %10s %10s %10s %10s %10s %14s\n' corner mode alone u_adapter0 u_adapter1 u_adapter2 u_adapter3 "reference"
  for session in "${sessions[@]}"; do
    read -r corner mode check <<<"$session"
    tag=${corner}_${mode}_$check
    awk -F'\t' -v corner="$corner" -v mode="$mode" '
      FNR == 1 { file++ }
      file == 1 && $1 == "value" { value[$2] = $3 }
      file == 2 && $1 == "mean" { mean[$2] = $3 }
      END {
        printf "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f %+6.1f/%+6.1f\n", corner, mode, value["mean"],
          mean["u_adapter0"], mean["u_adapter1"], mean["u_adapter2"], mean["u_adapter3"],
          value["reference_late"] - value["mean"], value["reference_early"] - value["mean"]
      }
    ' "$out/$tag.calibration.tsv" "$out/$tag.results.tsv"
  done
  echo "(reference: the partition session's reference register, late and early, against its mean)"
  echo
  echo "Worst figure of each group (ps), counted from each instance's mean register arrival"
  echo "Setup margin = budget - figure, hold margin = figure - budget"
  printf '%-9s %-5s %-5s %-4s %9s %9s %9s %9s %9s %9s  %s\n' group mode check corner u_adapter0 u_adapter1 u_adapter2 u_adapter3 budget margin "worst pin"
  awk -F'\t' 'NR > 1 {
      key = $1 " " $2 " " $4 " " $3
      if (!(key in order)) { order[key] = ++rows; names[rows] = key }
      figure[key, $5] = $7; budget[key] = $8
      if (!(key in margin) || $9 < margin[key]) { margin[key] = $9; pin[key] = $5 "/" $6 }
    }
    END {
      for (r = 1; r <= rows; r++) {
        key = names[r]; split(key, part, " ")
        printf "%-9s %-5s %-5s %-4s", part[1], part[2], part[3], part[4]
        for (i = 0; i < 4; i++) printf " %9s", figure[key, "u_adapter" i]
        printf " %9.1f %9.1f  %s\n", budget[key], margin[key], pin[key]
      }
    }' "$out/budgets.tsv"
  echo
  echo "Pins without a figure (instances, ports)"
  awk -F'\t' 'NR > 1 && $7 != "measured" {
      key = $1 " " $3 " " $5 " " $7
      if (!((key, $4) in seen)) { seen[key, $4] = 1; instances[key] = instances[key] " " substr($4, 10) }
      if (!((key, $6) in seen)) { seen[key, $6] = 1; ports[key] = ports[key] " " $6 }
    }
    END { for (key in instances) printf "  %-36s u_adapter%s:%s\n", key, substr(instances[key], 2), ports[key] }' "$out/pins.tsv" | sort
  unloaded=$(awk -F'\t' '$1 == "unloaded" { printf " %s", $2 }' "$out/slow_func_setup.calibration.tsv")
  echo "  unloaded inside the partition, never timed:${unloaded:- none}"
} > "$out/summary.txt"

if [ "$check_budgets" = 1 ] && awk -F'\t' 'NR > 1 && $9 < 0 { found = 1 } END { exit !found }' "$out/budgets.tsv"; then
  status=1
fi

cat "$out/summary.txt"
echo
rows=$(awk 'NR > 1' "$out/budgets.tsv" | wc -l)
negative=$(awk -F'\t' 'NR > 1 && $9 < 0' "$out/budgets.tsv" | wc -l)
verdict="$negative of $rows instance rows over budget"
[ "$check_budgets" = 1 ] && verdict="$verdict, $([ "$status" = 0 ] && echo PASS || echo FAIL)"
echo "partition_budgets: $verdict, $((SECONDS - start)) s, tables in $out"
exit "$status"
