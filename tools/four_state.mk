ifndef FOUR_STATE_MK
FOUR_STATE_MK := $(lastword $(MAKEFILE_LIST))

include $(dir $(FOUR_STATE_MK))tools.mk

ROOT ?= $(abspath $(dir $(FOUR_STATE_MK))..)
BUILD ?= $(ROOT)/build

FOUR_STATE_DIR := $(BUILD)/probe/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_THREADS ?= 2
FOUR_STATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/oxlip_ime.json"))["files"]))')

# FILE LIST
# $(call four_state_files,RTL_ROOT,FILE,RTL,BENCH) lists the RTL files RTL under RTL_ROOT, the macro
# and clock-gate models and the bench files BENCH. The RTL carries no timescale, so the list sets one.
define four_state_files
	@mkdir -p $(dir $(2))
	@{ echo "--timescale 1ns/1ps"; \
	  echo "--threads $(FOUR_STATE_THREADS)"; \
	  for file in $(3); do echo "$(1)/$$file"; done; \
	  ls $(ROOT)/sim/*.v; \
	  for file in $(4); do echo "$(ROOT)/$$file"; done; } > $(2)
endef

# RUN
.PHONY: four_state four_state_bad_input
four_state:
	$(call four_state_files,$(ROOT),$(FOUR_STATE_DIR)/files.f,$(FOUR_STATE_RTL),tests/four_state_tb.sv)
	$(call simulate,$(FOUR_STATE_DIR)/files.f,four_state_tb,$(FOUR_STATE_SEED),$(FOUR_STATE_DIR)/run.log)
	@grep -E '^(four_state_tb|UNKNOWN)' $(FOUR_STATE_DIR)/run.log

# PARTITION
FOUR_STATE_CHANNEL_DIR := $(BUILD)/probe/four_state_channel
FOUR_STATE_CHANNEL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/ime_channel.json"))["files"]))')
FOUR_STATE_CHANNEL_BENCH := tb/prince_ref_pkg.sv tests/four_state_channel_tb.sv

.PHONY: four_state_channel four_state_channel_bad_input
four_state_channel:
	$(call four_state_files,$(ROOT),$(FOUR_STATE_CHANNEL_DIR)/files.f,$(FOUR_STATE_CHANNEL_RTL),$(FOUR_STATE_CHANNEL_BENCH))
	$(call simulate,$(FOUR_STATE_CHANNEL_DIR)/files.f,four_state_channel_tb,$(FOUR_STATE_SEED),$(FOUR_STATE_CHANNEL_DIR)/run.log)
	@grep -E '^(four_state_channel_tb|UNKNOWN|IDLE|ERROR)' $(FOUR_STATE_CHANNEL_DIR)/run.log

# BAD INPUT
# A copy of the RTL whose intake loses the reset of its ch_sync_valid register. The run on it must
# end in an error that names that output (ch0_sync_valid at the top, ch_sync_valid at the
# partition), and a clean exit or any other error fails the target.
FOUR_STATE_BAD := $(FOUR_STATE_DIR)/bad_input
FOUR_STATE_CHANNEL_BAD := $(FOUR_STATE_CHANNEL_DIR)/bad_input
FOUR_STATE_CUT := ^      ch_sync_valid <= 1'b0;$$

# $(call four_state_damage,DIR) copies the RTL to DIR/rtl and removes the reset line from the copy.
define four_state_damage
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(ROOT)/rtl $(1)/rtl
	@test "$$(grep -c "$(FOUR_STATE_CUT)" $(ROOT)/rtl/ime_intake.sv)" = 1 \
	  || { echo "FAIL the reset line to remove is not found exactly once in rtl/ime_intake.sv"; exit 1; }
	@sed -i "/$(FOUR_STATE_CUT)/d" $(1)/rtl/ime_intake.sv
	@diff $(ROOT)/rtl/ime_intake.sv $(1)/rtl/ime_intake.sv | grep '^[<>]' || true
endef

# $(call four_state_refused,FILE_LIST,TOP,LOG,OUTPUT) passes only if the run fails with OUTPUT unknown.
define four_state_refused
	@$(SIMULATOR) sim -f $(1) --top $(2) --seed $(FOUR_STATE_SEED) > $(3) 2>&1; \
	status=$$?; \
	grep -E '^($(2)|UNKNOWN $(4) )' $(3); \
	echo "damaged RTL: exit $$status"; \
	if [ $$status -eq 0 ]; then echo "FAIL the check passed the damaged RTL"; exit 1; fi; \
	if ! grep -q '^UNKNOWN $(4) ' $(3); then \
	  tail -20 $(3); echo "FAIL the damaged RTL failed for another reason"; exit 1; fi; \
	echo "PASS the check refuses the damaged RTL"
endef

four_state_bad_input:
	$(call four_state_damage,$(FOUR_STATE_BAD))
	$(call four_state_files,$(FOUR_STATE_BAD),$(FOUR_STATE_BAD)/files.f,$(FOUR_STATE_RTL),tests/four_state_tb.sv)
	$(call four_state_refused,$(FOUR_STATE_BAD)/files.f,four_state_tb,$(FOUR_STATE_BAD)/run.log,ch0_sync_valid)

four_state_channel_bad_input:
	$(call four_state_damage,$(FOUR_STATE_CHANNEL_BAD))
	$(call four_state_files,$(FOUR_STATE_CHANNEL_BAD),$(FOUR_STATE_CHANNEL_BAD)/files.f,$(FOUR_STATE_CHANNEL_RTL),$(FOUR_STATE_CHANNEL_BENCH))
	$(call four_state_refused,$(FOUR_STATE_CHANNEL_BAD)/files.f,four_state_channel_tb,$(FOUR_STATE_CHANNEL_BAD)/run.log,ch_sync_valid)

endif
