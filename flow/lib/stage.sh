#!/bin/bash
# ============================================================================
# stage.sh : run a flow stage when the content of its inputs changed
# ============================================================================
# stage.sh STAMP OUTPUT INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
output=$2
shift 2

inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The stamp holds one hash over the command line and every input's content,
# so a touched file with the same content does not rerun the stage.
hash=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      [ -f "$input" ] || { echo "stage.sh: missing input $input" >&2; exit 1; }
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$output"): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
[ -f "$output" ] || { echo "stage.sh: $output was not written" >&2; exit 1; }
echo "$hash" > "$stamp"
echo "$(basename "$output"): done in $(( $(date +%s) - start )) s"
