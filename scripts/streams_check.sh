#!/bin/bash
# ============================================================================
# streams_check.sh : elaborate, simulate and count at other STREAMS values
# ============================================================================
# streams_check.sh N... builds a copy of the RTL with dpoa_pkg::STREAMS = N,
# lints the top, runs two bench runs on it and synthesizes the partition.
# STREAMS_BUILD moves the work folders from build/streams.
set -euo pipefail
cd "$(dirname "$0")/.."

runs=("+test=idle" "+test=workload")
status=0

for streams in "$@"; do
  work=${STREAMS_BUILD:-build/streams}/$streams
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"

  # Package copy with the new value; the edit must hit exactly one line
  sed -i "s/localparam int STREAMS   = [0-9];/localparam int STREAMS   = $streams;/" "$work/rtl/dpoa_pkg.sv"
  if ! grep -q "localparam int STREAMS   = $streams;" "$work/rtl/dpoa_pkg.sv"; then
    echo "FAIL STREAMS=$streams: the package copy was not changed"
    exit 1
  fi

  rtl_files=("$work/rtl/dpoa_pkg.sv")
  for file in "$work"/rtl/*.sv; do
    [ "$file" = "$work/rtl/dpoa_pkg.sv" ] || rtl_files+=("$file")
  done
  models=(tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)

  # Elaboration
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module dpoa_top \
    "${rtl_files[@]}" "${models[@]}" > "$work/lint.log" 2>&1 \
    || { echo "FAIL STREAMS=$streams: elaboration, see $work/lint.log"; status=1; continue; }
  echo "PASS STREAMS=$streams: elaboration"

  # Short simulation
  # The runs are short, so the C++ is built unoptimized to keep CI quick
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j "${NUM_CORES:-4}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module dpoa_top_tb -Mdir "$work/obj" -o bench \
    "${rtl_files[@]}" "${models[@]}" tb/lane_receiver.sv tb/dpoa_top_tb.sv > "$work/build.log" 2>&1 \
    || { echo "FAIL STREAMS=$streams: bench build, see $work/build.log"; status=1; continue; }
  for run in "${runs[@]}"; do
    name=${run#+test=}
    timeout 300 "$work/obj/bench" "$run" +period_ns=0.8889 > "$work/$name.log" 2>&1 || true
    # Verilator's own closing report follows the bench's last line
    if [ "$(grep -v '^- ' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "PASS STREAMS=$streams: $run"
    else
      echo "FAIL STREAMS=$streams: $run, see $work/$name.log (key streams_check_${streams}_${name})"
      status=1
    fi
  done

  # Partition cell count by the flow's own synthesis
  make synth-dpoa_adapter BUILD="$work/build" RTL_FILES="${rtl_files[*]}" > "$work/synth.log" 2>&1 \
    || { echo "FAIL STREAMS=$streams: synthesis, see $work/synth.log"; status=1; continue; }
  cells=$(awk '$NF == "cells" {print $1; exit}' "$work/build/dpoa_adapter/1_synth.stat.rpt")
  macros=$(grep -c "fakeregfile_128x64 " "$work/build/dpoa_adapter/1_synth.v" || true)
  echo "PASS STREAMS=$streams: partition synthesized, $cells cells, $macros macros"
done

exit $status
