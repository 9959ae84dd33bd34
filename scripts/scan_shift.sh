#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

# LEVEL
# With --top the top netlist and its chain report come first, and the
# partition netlist is read as module ime_channel of its eight instances.
top_netlist=""
top_report=""
if [[ ${1:-} == --top ]]; then
    top_netlist="$(realpath -m "${2:?top netlist}")"
    top_report="${3:?top chain report}"
    shift 3
fi
step="${1:?prepare or judge}"
netlist="$(realpath -m "${2:?netlist}")"
chain_report="${3:?chain report}"
work="$(realpath -m "${4:?work folder}")"
platform="${PLATFORM_DIR:-${root}/build/platform}"
models="${root}/build/checks/scan/models"
partitions=8
if [[ -n ${top_netlist} ]]; then
    chains=9
    bench=scan_shift_top_tb
    netlists=("${top_netlist}" "${netlist}")
    reports=("${top_report}" "${chain_report}")
else
    chains=8
    bench=scan_shift_tb
    netlists=("${netlist}")
    reports=("${chain_report}")
fi

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

report_line() {
    awk -v key="$2" '$1 == key { $1 = ""; print }' "$1"
}

scan_flops() {
    grep -cE '^\s*SDFH\w+\s' "$1" || true
}

# Chains 0 to 7 of the top run through a top segment and then chain c of
# every partition, and chain 8 is the ring chain.
stitched_lengths() {
    if [[ -z ${top_netlist} ]]; then
        report_line "${chain_report}" lengths
        return
    fi
    local segments partition c
    read -r -a segments <<< "$(report_line "${top_report}" top_segments)"
    read -r -a partition <<< "$(report_line "${chain_report}" lengths)"
    (( ${#segments[@]} == 8 && ${#partition[@]} == 8 )) || return 0
    for (( c = 0; c < 8; c++ )); do
        printf '%d ' $(( segments[c] + partitions * partition[c] ))
    done
    report_line "${top_report}" ring_chain
}

# CELL MODELS
# Combinational cells and flops come from the slow Liberty of both flavours.
# Reading Liberty leaves out the clock gates, whose state table it cannot
# map, so their model is written below for every gate the netlist uses.
cell_models() {
    local libraries=() family vt file
    for vt in RVT LVT; do
        for family in AO INVBUF OA SIMPLE SEQ; do
            file=$(ls "${platform}"/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib 2>/dev/null | head -1)
            [[ -n ${file} ]] || fail "models: no ${family} ${vt} Liberty in ${platform}/lib/NLDM"
            libraries+=("${file}")
        done
    done
    mkdir -p "${models}"
    local fresh=1
    [[ -s ${models}/cells.v ]] || fresh=0
    for file in "${libraries[@]}"; do
        [[ ${file} -nt ${models}/cells.v ]] && fresh=0
    done
    if (( ! fresh )); then
        local script=""
        for file in "${libraries[@]}"; do
            script+="read_liberty -ignore_miss_func ${file}; "
        done
        yosys -q -l "${models}/cells.log" -p "${script} write_verilog -noattr ${models}/cells.v.new" > /dev/null \
            || fail "models: reading the Liberty failed, see ${models}/cells.log"
        mv "${models}/cells.v.new" "${models}/cells.v"
    fi
}

clock_gate_models() {
    local name
    for name in $(cat "${netlists[@]}" | grep -oE '^\s*ICG\w+' | sort -u); do
        cat <<EOF
module ${name} (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
    done
}

# PREPARE
if [[ ${step} == prepare ]]; then
    for file in "${netlists[@]}"; do
        [[ -s ${file} ]] || fail "netlist ${file} is missing or empty"
    done
    for file in "${reports[@]}"; do
        [[ -s ${file} ]] || fail "chain report ${file} is missing or empty"
    done
    mkdir -p "${work}"
    rm -f "${work}/run.log" "${work}/files.f"
    cell_models
    clock_gate_models > "${work}/clock_gates.v"

    # Every master needs a model, or the cell would be taken as a black box.
    cat "${netlists[@]}" | grep -oE '^\s*[A-Za-z]\w+\s+\S+\s*\(' | awk '$1 != "module" { print $1 }' | sort -u > "${work}/masters.txt"
    modules=("${models}/cells.v" "${work}/clock_gates.v" "${root}"/sim/*.v)
    [[ -z ${top_netlist} ]] || modules+=("${netlist}")
    cat "${modules[@]}" | grep -oE '^module\s+\w+' | awk '{ print $2 }' | sort -u > "${work}/modeled.txt"
    missing=$(comm -23 "${work}/masters.txt" "${work}/modeled.txt" | tr '\n' ' ')
    [[ -z ${missing} ]] || fail "no model for ${missing}"

    read -r -a lengths <<< "$(stitched_lengths)"
    (( ${#lengths[@]} == chains )) || fail "${reports[*]} give ${#lengths[@]} chain lengths, not ${chains}"
    {
        echo "--timescale 1ns/1ps"
        echo "${models}/cells.v"
        echo "${work}/clock_gates.v"
        ls "${root}"/sim/fakeram*.v
        echo "${netlist}"
        [[ -z ${top_netlist} ]] || echo "${top_netlist}"
        echo "${root}/tests/${bench}.sv"
        for k in "${!lengths[@]}"; do echo "+length${k}=${lengths[k]}"; done
    } > "${work}/files.f"
    echo "prepared ${work}/files.f for $(wc -l < "${work}/masters.txt") masters, chains ${lengths[*]}"
    if [[ -n ${top_netlist} ]]; then
        echo "top segments$(report_line "${top_report}" top_segments), ${partitions} x partition chains$(report_line "${chain_report}" lengths), ring chain$(report_line "${top_report}" ring_chain)"
    fi
    exit 0
fi

# JUDGE
[[ ${step} == judge ]] || fail "unknown step ${step}"
status="${5:?simulator exit status}"
log="${work}/run.log"
passed=0
failed=0

item() {
    if [[ $1 == PASS ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "$1 $2"
}

if [[ ${status} == 0 ]]; then
    item PASS "simulation: ended normally"
else
    item FAIL "simulation: exit ${status}, see ${log}"
fi

# The stitched lengths must cover every scan flop of the netlist, or the
# report belongs to another placement. At the top that is the top's own scan
# flops and those of the eight partition instances.
inputs=1
for file in "${netlists[@]}" "${reports[@]}"; do
    [[ -s ${file} ]] || inputs=0
done
if (( inputs )); then
    read -r -a lengths <<< "$(stitched_lengths)"
    total=0
    for length in "${lengths[@]}"; do total=$((total + length)); done
    flops=$(scan_flops "${netlist}")
    counted="${flops} scan flops"
    if [[ -n ${top_netlist} ]]; then
        instances=$(grep -cE '^\s*ime_channel\s+\S+\s*\(' "${top_netlist}" || true)
        top_flops=$(scan_flops "${top_netlist}")
        counted="${top_flops} scan flops of the top and ${instances} x ${flops} of the partition"
        flops=$(( instances == partitions ? top_flops + partitions * flops : -1 ))
    fi
    if (( ${#lengths[@]} == chains && total == flops )); then
        item PASS "lengths: ${chains} chains of ${lengths[*]} cover the ${counted}"
    else
        item FAIL "lengths: ${#lengths[@]} chains of ${total} flops stitched, ${counted} in the netlists"
    fi
else
    item FAIL "lengths: netlist or chain report missing"
fi

for (( k = 0; k < chains; k++ )); do
    line=$(grep -E "^(PASS|FAIL) chain ${k}:" "${log}" 2>/dev/null | head -1 || true)
    if [[ -z ${line} ]]; then
        item FAIL "chain ${k}: no result in ${log}"
    else
        item "${line%% *}" "${line#* }"
    fi
done

grep -q "^${bench} done" "${log}" 2>/dev/null || item FAIL "simulation: the testbench did not finish"

echo "${passed} passed, ${failed} failed"
(( failed == 0 ))
