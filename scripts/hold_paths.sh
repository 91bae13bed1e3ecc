#!/bin/bash
# ============================================================================
# hold_paths.sh : what sets the hold paths behind each hold-repair group
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF2
usage: BLOCK_DIR=... OUT_DIR=... SDC=... [HARD_VIEWS=...] \\
       scripts/hold_paths.sh --level top|partition [--samples N] [--out DIR]

Run from make (make hold_cells), which sets the level's flow environment.
Takes the first N cells of each hold-repair group (default 40), reports the
worst hold path through each in two sessions of the final database, the
flow's (slow and fast corners loaded together) and the fast corner alone,
and prints each group's mean hold window split by scripts/hold_paths.py.
A measurement with no bar: exits 0 when every path was read, 2 otherwise.
EOF2
}

level=
samples=40
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --samples) samples=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "hold_paths: unknown argument $1" >&2; usage >&2; exit 2 ;;
  esac
done
case "$level" in top|partition) ;; *) usage >&2; exit 2 ;; esac
for name in BLOCK_DIR OUT_DIR SDC; do
  if [ -z "${!name:-}" ]; then echo "hold_paths: FAIL $name is not set" >&2; exit 2; fi
done
out=${out:-$OUT_DIR/../checks}
mkdir -p "$out"
status=0

HOLD_SAMPLES=$samples HOLD_LEVEL=$level HOLD_DB=$OUT_DIR/6_final.odb \
  openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells.tcl \
  > "$out/hold_samples_$level.log" 2>&1 || status=2
grep '^SAMPLE ' "$out/hold_samples_$level.log" > "$out/hold_samples_$level.txt"
if [ $status -ne 0 ] || [ ! -s "$out/hold_samples_$level.txt" ]; then
  echo "hold_paths: FAIL no samples from $OUT_DIR/6_final.odb" >&2
  exit 2
fi

(
fails=0
for session in flow fast; do
  log=$out/hold_paths_${level}_$session.log
  HOLD_PATHS_SESSION=$session SAMPLES=$out/hold_samples_$level.txt \
    openroad -no_init -no_splash -exit -threads ${NUM_CORES:-4} scripts/hold_paths.tcl > "$log" 2>&1
  if [ $? -ne 0 ]; then
    echo "hold_paths: FAIL the $session session of $level, see $log" >&2
    fails=1
    continue
  fi
  echo "HOLDPATHS level $level session $session"
  python3 scripts/hold_paths.py "$log" || fails=1
done
exit $fails
) | tee "$out/hold_paths_$level.txt"
[ ${PIPESTATUS[0]} -eq 0 ] || status=2
exit $status
