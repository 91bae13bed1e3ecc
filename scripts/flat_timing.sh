#!/bin/bash
# ============================================================================
# flat_timing.sh : flat setup and hold of dpoa_top and its partitions
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [--grade G] [--top-netlist V] [--top-spef SPEF]
                              [--adapter-netlist V] [--adapter-spef SPEF] [--out DIR] [--jobs N]

Times dpoa_top with the netlist of each dpoa_adapter instance in place, one
sta session per corner and mode: setup and hold at the slow corner, hold at
the fast corner, in func and shift. Exits 0 only when no slack is negative,
1 on a violation and 2 when an input is missing or a report can't be read.

  --grade G             speed grade (default 1125). Another grade takes its
                        constraints and settings from flow/grade_G, and its
                        default inputs and output folder lie under
                        build/grade_G instead of build
  --top-netlist V       default build/dpoa_top/6_final.v
  --top-spef SPEF       default build/dpoa_top/6_final.spef
  --adapter-netlist V   default build/dpoa_adapter/6_final.v
  --adapter-spef SPEF   default build/dpoa_adapter/6_final.spef
  --out DIR             logs and reports (default build/flat_timing)
  --jobs N              sessions at once, one thread each (default 4)
EOF
}

grade=1125
top_netlist=
top_spef=
adapter_netlist=
adapter_spef=
out=
jobs=4

while [ $# -gt 0 ]; do
  case "$1" in
    --grade)           grade=$2; shift 2 ;;
    --top-netlist)     top_netlist=$2; shift 2 ;;
    --top-spef)        top_spef=$2; shift 2 ;;
    --adapter-netlist) adapter_netlist=$2; shift 2 ;;
    --adapter-spef)    adapter_spef=$2; shift 2 ;;
    --out)             out=$2; shift 2 ;;
    --jobs)            jobs=$2; shift 2 ;;
    -h|--help)         usage; exit 0 ;;
    *)                 usage; exit 2 ;;
  esac
done

error() {
  echo "flat_timing: ERROR: $*" >&2
  exit 2
}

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
out=${out:-$build/flat_timing}

for file in "$top_netlist" "$top_spef" "$adapter_netlist" "$adapter_spef"; do
  [ -s "$file" ] || error "missing or empty input $file"
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || error "--jobs must be 1 to 4"

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Sessions
# ============================================================================

# corner, mode and checks of each session
sessions=(
  "slow func setup hold"
  "slow shift setup hold"
  "fast func hold"
  "fast shift hold"
)

start=$SECONDS
running=0
for session in "${sessions[@]}"; do
  read -r corner mode checks <<<"$session"
  (
    begin=$SECONDS
    env FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_CHECKS="$checks" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
      FLAT_ADAPTER_NETLIST="$adapter_netlist" FLAT_ADAPTER_SPEF="$adapter_spef" \
      FLAT_REPORTS="$out/reports" FLAT_FLOW_DIR="$flow_dir" \
      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
      > "$out/${corner}_$mode.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$out/${corner}_$mode.status"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ============================================================================
# Results
# ============================================================================

number='^-?[0-9]+(\.[0-9]+)?$'
status=0
worst=""

printf '%-6s %-6s %-6s %10s %12s %10s %8s\n' corner mode check "WNS ps" "TNS ps" violators "time s"
for session in "${sessions[@]}"; do
  read -r corner mode checks <<<"$session"
  log=$out/${corner}_$mode.log
  [ -s "$out/${corner}_$mode.status" ] || error "$corner $mode: the session left no status"
  read -r code seconds < "$out/${corner}_$mode.status"
  if [ "$code" != 0 ]; then
    grep -m3 -i 'error' "$log"
    error "$corner $mode: sta exited with $code, see $log"
  fi
  grep -q "^done $corner $mode\$" "$log" || error "$corner $mode: the session did not finish, see $log"

  for check in $checks; do
    line=$(grep "^result $corner $mode $check " "$log")
    [ "$(printf '%s\n' "$line" | grep -c .)" = 1 ] || error "$corner $mode $check: no single result line in $log"
    read -r _ _ _ _ _ wns _ tns _ violators <<<"$line"
    [[ $wns =~ $number && $tns =~ $number && $violators =~ ^[0-9]+$ ]] \
      || error "$corner $mode $check: unreadable result '$line'"
    printf '%-6s %-6s %-6s %10.1f %12.1f %10d %8d\n' "$corner" "$mode" "$check" "$wns" "$tns" "$violators" "$seconds"
    if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
      status=1
    fi
    if [ -z "$worst" ] || awk -v slack="$wns" -v low="${worst%% *}" 'BEGIN { exit !(slack < low) }'; then
      worst="$wns $corner $mode $check"
    fi
  done
done

echo
echo "Five worst paths (slack ps, startpoint, endpoint); full paths in $out/reports"
for session in "${sessions[@]}"; do
  read -r corner mode checks <<<"$session"
  for check in $checks; do
    paths=$(grep "^path $corner $mode $check " "$out/${corner}_$mode.log")
    [ -n "$paths" ] || error "$corner $mode $check: no paths reported"
    printf '%s\n' "$paths" | awk '{ printf "  %-5s %-5s %-5s %d %9.1f  %s -> %s\n", $2, $3, $4, $5, $6, $7, $8 }'
  done
done

echo
read -r slack corner mode check <<<"$worst"
verdict=PASS
[ "$status" = 0 ] || verdict=FAIL
echo "flat_timing: $verdict, worst slack $slack ps ($corner $mode $check), $((SECONDS - start)) s"
exit "$status"
