ifndef EQUIV_MK
EQUIV_MK := $(lastword $(MAKEFILE_LIST))

include $(dir $(EQUIV_MK))tools.mk

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600

CHANNEL_EQUIV_DIR := $(BUILD)/equiv/ime_channel
CHANNEL_EQUIV_INPUTS := $(CHANNEL_EQUIV_DIR)/inputs
CHANNEL_MACROS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/ime_channel.json"))["macros"]))')

# LIBRARIES
# The same cells as synthesis, with the SRAM views last. Each pattern must
# match one file, and the paths are resolved because build/ is a link.
EQUIV_LIBERTY = $(foreach vt,RVT LVT,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib)) \
	$(CHANNEL_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

define resolve_liberty
	liberty=$$(realpath -e $(EQUIV_LIBERTY)) || exit 1; \
	if [ $$(echo $$liberty | wc -w) -ne $(words $(EQUIV_LIBERTY)) ]; then \
	  echo "expected $(words $(EQUIV_LIBERTY)) Liberty files, found: $$liberty"; exit 1; fi
endef

# JOB FILE
# $(call equiv_job,JOB,CANDIDATE,NAME) compares inputs/CANDIDATE with the
# reference and writes NAME.json and NAME.detail.log beside JOB. The job is
# replaced only when its text changes, so that a new budget or thread count
# reruns the proof and nothing else does.
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder of JOB and reads its inputs one folder below.
define equiv_job
	@mkdir -p $(dir $(1))
	@$(resolve_liberty); \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/$(2)', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'ime_channel'"; \
	  echo "verilog_design2_top: 'ime_channel'"; \
	  echo "liberty_files: [$$(printf "'%s', " $$liberty | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: '$(3).json'"; \
	  echo "log_file: '$(3).detail.log'"; \
	} > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# REFERENCE
# The scan outputs are tied off in the RTL and stitched in the layout, so they
# are compared on neither side.
$(CHANNEL_EQUIV_INPUTS)/reference.v: $(call stamps,$(CHANNEL_RTL) designs/ime_channel.json tools/equiv.mk) | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	@$(resolve_liberty); \
	options="$$(printf -- '--lib %s ' $$liberty) --remove-port scan_out --findings $@.findings"; \
	$(call reference,ime_channel,$(addprefix $(ROOT)/,$(CHANNEL_RTL)),$@,$$options) \
	  > $(CHANNEL_EQUIV_DIR)/reference.log 2>&1 || { rm -f $@; tail -20 $(CHANNEL_EQUIV_DIR)/reference.log; exit 1; }

# NETLIST
# The netlist of the last CI stage, without taps, and a trimmed copy without
# the scan outputs for the proof.
$(CHANNEL_EQUIV_INPUTS)/netlist.v: $(CHANNEL_DIR)/global_place.odb $(call stamps,flow/lib/write_netlist.tcl)
	@mkdir -p $(@D)
	@rm -f $@
	NETLIST_DATABASE=$< NETLIST_FILE=$(CHANNEL_EQUIV_DIR)/global_place.v \
	NETLIST_TRIMMED_FILE=$@ NETLIST_TRIMMED_PORTS='scan_out*' \
	$(call place_route,$(ROOT)/flow/lib/write_netlist.tcl,$(CHANNEL_EQUIV_DIR)/netlist.log)

# HINTS
$(CHANNEL_EQUIV_INPUTS)/stages/hints.lec: $(CHANNEL_DIR)/synth.v
	@mkdir -p $(CHANNEL_EQUIV_INPUTS)
	rm -rf $(CHANNEL_EQUIV_INPUTS)/stages
	cp -r $(CHANNEL_DIR)/stages $(CHANNEL_EQUIV_INPUTS)/stages
	@test -f $@ || { echo "synthesis wrote no $(@F)"; exit 1; }

# PROOF
$(CHANNEL_EQUIV_DIR)/proof.yaml: FORCE | $(PLATFORM_DIR)/config.mk
	$(call equiv_job,$@,netlist.v,proof)

$(CHANNEL_EQUIV_DIR)/proof.verdict: $(CHANNEL_EQUIV_DIR)/proof.yaml $(CHANNEL_EQUIV_INPUTS)/reference.v \
		$(CHANNEL_EQUIV_INPUTS)/netlist.v $(CHANNEL_EQUIV_INPUTS)/stages/hints.lec
	@rm -f $@
	cd "$$(realpath $(CHANNEL_EQUIV_DIR))" || exit 1; \
	start=$$(date +%s); \
	$(call prove,proof.yaml,proof.log); \
	{ grep -m1 'Verdict:' proof.log | sed 's/.*Verdict: //'; \
	  echo "wall time $$(( $$(date +%s) - start )) s at $(EQUIV_THREADS) threads"; } > $(@F)

# BAD INPUT
# One gate that feeds the read path's cipher register gets two inputs swapped.
# The same job must then end in exit 1. Exit 2 (no answer) is a failure too.
$(CHANNEL_EQUIV_INPUTS)/netlist_damaged.v: $(CHANNEL_EQUIV_INPUTS)/netlist.v $(call stamps,scripts/damage_netlist.py)
	python3 $(ROOT)/scripts/damage_netlist.py $< $@ --register u_read_path.xor_cipher > $(CHANNEL_EQUIV_DIR)/damage.log

$(CHANNEL_EQUIV_DIR)/proof_damaged.yaml: FORCE | $(PLATFORM_DIR)/config.mk
	$(call equiv_job,$@,netlist_damaged.v,proof_damaged)

# TARGETS
.PHONY: channel_equiv channel_equiv_bad_input
channel_equiv: $(CHANNEL_EQUIV_DIR)/proof.verdict
	@cat $<

channel_equiv_bad_input: $(CHANNEL_EQUIV_DIR)/proof.verdict $(CHANNEL_EQUIV_DIR)/proof_damaged.yaml \
		$(CHANNEL_EQUIV_INPUTS)/netlist_damaged.v
	@cat $(CHANNEL_EQUIV_DIR)/damage.log
	@cd "$$(realpath $(CHANNEL_EQUIV_DIR))" || exit 1; \
	start=$$(date +%s); \
	$(EQUIVALENCE) --config proof_damaged.yaml > proof_damaged.log 2>&1; \
	status=$$?; \
	grep -m1 'Verdict:' proof_damaged.log; \
	echo "damaged netlist: exit $$status after $$(( $$(date +%s) - start )) s at $(EQUIV_THREADS) threads"; \
	if [ $$status -ne 1 ]; then \
	  tail -20 proof_damaged.log; \
	  echo "FAIL the damaged netlist was not refused with exit 1"; exit 1; \
	fi; \
	echo "PASS the damaged netlist is refused"

endif
