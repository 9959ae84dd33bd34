ifndef TOOLS_MK
TOOLS_MK := $(lastword $(MAKEFILE_LIST))
TOOLS_DIR := $(abspath $(dir $(TOOLS_MK)))

# TOOLS
SYNTHESIS ?= gatesyn
PLACE_ROUTE ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
# OpenROAD draws the pictures, since the place-and-route tool has no GUI and
# its databases are passed on as DEF.
VIEWER ?= openroad

TOOL_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,OUT_DIR,REPORT_DIR)
define synthesize
	mkdir -p $(4) $(5)
	rm -rf $(4)/stages
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(4) \
	SYNTH_REPORT_DIR=$(5) SYNTH_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) --run-record $(4)/synth.record.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -40 $(4)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
# $(call place_route,SCRIPT,LOG) runs one stage script. The stage's own
# settings come in through the environment of the rule. The tool's own
# options for the repairs (place_route_options.tcl) are sourced by every
# stage, and the stages' rules list PLACE_ROUTE_INPUTS among their inputs.
PLACE_ROUTE_INPUTS := tools/place_route_options.tcl

define place_route
	PLACE_ROUTE_OPTIONS=$(TOOLS_DIR)/place_route_options.tcl $(PLACE_ROUTE) -no_init -no_splash -exit -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -40 $(2); exit 1; }
endef

# $(call view,SCRIPT,LOG) runs a script in OpenROAD's GUI without a display.
define view
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -gui -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -40 $(2); exit 1; }
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG). SIMULATION_THREADS caps the
# simulator's threads where it is set, and leaves the simulator's own choice
# where it is empty.
SIMULATION_THREADS ?=

define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) $(if $(SIMULATION_THREADS),--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)) > $(4) 2>&1 || { tail -40 $(4); exit 1; }
endef

# EQUIVALENCE
# $(call reference,TOP,FILES,OUT_FILE[,OPTIONS]) writes the RTL as the golden design.
define reference
	$(SYNTHESIS) ref --top $(1) --threads $(TOOL_THREADS) $(4) -o $(3) $(2)
endef

# $(call prove,JOB,LOG) only passes on exit 0; 2 is no answer.
define prove
	$(EQUIVALENCE) --config $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

endif
