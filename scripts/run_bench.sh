#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=random"
  "+test=stream"
  "+test=latency"
  "+test=collide"
  "+test=keys"
  "+test=stalls"
  "+test=merge"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=both_resets +verilator+rand+reset+2"
  "+test=flush"
)

bench=(tb/prince_ref_pkg.sv tb/ime_ref_pkg.sv tb/ime_fabric_master.sv
       tb/ime_channel_model.sv tb/ime_ring_master.sv tb/oxlip_ime_tb.sv)
design=(rtl/prince_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/prince_pkg.sv$'))
models=(sim/*.v)

verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module oxlip_ime_tb -Mdir "$out/obj" \
  "${bench[@]}" "${design[@]}" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ $# -gt 0 ] && [ "$1" != "$name" ]; then
    continue
  fi
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Voxlip_ime_tb" $run +period_ns=1.25 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-12s %6.2f s  %s\n' "$name" "$seconds" "${result:-no result}"
  grep '^FIGURE' "$log" | sed 's/^/             /' || true
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
