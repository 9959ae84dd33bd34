#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
check="${root}/scripts/clock_inventory.py"
build="$1"
work="$2"
shift 2
arrivals=("$@")

[[ -d ${build}/ime_channel ]] || { echo "FAIL no partition folder in ${build}"; exit 1; }
rm -rf "${work}"
mkdir -p "${work}"

# $1 copy, $2 level folder to copy file by file, $3 file in it to leave out.
# Everything else is a link into the real build.
link_build() {
    local copy="$1" level="$2" left_out="$3"
    mkdir -p "${copy}"
    for entry in "${build}"/*; do
        [[ $(basename "${entry}") == "${level}" ]] || ln -s "${entry}" "${copy}/"
    done
    mkdir -p "${copy}/${level}"
    for entry in "${build}/${level}"/*; do
        [[ $(basename "${entry}") == "${left_out}" ]] || ln -s "${entry}" "${copy}/${level}/"
    done
}

# $1 case, $2 build folder, $3 expected FAIL line, then the arrival reports
run_case() {
    local name="$1" folder="$2" expected="$3"
    shift 3
    if python3 "${check}" "${folder}" --arrivals "$@" --out "${work}/${name}.rpt" > "${work}/${name}.out" 2>&1; then
        cat "${work}/${name}.out"
        echo "FAIL the clock inventory passed the ${name} case"
        return 1
    elif ! grep -q "^FAIL ${expected}" "${work}/${name}.out"; then
        cat "${work}/${name}.out"
        echo "FAIL the clock inventory refused the ${name} case for another reason"
        return 1
    elif [[ -e ${work}/${name}.rpt ]]; then
        echo "FAIL the clock inventory left a report in the ${name} case"
        return 1
    fi
    echo "PASS the clock inventory fails the ${name} case: $(grep -m1 "^FAIL ${expected}" "${work}/${name}.out")"
}

# BAD INPUTS
# stage_def: the partition's global route DEF left out. figure: the top's
# sign-off report without clock_power_mw. group: the partition's FF arrivals
# without the SRAM clock pins.
link_build "${work}/stage_def" ime_channel global_route.def

link_build "${work}/figure" signoff ""
rm "${work}/figure/signoff/oxlip_ime"
mkdir -p "${work}/figure/signoff/oxlip_ime"
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["clock_power_mw"]
json.dump(report, open(sys.argv[2], "w"))' "${build}/signoff/oxlip_ime/report.json" "${work}/figure/signoff/oxlip_ime/report.json"

group_arrivals=()
for report in "${arrivals[@]}"; do
    if [[ $(basename "${report}") == ime_channel_FF.txt ]]; then
        grep -v '^group sram_pins ' "${report}" > "${work}/ime_channel_FF.txt"
        report="${work}/ime_channel_FF.txt"
    fi
    group_arrivals+=("${report}")
done

status=0
run_case stage_def "${work}/stage_def" "ime_channel/global_route.def: missing stage DEF" "${arrivals[@]}" || status=1
run_case figure "${work}/figure" "signoff/oxlip_ime/report.json: no clock_power_mw figure" "${arrivals[@]}" || status=1
run_case group "${build}" "${work}/ime_channel_FF.txt: no sram_pins group" "${group_arrivals[@]}" || status=1
exit "${status}"
