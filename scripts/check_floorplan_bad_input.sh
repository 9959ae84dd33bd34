#!/usr/bin/env bash
# Runs the floorplan check on damaged copies of a good DEF; each copy must fail.
set -euo pipefail

def="$1"
shift
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# MIRRORED BANK TURNED AROUND, OR A PARTITION MIRRORED AT THE TOP
sed -E -e '/u_line_bank0\.u_macro fakeram_256x128/ s/\) FN/) N/' -e '/- u_chan0 ime_channel/ s/\) N /) FN /' "$def" > "$work/orientation.def"

# ONE SCAN LINK CUT
python3 - "$def" "$work/chain.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\(\s*(\S+)\s+SI\s*\)", "", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
PY

damages="orientation chain"

# M3 WIRE ACROSS THE KEEP-OUT
# Only for the top, and only on a routed DEF: a segment through the keep-out's
# centre is added to the first routed net. An unrouted DEF is left out.
if [[ " $* " == *" --level top "* ]]; then
  python3 - "$def" "$work/keepout.def" <<'PY' && damages="$damages keepout"
import re, sys
text = open(sys.argv[1]).read()
x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
x = x0 + 4 * (x1 - x0) // 10
y = y0 + (y1 - y0) // 2
nets = text.index("\nNETS ")
routed = re.compile(r"\+ ROUTED M\d+ ").search(text, nets)
if routed is None:
    sys.exit(1)
wire = f"+ ROUTED M3 ( {x - 30000} {y} ) ( {x + 30000} {y} )\n      NEW "
text = text[:routed.start()] + wire + text[routed.start() + len("+ ROUTED "):]
open(sys.argv[2], "w").write(text)
PY
fi

status=0
for bad in $damages; do
  if python3 "$(dirname "$0")/check_floorplan.py" --def "$work/$bad.def" "$@" > "$work/$bad.log" 2>&1; then
    echo "FAIL the floorplan check passed a DEF with a damaged $bad"
    status=1
  else
    echo "PASS the floorplan check fails a DEF with a damaged $bad: $(grep -m1 '^FAIL' "$work/$bad.log")"
  fi
done
exit $status
