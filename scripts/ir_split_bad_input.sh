#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
check="${root}/scripts/ir_split.py"
work="$(mktemp -d)"
trap 'rm -rf "${work}"' EXIT

# $1 file, $2 figures as JSON text
report() {
    printf '{"verdict": "PASS", "not_run": [], "figures": {%s}, "checks": {"ir": {"status": "pass", "figures": {%s}}}}\n' "$2" "$2" > "$1"
}

# LIMITS
# The cases are built around the limits given on the command line.
partition_max=""
top_max=""
arguments=("$@")
for ((i = 0; i < ${#arguments[@]} - 1; i++)); do
    case "${arguments[i]}" in
        --partition-max) partition_max="${arguments[i + 1]}" ;;
        --top-max) top_max="${arguments[i + 1]}" ;;
    esac
done
if [ -z "${partition_max}" ] || [ -z "${top_max}" ]; then
    echo "FAIL the IR split test needs --partition-max and --top-max"
    exit 1
fi
percent() {
    awk -v value="$1" -v add="$2" 'BEGIN { printf "%.3f", value + add }'
}
# A top cell's voltage on a 0.7 V supply for a drop of $1 percent.
cell_volts() {
    awk -v drop="$1" 'BEGIN { printf "%.6f", 0.7 * (1 - drop / 100) }'
}

# GOOD INPUT
# Both levels at their limits must pass, or a check that always fails would pass this test.
report "${work}/partition.json" "\"ir_drop_pct\": ${partition_max}"
report "${work}/top.json" "\"ir_drop_pct\": ${top_max}"
if ! python3 "${check}" "$@" --partition "${work}/partition.json" --top "${work}/top.json" > "${work}/good.out" 2>&1; then
    cat "${work}/good.out"
    echo "FAIL the IR split check refused figures at their limits"
    exit 1
fi
echo "PASS the IR split check takes figures at their limits"

# BAD INPUTS
# partition: over its own limit. missing: a run that did not reach ir. absent:
# no report at all.
report "${work}/partition_over.json" "\"ir_drop_pct\": $(percent "${partition_max}" 0.2)"
printf '{"verdict": "PARTIAL", "not_run": ["ir"], "figures": {"timed_endpoints": 34914}, "checks": {}}\n' > "${work}/missing.json"

run_case() {
    local name="$1" partition="$2" top="$3" expected="$4"
    if python3 "${check}" "${@:5}" --partition "${partition}" --top "${top}" > "${work}/${name}.out" 2>&1; then
        cat "${work}/${name}.out"
        echo "FAIL the IR split check passed the ${name} case"
        return 1
    elif ! grep -q "^FAIL ${expected}" "${work}/${name}.out"; then
        cat "${work}/${name}.out"
        echo "FAIL the IR split check refused the ${name} case for another reason"
        return 1
    fi
    echo "PASS the IR split check fails the ${name} case: $(grep -m1 "^FAIL ${expected}" "${work}/${name}.out")"
}

# TOP CELLS
# A partition copy far down is left out, and a top cell within the limit
# passes. The same files with a top cell 0.5 points over the limit must fail
# on the top.
cells() {
    mkdir -p "$1"
    printf '[INFO] x\nSupply voltage   : 7.00e-01 V\n' > "$1/VDD.log"
    printf '[INFO] x\nSupply voltage   : 0.00e+00 V\n' > "$1/VSS.log"
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_chan4,VDD,M1,478.8720,120.7770,0.600000\n%s,VDD,M1,10.0,2.0,%s\n' "$2" "$3" > "$1/VDD.voltage.csv"
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_chan4,VSS,M1,478.8720,120.7770,0.100000\n%s,VSS,M1,10.0,2.0,0.005000\n' "$2" > "$1/VSS.voltage.csv"
}
cells "${work}/cells_good" hold1 "$(cell_volts "$(percent "${top_max}" -0.5)")"
if ! python3 "${check}" "$@" --partition "${work}/partition.json" --top "${work}/top.json" --top-cells "${work}/cells_good" > "${work}/cells_good.out" 2>&1; then
    cat "${work}/cells_good.out"
    echo "FAIL the IR split check refused top cells within the limit"
    exit 1
fi
echo "PASS the IR split check takes top cells within the limit and leaves out the partition copies"
top_over="$(percent "${top_max}" 0.5)"
cells "${work}/cells_over" hold1 "$(cell_volts "${top_over}")"

status=0
if python3 "${check}" "$@" --partition "${work}/partition.json" --top "${work}/top.json" --top-cells "${work}/cells_over" > "${work}/cells_over.out" 2>&1; then
    cat "${work}/cells_over.out"
    echo "FAIL the IR split check passed a top cell at ${top_over}%"
    status=1
elif ! grep -q "^FAIL top: ${top_over}%" "${work}/cells_over.out"; then
    cat "${work}/cells_over.out"
    echo "FAIL the IR split check refused the top cell case for another reason"
    status=1
else
    echo "PASS the IR split check fails a top cell at ${top_over}%: $(grep -m1 '^FAIL top:' "${work}/cells_over.out")"
fi
run_case partition_over "${work}/partition_over.json" "${work}/top.json" "partition:" "$@" || status=1
run_case missing "${work}/partition.json" "${work}/missing.json" "top: no ir_drop_pct" "$@" || status=1
run_case absent "${work}/partition.json" "${work}/absent.json" "top: no report" "$@" || status=1
exit "${status}"
