#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
check="${root}/scripts/handoff_manifest.py"
python="${PYTHON_EXE:-python3}"
handoff="$1"
work="$(mktemp -d)"
trap 'rm -rf "${work}"' EXIT

[[ -d ${handoff}/ime_channel && -d ${handoff}/oxlip_ime ]] || { echo "FAIL no hand-off at ${handoff}"; exit 1; }

# The copies link to the real views, and a damaged view replaces its link,
# so the hand-off itself is never written.
copy() {
    mkdir -p "${work}/$1"
    cp -as "$(cd "${handoff}" && pwd)/." "${work}/$1/"
}

# GOOD INPUT
copy good
if ! "${python}" "${check}" --dir "${work}/good" --run bad_input --out "${work}/good.txt" > "${work}/good.out" 2>&1; then
    cat "${work}/good.out"
    echo "FAIL the manifest refused the undamaged hand-off"
    exit 1
fi
echo "PASS the manifest takes the undamaged hand-off: $(tail -1 "${work}/good.out")"

# DAMAGED COPIES
# One view missing, one empty, a LEF without its VDD pin, an SLVT file in the
# set-up's list, and the top's GDS with the partition cell left empty, as a
# stream that did not merge the partition's layout would leave it.
copy missing
rm "${work}/missing/oxlip_ime/oxlip_ime_TT.spef"

copy empty
rm "${work}/empty/ime_channel/ime_channel_FF.lib"
: > "${work}/empty/ime_channel/ime_channel_FF.lib"

copy supply
rm "${work}/supply/ime_channel/ime_channel.lef"
awk '/^  PIN VDD$/ { skip = 1 } !skip { print } skip && /^  END VDD$/ { skip = 0 }' \
    "${handoff}/ime_channel/ime_channel.lef" > "${work}/supply/ime_channel/ime_channel.lef"

copy slvt
rm "${work}/slvt/oxlip_ime/platform_views.txt"
{ cat "${handoff}/oxlip_ime/platform_views.txt"
  echo "0000000000000000000000000000000000000000000000000000000000000000  lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib"
} > "${work}/slvt/oxlip_ime/platform_views.txt"

copy merge
rm "${work}/merge/oxlip_ime/oxlip_ime.gds"
"${python}" - "${handoff}/oxlip_ime/oxlip_ime.gds" "${work}/merge/oxlip_ime/oxlip_ime.gds" <<'END'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("ime_channel").clear()
layout.write(sys.argv[2])
END

declare -A expected=(
    [missing]="^FAIL oxlip_ime/spef TT: missing"
    [empty]="^FAIL ime_channel/liberty FF: empty"
    [supply]="^FAIL ime_channel/lef: no VDD"
    [slvt]="^FAIL oxlip_ime/technology views: SLVT"
    [merge]="^FAIL oxlip_ime/gds: 8 copies of ime_channel (need 8), its cell holds 0 shapes"
)

status=0

# KEEP-OUT
# The LEF of a layout without the keep-out's blockages must not be written.
printf 'UNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n' > "${work}/no_keepout.def"
if python3 "${root}/scripts/lef_keepout.py" --lef "${handoff}/oxlip_ime/oxlip_ime.lef" --def "${work}/no_keepout.def" \
        --out "${work}/no_keepout.lef" > "${work}/no_keepout.out" 2>&1; then
    echo "FAIL the keep-out cut wrote a LEF for a layout without the keep-out"
    status=1
else
    echo "PASS the keep-out cut refuses a layout without the keep-out: $(head -1 "${work}/no_keepout.out")"
fi

for case in missing empty supply slvt merge; do
    if "${python}" "${check}" --dir "${work}/${case}" --run bad_input --out "${work}/${case}.txt" > "${work}/${case}.out" 2>&1; then
        cat "${work}/${case}.out"
        echo "FAIL the manifest passed a hand-off with a damaged ${case}"
        status=1
    elif ! grep -q "${expected[${case}]}" "${work}/${case}.out"; then
        cat "${work}/${case}.out"
        echo "FAIL the manifest refused a hand-off with a damaged ${case} for another reason"
        status=1
    elif [[ -e ${work}/${case}.txt ]]; then
        echo "FAIL the manifest failed a damaged ${case} but still wrote ${work}/${case}.txt"
        status=1
    else
        echo "PASS the manifest fails a hand-off with a damaged ${case}: $(grep -m1 "${expected[${case}]}" "${work}/${case}.out")"
    fi
done
exit "${status}"
