#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
out="${root}/build/probe/keystream_latency"
mkdir -p "${out}"

mapfile -t design < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[2]))["files"]]' \
  "${root}" "${root}/designs/ime_channel.json")

verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module keystream_latency_tb -Mdir "${out}/obj" \
  "${root}/sim/ICGx1_ASAP7_75t_R.v" \
  "${root}/sim/AO22x1_ASAP7_75t_R.v" \
  "${root}/sim/fakeram7_256x34.v" \
  "${root}/sim/fakeram_256x64.v" \
  "${root}/sim/fakeram_256x128.v" \
  "${design[@]}" \
  "${root}/tests/keystream_latency_tb.sv" > "${out}/build.log" 2>&1 || { tail -n 40 "${out}/build.log"; exit 1; }

failed=0
for seed in ${SEEDS:-1 2 3}; do
  log="${out}/seed_${seed}.log"
  status=0
  "${out}/obj/Vkeystream_latency_tb" +seed="${seed}" > "${log}" 2>&1 || status=$?
  grep -E '^(PHASE|ALL|  |OVER|FIGURE|line_stored)' "${log}" || true
  if [ "${status}" -eq 0 ] && grep -q '^keystream_latency_tb PASSED' "${log}"; then
    echo "PASS seed ${seed}"
  else
    grep -E 'ERROR|Error|Fatal|Assertion' "${log}" | head -n 20 || true
    echo "FAIL seed ${seed} (exit ${status}), see ${log}"
    failed=1
  fi
done

exit "${failed}"
