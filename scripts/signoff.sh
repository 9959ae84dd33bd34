#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off of each and the own checks on
# the final layouts, goes on after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_steps
mkdir -p "$logs"
results="$logs/results.txt"
: > "$results"
channel_jobs="${SIGNOFF_CHANNEL_JOBS:-8}"
top_jobs="${SIGNOFF_TOP_JOBS:-10}"

# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv, to be
# committed, in place of comparing them with it.
extra=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  extra=(--record)
fi
# SIGNOFF_RELEASE=1 applies the release bars to both runs: nothing may be
# open, and the figures must lie near the committed record. A release run
# can't write the record, so the two settings exclude each other.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    echo "SIGNOFF_RELEASE=1 compares with the committed record and can't write it; run SIGNOFF_RECORD=1 first"
    exit 2
  fi
  extra+=(--release)
fi

source scripts/steps.sh

# LAYOUTS
step channel_layout make platform channel_final channel_views
step top_layout make top_final

# SIGN-OFF
# One whole run at a time. The top's DRC windows take about two minutes each
# and its two timing-audit sessions hold two job slots for over two hours, so
# at four jobs its 624 windows alone would take some nine hours (run 45).
# Ten jobs give the DRC eight slots. Run 29, on a smaller top, ran whole at
# ten jobs in 2.7 hours. Memory is the limit: the sign-off's own process holds
# 12 GB, and a second top run beside run 45 was killed for memory when the
# machine's 47 GB ran out, so nothing else may run beside the top.
step channel_signoff signoff run signoff/ime_channel.toml -j "$channel_jobs" "${extra[@]}"
step top_signoff signoff run signoff/oxlip_ime.toml -j "$top_jobs" "${extra[@]}"

# OWN CHECKS ON THE FINAL LAYOUTS
lefs=(build/platform/lef/*.lef)
step channel_floorplan python3 scripts/check_floorplan.py --level partition --def build/ime_channel/final.def \
  --lef "${lefs[@]}" --settings flow/ime_channel/setup.tcl --chains 8
step top_floorplan python3 scripts/check_floorplan.py --level top --def build/oxlip_ime/final.def \
  --lef "${lefs[@]}" build/oxlip_ime/partition/ime_channel.lef --settings flow/oxlip_ime/setup.tcl --chains 9
step vt_mix make vt_mix VT_STAGE=final
step scan_shift make scan_shift SCAN_STAGE=final
step scan_shift_top make scan_shift_top SCAN_STAGE=final
step four_state make four_state
step four_state_channel make four_state_channel
step keystream_latency scripts/run_keystream_latency.sh
step latency_check python3 scripts/check_latency.py build/probe/keystream_latency/seed_1.log build/probe/keystream_latency/seed_2.log \
  build/probe/keystream_latency/seed_3.log build/signoff/oxlip_ime/bench/run.test=latency.log
step ir_split make ir_split
step flat_timing make flat_timing FLAT_VIEWS=final

summary
