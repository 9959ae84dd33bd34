#!/usr/bin/env bash
# Builds and runs the top-logic testbench in build/top_rtl/ and fails on any error.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/top_rtl/tb"
seed="${1:-1}"
mkdir -p "$out"

rtl=(
  "$root/sim/ICGx1_ASAP7_75t_R.v"
  "$root/sim/AO22x1_ASAP7_75t_R.v"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/sync_bit.sv"
  "$root/rtl/skid_buffer.sv"
  "$root/rtl/order_fifo.sv"
  "$root/rtl/fabric_split.sv"
  "$root/rtl/read_merge.sv"
  "$root/rtl/ring_stop.sv"
  "$root/rtl/ring_bridge.sv"
  "$root/rtl/reg_ring.sv"
  "$root/rtl/oxlip_ime.sv"
)
bench=(
  "$root/tests/top_logic_partition.sv"
  "$root/tests/top_logic_tb.sv"
)

# LINT
# The design is held to every warning. The stand-in and the cell model are not,
# and the assertion-only reset_seen flags start from their declaration on purpose.
cat > "$out/waivers.vlt" <<VLT
\`verilator_config
lint_off -file "$root/tests/*"
lint_off -rule LATCH -file "$root/sim/*"
lint_off -rule PROCASSINIT -file "$root/rtl/*" -match "*reset_seen*"
VLT
verilator --lint-only -Wall --top-module oxlip_ime "$out/waivers.vlt" "${rtl[@]}" "$root/tests/top_logic_partition.sv"

# BUILD
verilator --binary --timing --assert --timescale 1ps/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_logic_tb --Mdir "$out/obj" -o top_logic_tb \
  "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# RUN
log="$out/run_seed$seed.log"
status=0
"$out/obj/top_logic_tb" +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|LATENCY|OUTCOME|ERROR)|passed, .* failed|Assertion|%Error' "$log" | head -60
if [ "$status" -ne 0 ]; then
  echo "testbench exited with status $status"
  exit 1
fi
if ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
  echo "testbench gave no clean summary"
  exit 1
fi
