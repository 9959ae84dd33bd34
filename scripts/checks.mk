ifndef CHECKS_MK
CHECKS_MK := $(lastword $(MAKEFILE_LIST))

ROOT ?= $(abspath $(dir $(CHECKS_MK))..)
BUILD ?= $(ROOT)/build
ifeq ($(TOP_DIR),)
include $(ROOT)/flow/oxlip_ime.mk
endif

CHECKS_DIR := $(BUILD)/checks
PLATFORM_LEF = $(wildcard $(PLATFORM_DIR)/lef/*.lef)

# Each check reruns on every call and fails on a missing input, so a report
# left from an earlier layout never passes for the current one.
.PHONY: own_checks own_checks_bad_input vt_mix vt_mix_bad_input scan_shift scan_shift_bad_input \
	scan_shift_top scan_shift_top_bad_input \
	ir_split ir_split_cells ir_split_bad_input flat_timing flat_timing_bad_input

own_checks: vt_mix scan_shift scan_shift_top flat_timing ir_split
own_checks_bad_input: vt_mix_bad_input scan_shift_bad_input scan_shift_top_bad_input flat_timing_bad_input ir_split_bad_input

# THRESHOLD-VOLTAGE MIX
VT_STAGE ?= place
TOP_VT_STAGE ?= $(VT_STAGE)
VT_RVT_MIN := 30

vt_mix:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	python3 $(ROOT)/scripts/vt_mix.py --level ime_channel --def $(CHANNEL_DIR)/$(VT_STAGE).def \
	  --lef $(PLATFORM_LEF) --min-rvt $(VT_RVT_MIN) --out $(CHECKS_DIR)/vt_mix_ime_channel.txt || status=1; \
	python3 $(ROOT)/scripts/vt_mix.py --level oxlip_ime --def $(TOP_DIR)/$(TOP_VT_STAGE).def \
	  --lef $(PLATFORM_LEF) $(PARTITION_LEF) --min-rvt $(VT_RVT_MIN) --out $(CHECKS_DIR)/vt_mix_oxlip_ime.txt || status=1; \
	exit $$status

vt_mix_bad_input:
	@$(ROOT)/scripts/vt_mix_bad_input.sh $(CHANNEL_DIR)/$(VT_STAGE).def --lef $(PLATFORM_LEF) --min-rvt $(VT_RVT_MIN)

# SCAN SHIFT
# The netlists of the placed levels, or of a later stage with SCAN_STAGE.
# The chain lengths are those the stitchers reported at global placement.
SCAN_STAGE ?= place
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST := $(SCAN_DIR)/ime_channel_$(SCAN_STAGE).v
SCAN_CHAINS := $(CHANNEL_REPORTS)/scan_chains.rpt
SCAN_TOP_NETLIST := $(SCAN_DIR)/oxlip_ime_$(SCAN_STAGE).v
SCAN_TOP_CHAINS := $(TOP_REPORTS)/scan_chains.rpt
SCAN_SEED := 1

$(SCAN_NETLIST): $(CHANNEL_DIR)/$(SCAN_STAGE).odb $(ROOT)/flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/flow/lib/write_netlist.tcl,$(SCAN_DIR)/netlist_$(SCAN_STAGE).log)

$(SCAN_TOP_NETLIST): $(TOP_DIR)/$(SCAN_STAGE).odb $(ROOT)/flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/flow/lib/write_netlist.tcl,$(SCAN_DIR)/netlist_top_$(SCAN_STAGE).log)

# $(call scan_run,NETLIST,WORK_DIR[,TOP_NETLIST]) prepares, simulates and judges
# one partition netlist, or the top netlist with eight instances of it.
# The simulation runs in a subshell, so that the judge reports even after it failed.
scan_level = $(if $(1),--top $(1) $(SCAN_TOP_CHAINS))
scan_bench = $(if $(1),scan_shift_top_tb,scan_shift_tb)

define scan_run
	$(ROOT)/scripts/scan_shift.sh $(call scan_level,$(3)) prepare $(1) $(SCAN_CHAINS) $(2) > $(2).prepare.log || { cat $(2).prepare.log; exit 1; }; \
	( $(call simulate,$(2)/files.f,$(call scan_bench,$(3)),$(SCAN_SEED),$(2)/run.log) ) > /dev/null; \
	$(ROOT)/scripts/scan_shift.sh $(call scan_level,$(3)) judge $(1) $(SCAN_CHAINS) $(2) $$?
endef

# One simulator thread for the scan checks
scan_shift scan_shift_bad_input scan_shift_top scan_shift_top_bad_input: SIMULATION_THREADS = 1

scan_shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/$(SCAN_STAGE)
	@$(call scan_run,$<,$(SCAN_DIR)/$(SCAN_STAGE))

scan_shift_top: $(SCAN_TOP_NETLIST) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/top_$(SCAN_STAGE)
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/top_$(SCAN_STAGE),$(SCAN_TOP_NETLIST))

# BAD INPUT
# One copy of the netlist has one SI link cut, another has the SI links of two
# flops a quarter of the netlist apart swapped. Each must fail on a chain.
scan_shift_bad_input: $(SCAN_NETLIST)
	@status=0; \
	for damage in cut swap; do \
	  case $$damage in cut) what="one SI link cut";; swap) what="two SI links swapped";; esac; \
	  work=$(SCAN_DIR)/bad_$$damage; \
	  mkdir -p $$work; \
	  python3 $(ROOT)/scripts/damage_scan_links.py $< $$work.v --damage $$damage || exit 1; \
	  if { $(call scan_run,$$work.v,$$work); } > $$work.judge.log; then \
	    cat $$work.judge.log; echo "FAIL the scan check passed a netlist with $$what"; status=1; \
	  elif ! grep -q '^FAIL chain' $$work.judge.log; then \
	    cat $$work.judge.log; echo "FAIL the scan check refused a netlist with $$what for another reason"; status=1; \
	  else \
	    echo "PASS the scan check fails a netlist with $$what: $$(grep '^FAIL chain' $$work.judge.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$status

# A copy of the top netlist has one SI link cut, a copy of the partition
# netlist, which all eight instances then share, has one cut, and another
# copy of the top netlist has the SI links of two flops a quarter of it apart
# swapped. Each must fail on a chain.
scan_shift_top_bad_input: $(SCAN_TOP_NETLIST) $(SCAN_NETLIST)
	@status=0; \
	for case in top_cut partition_cut top_swap; do \
	  level=$${case%_*}; damage=$${case#*_}; \
	  case $$damage in cut) what="one SI link cut";; swap) what="two SI links swapped";; esac; \
	  work=$(SCAN_DIR)/bad_$$case; \
	  mkdir -p $$work; \
	  top=$(SCAN_TOP_NETLIST); partition=$(SCAN_NETLIST); \
	  if [ $$level = top ]; then source=$$top; top=$$work.v; else source=$$partition; partition=$$work.v; fi; \
	  python3 $(ROOT)/scripts/damage_scan_links.py $$source $$work.v --damage $$damage || exit 1; \
	  if { $(call scan_run,$$partition,$$work,$$top); } > $$work.judge.log; then \
	    cat $$work.judge.log; echo "FAIL the top scan check passed a $$level netlist with $$what"; status=1; \
	  elif ! grep -q '^FAIL chain' $$work.judge.log; then \
	    cat $$work.judge.log; echo "FAIL the top scan check refused a $$level netlist with $$what for another reason"; status=1; \
	  else \
	    echo "PASS the top scan check fails a $$level netlist with $$what: $$(grep '^FAIL chain' $$work.judge.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$status

# IR DROP SPLIT
# The limits of the specification's IR table, in percent of the supply.
IR_PARTITION_MAX := 0.5
IR_TOP_MAX := 2.5
IR_SUM_MAX := 3.0
IR_OPTIONS = --partition-max $(IR_PARTITION_MAX) --top-max $(IR_TOP_MAX) --sum-max $(IR_SUM_MAX)

# The top is judged on the sign-off's own figure, which draws each partition
# copy's current at one node. ir_split_cells reads the top's own cells alone,
# to find where the top's grid is weak (see the own-checks note).
ir_split:
	@python3 $(ROOT)/scripts/ir_split.py $(IR_OPTIONS) \
	  --partition $(BUILD)/signoff/ime_channel/report.json --top $(BUILD)/signoff/oxlip_ime/report.json

ir_split_cells:
	@python3 $(ROOT)/scripts/ir_split.py $(IR_OPTIONS) \
	  --partition $(BUILD)/signoff/ime_channel/report.json --top $(BUILD)/signoff/oxlip_ime/report.json \
	  --top-cells $(BUILD)/signoff/oxlip_ime/ir

ir_split_bad_input:
	@$(ROOT)/scripts/ir_split_bad_input.sh $(IR_OPTIONS)

# FLAT TIMING
# FLAT_VIEWS = placed times netlists written from both levels' placed
# databases, with parasitics estimated from the placement and ideal clocks.
# FLAT_VIEWS = flow takes netlists written from the flow's final databases and
# the flow's one extraction for both corners. FLAT_VIEWS = final reads the
# sign-off folders' final netlists and extracted parasitics of each corner.
FLAT_VIEWS ?= placed
FLAT_DIR := $(CHECKS_DIR)/flat_timing/$(FLAT_VIEWS)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# LIBERTY
# The clock gates' falling output arc is conditioned on ENA and SE. With SE
# held at 1 in shift the timer can pass no clock edge through the gate, so the
# flop Liberty is read from copies without that condition, as in sign-off.
FLAT_LIB_DIR := $(CHECKS_DIR)/flat_timing/liberty
FLAT_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x34
flat_platform_lib = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib)
flat_liberty = $(foreach vt,RVT LVT,$(foreach family,AO INVBUF OA SIMPLE,$(call flat_platform_lib,$(family),$(vt),$(1))) \
	$(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(FLAT_LIB_DIR)/%,$(call flat_platform_lib,SEQ,$(vt),$(1)))) \
	$(FLAT_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
FLAT_SEQ_COPIES := $(foreach corner,$(FLAT_CORNERS),$(filter $(FLAT_LIB_DIR)/%,$(call flat_liberty,$(corner))))

$(FLAT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ { previous = $$0; next } \
	  { previous = $$0; print }' $< > $@.new
	@test "$$(grep -c 'timing_type : combinational_fall;' $@.new)" -gt 0 || { echo "no clock gate arc in $<"; exit 1; }
	@mv $@.new $@

# VIEWS
ifeq ($(FLAT_VIEWS),placed)
FLAT_PARTITION_NETLIST := $(FLAT_DIR)/ime_channel.v
FLAT_TOP_NETLIST := $(FLAT_DIR)/oxlip_ime.v
flat_spef = $(FLAT_DIR)/$(1).spef
FLAT_INPUTS := $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SEQ_COPIES)
else ifeq ($(FLAT_VIEWS),flow)
FLAT_PARTITION_NETLIST := $(FLAT_DIR)/ime_channel.v
FLAT_TOP_NETLIST := $(FLAT_DIR)/oxlip_ime.v
flat_spef = $(BUILD)/$(1)/final.spef
FLAT_INPUTS := $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SEQ_COPIES)

$(FLAT_DIR)/%.v: $(BUILD)/%/final.odb $(ROOT)/flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/flow/lib/write_netlist.tcl,$(@D)/netlist_$*.log)
else
FLAT_PARTITION_NETLIST := $(BUILD)/signoff/ime_channel/layout/final.v
FLAT_TOP_NETLIST := $(BUILD)/signoff/oxlip_ime/layout/final.v
flat_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
FLAT_INPUTS := $(FLAT_SEQ_COPIES)
endif

ifeq ($(FLAT_VIEWS),placed)
$(FLAT_DIR)/ime_channel.v: $(CHANNEL_DIR)/place.odb $(ROOT)/scripts/placed_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	VIEWS_DATABASE=$< VIEWS_NETLIST=$@ VIEWS_SPEF=$(@D)/ime_channel.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call place_route,$(ROOT)/scripts/placed_views.tcl,$(@D)/views_ime_channel.log)

$(FLAT_DIR)/oxlip_ime.v: $(TOP_DIR)/place.odb $(ROOT)/scripts/placed_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	VIEWS_DATABASE=$< VIEWS_NETLIST=$@ VIEWS_SPEF=$(@D)/oxlip_ime.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEWS_EXTRA_LIBS=$(PARTITION_LIB) \
	$(call place_route,$(ROOT)/scripts/placed_views.tcl,$(@D)/views_oxlip_ime.log)
endif

# $(call flat_run,MODE,CORNER,PARTITION_SPEF,TOP_SPEF,OUT[,SDC]) times one mode at
# one corner and adds its items to the counts; SDC replaces the mode's
# constraints.
define flat_run
	( FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_VIEWS=$(FLAT_VIEWS) FLAT_LIBERTY="$(strip $(call flat_liberty,$(2)))" \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_PARTITION_SPEF=$(3) FLAT_TOP_SPEF=$(4) FLAT_SDC=$(or $(6),$(ROOT)/constraints/oxlip_ime_$(1).sdc) FLAT_REPORT=$(5).rpt \
	  $(call place_route,$(ROOT)/scripts/flat_timing.tcl,$(5).log) ) > /dev/null 2>&1; \
	grep -E '^(flat timing|parasitics:|PASS|FAIL) ' $(5).log 2>/dev/null || true; \
	passed=$$((passed + $$(cat $(5).log 2>/dev/null | grep -c '^PASS '))); \
	failed=$$((failed + $$(cat $(5).log 2>/dev/null | grep -c '^FAIL '))); \
	grep -qE '^[0-9]+ passed, [0-9]+ failed' $(5).log 2>/dev/null || { echo "FAIL $(1)/$(2): the run ended early, see $(5).log"; failed=$$((failed + 1)); }
endef

flat_timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@passed=0; failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(call flat_spef,ime_channel,$(corner)),$(call flat_spef,oxlip_ime,$(corner)),$(FLAT_DIR)/$(mode)_$(corner));)) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BAD INPUT
# The same run without the top's parasitics must stop at its inputs, and one
# on constraints whose port delays count from the bare clock edge must fail
# the reference item.
flat_timing_bad_input: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/bad_input
	@passed=0; failed=0; \
	$(call flat_run,func,SS,$(call flat_spef,ime_channel,SS),$(FLAT_DIR)/bad_input/missing.spef,$(FLAT_DIR)/bad_input/func_SS); \
	if [ $$failed -eq 0 ]; then echo "FAIL flat timing passed without the top's parasitics"; exit 1; fi; \
	if ! grep -q '^FAIL inputs: missing' $(FLAT_DIR)/bad_input/func_SS.log; then \
	  echo "FAIL flat timing refused the run for another reason"; exit 1; fi; \
	echo "PASS flat timing fails a run without the top's parasitics"; \
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $(ROOT)/constraints/oxlip_ime_func.sdc > $(FLAT_DIR)/bad_input/unreferenced_func.sdc; \
	passed=0; failed=0; \
	$(call flat_run,func,SS,$(call flat_spef,ime_channel,SS),$(call flat_spef,oxlip_ime,SS),$(FLAT_DIR)/bad_input/unreferenced_SS,$(FLAT_DIR)/bad_input/unreferenced_func.sdc); \
	if ! grep -q '^FAIL reference/' $(FLAT_DIR)/bad_input/unreferenced_SS.log; then \
	  echo "FAIL flat timing took constraints without a port reference"; exit 1; fi; \
	echo "PASS flat timing fails constraints whose port delays name no reference register"

endif
