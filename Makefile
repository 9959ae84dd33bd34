ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include flow/ime_channel.mk
include tools/equiv.mk
include tools/four_state.mk
-include flow/oxlip_ime.mk
include scripts/checks.mk
include scripts/clock_inventory.mk
include flow/handoff.mk

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make ci        checks run on every landing (see README)"
	@echo "make unit      unit benches of the cipher core, intake, datapath and top logic"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean build to GDS, then the sign-off"
	@echo "make handoff   both levels to GDS, then their views and manifest in build/handoff"

# CHECKS ON EVERY LANDING
.PHONY: ci unit model
ci: platform
	scripts/ci.sh

unit:
	python3 tests/test_prince_model.py
	scripts/run_prince_tb.sh
	scripts/run_intake_tb.sh 1
	scripts/run_datapath_tb.sh
	scripts/run_top_logic_tb.sh

model:
	scripts/run_models.sh

# SIGN-OFF
# Every level from its RTL to GDS, one whole sign-off run at a time, then the
# project's own checks on the final layouts.
.PHONY: signoff
signoff:
	scripts/signoff.sh
