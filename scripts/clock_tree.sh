#!/bin/bash
# ============================================================================
# clock_tree.sh : clock insertion and skew across both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/clock_tree.sh [--grade G] [--top-netlist V] [--top-spef SPEF]
                             [--adapter-netlist V] [--adapter-spef SPEF] [--out DIR]

Measures the propagated arrival of each clock at every flop and macro clock
pin of dpoa_top and its four dpoa_adapter instances, with the extracted
parasitics of both levels, at the slow corner and, for information, the fast
one. Exits 0 when clk stays within the insertion and spread bars at the slow
corner and every sink has an arrival, 1 on a miss and 2 when an input is
missing or a report can't be read.

  --grade G             speed grade (default 1125). Another grade takes its
                        constraints and settings from flow/grade_G, and its
                        default inputs and output folder lie under
                        build/grade_G instead of build
  --top-netlist V       default build/dpoa_top/6_final.v
  --top-spef SPEF       default build/dpoa_top/6_final.spef
  --adapter-netlist V   default build/dpoa_adapter/6_final.v
  --adapter-spef SPEF   default build/dpoa_adapter/6_final.spef
  --out DIR             logs, reports and sink tables (default build/clock_tree)
EOF
}

grade=1125
top_netlist=
top_spef=
adapter_netlist=
adapter_spef=
out=

while [ $# -gt 0 ]; do
  case "$1" in
    --grade)           grade=$2; shift 2 ;;
    --top-netlist)     top_netlist=$2; shift 2 ;;
    --top-spef)        top_spef=$2; shift 2 ;;
    --adapter-netlist) adapter_netlist=$2; shift 2 ;;
    --adapter-spef)    adapter_spef=$2; shift 2 ;;
    --out)             out=$2; shift 2 ;;
    -h|--help)         usage; exit 0 ;;
    *)                 usage; exit 2 ;;
  esac
done

error() {
  echo "clock_tree: ERROR: $*" >&2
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
out=${out:-$build/clock_tree}

for file in "$top_netlist" "$top_spef" "$adapter_netlist" "$adapter_spef"; do
  [ -s "$file" ] || error "missing or empty input $file"
done

# Bars on clk at the slow corner, in ps: the neighbours' insertion, and the
# spread over every flop and macro clock pin of both levels
insertion_bar=595
spread_bar=100

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Sessions
# ============================================================================

corners=(slow fast)
start=$SECONDS
for corner in "${corners[@]}"; do
  (
    begin=$SECONDS
    env FLAT_CORNER="$corner" FLAT_MODE=func \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
      FLAT_ADAPTER_NETLIST="$adapter_netlist" FLAT_ADAPTER_SPEF="$adapter_spef" \
      FLAT_REPORTS="$out" FLAT_FLOW_DIR="$flow_dir" \
      sta -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > "$out/$corner.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$out/$corner.status"
  ) &
done
wait

# ============================================================================
# Results
# ============================================================================

number='^-?[0-9]+(\.[0-9]+)?$'
status=0
missing_counts=""

# Fields of the one line that starts with the given words
field_line() {
  local log=$1
  shift
  local line
  line=$(grep "^$* " "$log")
  [ "$(printf '%s\n' "$line" | grep -c .)" = 1 ] || error "no single line '$*' in $log"
  printf '%s\n' "$line"
}

for corner in "${corners[@]}"; do
  log=$out/$corner.log
  [ -s "$out/$corner.status" ] || error "$corner: the session left no status"
  read -r code seconds < "$out/$corner.status"
  if [ "$code" != 0 ]; then
    grep -m3 -i 'error' "$log"
    error "$corner: sta exited with $code, see $log"
  fi
  grep -q "^done $corner\$" "$log" || error "$corner: the session did not finish, see $log"

  role="information"
  [ "$corner" = slow ] && role="bars"
  origins=$(awk -v c="$corner" '$1 == "origin" && $2 == c { printf "%s%s %s ps", sep, $3, $4; sep = ", " }' "$log")
  [ -n "$origins" ] || error "$corner: no clock origins in $log"
  echo "$corner corner ($role), $seconds s: ps from each clock port's first load ($origins after the port)"
  printf '  %-5s %-17s %6s %8s %8s %8s %8s\n' clock group sinks min max mean spread

  for clock in $(awk -v c="$corner" '$1 == "clock" && $2 == c { print $3 }' "$log"); do
    read -r _ _ _ _ sinks _ least _ most _ average _ spread <<<"$(field_line "$log" clock "$corner" "$clock")"
    [[ $sinks =~ ^[0-9]+$ && $least =~ $number && $most =~ $number && $average =~ $number && $spread =~ $number ]] \
      || error "$corner $clock: unreadable figures in $log"
    printf '  %-5s %-17s %6d %8.1f %8.1f %8.1f %8.1f\n' "$clock" all "$sinks" "$least" "$most" "$average" "$spread"

    groups="top_flops partition_flops partition_macros"
    [ "$clock" = clk ] || groups=top_flops
    for group in $groups; do
      read -r _ _ _ _ _ count _ low _ high _ middle <<<"$(field_line "$log" level "$corner" "$clock" "$group")"
      [[ $count =~ ^[0-9]+$ && $low =~ $number && $high =~ $number && $middle =~ $number ]] \
        || error "$corner $clock $group: unreadable figures in $log"
      printf '  %-5s %-17s %6d %8.1f %8.1f %8.1f %8.1f\n' "$clock" "$group" "$count" "$low" "$high" "$middle" \
        "$(awk -v a="$high" -v b="$low" 'BEGIN { print a - b }')"
    done
    awk -v c="$corner" -v k="$clock" '$1 == "instance" && $2 == c && $3 == k && $4 != "top" {
      printf "  %-5s %-17s %6d %8.1f %8.1f %8.1f %8.1f\n", k, $4, $6, $8, $10, $12, $10 - $8 }' "$log"

    if [ "$corner" = slow ] && [ "$clock" = clk ]; then
      clk_max=$most
      clk_spread=$spread
      clk_sinks=$sinks
    fi
  done

  read -r _ _ missing <<<"$(field_line "$log" missing "$corner")"
  [[ $missing =~ ^[0-9]+$ ]] || error "$corner: unreadable count of sinks without arrival"
  missing_counts="$missing_counts, $missing at $corner"
  if [ "$missing" != 0 ]; then
    echo "  $missing sinks without a clock arrival, first ones:"
    grep "^no_arrival $corner " "$log" | awk '{ print "    " $3 }'
    status=1
  fi

  if [ "$corner" = slow ]; then
    echo "  earliest and latest clk sinks:"
    grep -E "^(late|early) slow clk " "$log" | awk '{ printf "    %-5s %8.1f  %s\n", $1, $4, $5 }'
    grep -q "^late slow clk " "$log" || error "slow: no latest sinks in $log"

    # Plan figures, for information: trunk to each partition's clock pin,
    # each partition's own tree from that pin, and the top's flops
    entries=$(awk '$1 == "entry" && $2 == "slow" { print $4, $5 }' "$log")
    [ "$(printf '%s\n' "$entries" | grep -c .)" = 4 ] || error "slow: partition entries missing in $log"
    echo "  plan (information): trunk 180 matched within 10, partition tree 255 to 305, top flops 395 to 540"
    while read -r partition entry; do
      awk -v p="$partition" -v e="$entry" '$1 == "instance" && $2 == "slow" && $3 == "clk" && $4 == p {
        printf "    %-10s trunk %6.1f  tree %6.1f to %6.1f\n", p, e, $8 - e, $10 - e }' "$log"
    done <<<"$entries"
    awk '$1 == "level" && $2 == "slow" && $3 == "clk" && $4 == "top_flops" {
      printf "    top flops  %6.1f to %6.1f, mean %6.1f\n", $8, $10, $12 }' "$log"
  fi
  echo
done

[ -n "${clk_max:-}" ] || error "slow: no figures for clk"
awk -v x="$clk_max" -v b="$insertion_bar" 'BEGIN { exit !(x > b) }' && status=1
awk -v x="$clk_spread" -v b="$spread_bar" 'BEGIN { exit !(x > b) }' && status=1

verdict=PASS
[ "$status" = 0 ] || verdict=FAIL
echo "clock_tree: $verdict, clk at the slow corner over $clk_sinks sinks: latest $clk_max ps (bar $insertion_bar)," \
  "spread $clk_spread ps (bar $spread_bar), sinks without arrival${missing_counts#,}, $((SECONDS - start)) s"
exit "$status"
