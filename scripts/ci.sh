#!/usr/bin/env bash
# Runs every landing check, goes on after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
results="$logs/results.txt"
: > "$results"

source scripts/steps.sh

# The three lanes below share no build folder and run side by side, so that
# the whole set stays near 20 minutes. The technology set-up comes first,
# because two lanes read it.
step platform make platform

# UNIT BENCHES, LOCKED LIMITS, PARTITION FUNCTION
unit_lane() {
  step prince_model python3 tests/test_prince_model.py
  step prince_core_bench scripts/run_prince_tb.sh
  step intake_bench scripts/run_intake_tb.sh 1
  step datapath_bench scripts/run_datapath_tb.sh
  step top_logic_bench scripts/run_top_logic_tb.sh
  step keystream_latency scripts/run_keystream_latency.sh
  step four_state make four_state
  step four_state_bad_input make four_state_bad_input
  step four_state_channel make four_state_channel
  step four_state_channel_bad_input make four_state_channel_bad_input
  step latency_check_bad_input scripts/check_latency_bad_input.sh
  step lock signoff lock
  step channel_function signoff run signoff/ime_channel.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/ci/signoff_ime_channel
}

# TOP FUNCTION
top_lane() {
  step top_function signoff run signoff/oxlip_ime.toml --only lock,design,bench,mutants,coverage -j 5 \
    --out build/ci/signoff_oxlip_ime
}

# PARTITION THROUGH GLOBAL PLACEMENT, CONSTRAINTS AND TAPS BEFORE ROUTING
flow_lane() {
  step channel_flow make channel_ci
  step channel_equivalence make channel_equiv
  step channel_equivalence_bad_input make channel_equiv_bad_input
  step channel_floorplan_check python3 scripts/check_floorplan.py --level partition --def build/ime_channel/global_place.def \
    --lef build/platform/lef/*.lef --settings flow/ime_channel/setup.tcl --chains 8
  step channel_floorplan_bad_input scripts/check_floorplan_bad_input.sh build/ime_channel/global_place.def --level partition \
    --lef build/platform/lef/*.lef --settings flow/ime_channel/setup.tcl --chains 8
  step channel_early signoff run signoff/ime_channel.toml --early build/ime_channel/global_place.def -j 2 \
    --out build/ci/early_ime_channel
  step top_views make top_views
  step top_synthesis make top_synth
  step top_early signoff run signoff/oxlip_ime.toml --early build/oxlip_ime/synth.v -j 2 --out build/ci/early_oxlip_ime
}

unit_lane &
top_lane &
flow_lane &
wait

# The read-beat figure comes from the top's bench run.
step latency_check python3 scripts/check_latency.py build/probe/keystream_latency/seed_1.log build/probe/keystream_latency/seed_2.log \
  build/probe/keystream_latency/seed_3.log build/ci/signoff_oxlip_ime/bench/run.test=latency.log

summary
