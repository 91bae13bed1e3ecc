#!/bin/bash
# ============================================================================
# hold_cells.sh : hold-repair cells of both levels, by interface
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/hold_cells.sh [--grade G] [--top DB] [--adapter DB] [--out FILE]

Counts the cells that hold repair inserted in the final database of
dpoa_top and of dpoa_adapter, sorted by interface (scripts/hold_cells.tcl
says how), with each group's share of its level's cells and area. A
measurement, not a check: it has no bar. Exits 0 when both databases were
read and every cell was sorted, 2 otherwise.

  --grade G      speed grade (default 1125); another grade's databases lie
                 under build/grade_G
  --top DB       default build[/grade_G]/dpoa_top/6_final.odb
  --adapter DB   default build[/grade_G]/dpoa_adapter/6_final.odb
  --out FILE     default build[/grade_G]/checks/hold_cells.txt
EOF
}

grade=1125
top=
adapter=
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --grade) grade=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --adapter) adapter=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "hold_cells: unknown argument $1" >&2; usage >&2; exit 2 ;;
  esac
done

build=build
[ "$grade" = 1125 ] || build=build/grade_$grade
top=${top:-$build/dpoa_top/6_final.odb}
adapter=${adapter:-$build/dpoa_adapter/6_final.odb}
out=${out:-$build/checks/hold_cells.txt}

if ! command -v openroad >/dev/null; then
  echo "hold_cells: FAIL openroad is not installed" >&2
  exit 2
fi
mkdir -p "$(dirname "$out")"
: > "$out"
status=0
for entry in "top:$top" "partition:$adapter"; do
  level=${entry%%:*}
  db=${entry#*:}
  log=${out%.txt}_$level.log
  HOLD_LEVEL=$level HOLD_DB=$db openroad -no_init -no_splash -exit -threads 1 \
    scripts/hold_cells.tcl > "$log" 2>&1
  rc=$?
  grep -E '^(HOLDCELLS|LEVEL)' "$log" >> "$out"
  if [ $rc -ne 0 ] || grep -q '^HOLDCELLS-' "$log" || ! grep -q "^LEVEL level=$level " "$log"; then
    echo "hold_cells: FAIL $level ($db), see $log" >&2
    grep '^HOLDCELLS-' "$log" | head -5 >&2
    status=2
  fi
done
cat "$out"
[ $status -eq 0 ] && echo "hold_cells: done, $out" || echo "hold_cells: FAIL" >&2
exit $status
