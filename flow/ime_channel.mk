ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PLATFORM_DIR ?= $(BUILD)/platform

include $(ROOT)/tools/tools.mk

CHANNEL_DIR := $(BUILD)/ime_channel
CHANNEL_REPORTS := $(CHANNEL_DIR)/reports
CHANNEL_LOGS := $(CHANNEL_DIR)/logs
CHANNEL_STAMPS := $(CHANNEL_DIR)/stamps
CHANNEL_SDC := constraints/ime_channel_func.sdc

# The file list is the design's own ("files" in designs/ime_channel.json).
CHANNEL_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/ime_channel.json"))["files"]))')

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so a
# stage reruns on a real edit and not on a touch or a fresh checkout. The
# stamp lines carry + so that they run under make -n too, which then lists
# only the stages whose inputs really changed (and not what a rerun of a
# stage would change further down).
stamps = $(addprefix $(CHANNEL_STAMPS)/,$(addsuffix .md5,$(1)))

$(CHANNEL_STAMPS)/%.md5: FORCE
	@+mkdir -p $(@D)
	@+test -f $(ROOT)/$* || { echo "missing input $*"; exit 1; }
	@+md5sum < $(ROOT)/$* > $@.new
	@+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# A stamp reached only through a pattern rule would count as an intermediate
# file and be deleted after the run, and its copy would then rerun every time.
.PRECIOUS: $(CHANNEL_STAMPS)/%.md5

CHANNEL_FLOW_LIB := $(wildcard $(ROOT)/flow/lib/*.tcl)
CHANNEL_SETUP := $(call stamps,$(patsubst $(ROOT)/%,%,$(CHANNEL_FLOW_LIB)) flow/ime_channel/setup.tcl $(CHANNEL_SDC) $(PLACE_ROUTE_INPUTS))

# TECHNOLOGY
.PHONY: platform
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(call stamps,scripts/setup_platform.sh)
	$(ROOT)/scripts/setup_platform.sh $(PLATFORM_DIR)

# SYNTHESIS
$(CHANNEL_DIR)/synth.v: $(call stamps,$(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl scripts/setup_platform.sh) | $(PLATFORM_DIR)/config.mk
	$(call synthesize,ime_channel,$(addprefix $(ROOT)/,$(CHANNEL_RTL)),$(ROOT)/$(CHANNEL_SDC),$(CHANNEL_DIR),$(CHANNEL_REPORTS))

$(CHANNEL_STAMPS)/build/ime_channel/synth.v.md5: $(CHANNEL_DIR)/synth.v

# LAYOUT STAGES
# $(call channel_stage,STAGE,SCRIPT,INPUT[,MORE_ENVIRONMENT])
define channel_stage
	@mkdir -p $(CHANNEL_LOGS) $(CHANNEL_REPORTS)
	$(4) BLOCK=ime_channel STAGE=$(1) STAGE_SCRIPT=$(2) STAGE_INPUT=$(3) FLOW_DIR=$(ROOT)/flow \
	STAGE_OUT_DIR=$(CHANNEL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ROOT)/$(CHANNEL_SDC) \
	$(call place_route,$(ROOT)/flow/lib/run_stage.tcl,$(CHANNEL_LOGS)/$(1).log)
endef

$(CHANNEL_DIR)/floorplan.odb: $(call stamps,build/ime_channel/synth.v flow/ime_channel/floorplan.tcl flow/ime_channel/pdn.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,floorplan,floorplan.tcl,$(CHANNEL_DIR)/synth.v)

$(CHANNEL_DIR)/global_place.odb: $(CHANNEL_DIR)/floorplan.odb $(call stamps,flow/ime_channel/place.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,global_place,place.tcl,$<)

$(CHANNEL_DIR)/place.odb: $(CHANNEL_DIR)/global_place.odb $(call stamps,flow/ime_channel/place.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,place,place.tcl,$<)

$(CHANNEL_DIR)/clock.odb: $(CHANNEL_DIR)/place.odb $(call stamps,flow/ime_channel/clock.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,clock,clock.tcl,$<)

$(CHANNEL_DIR)/global_route.odb: $(CHANNEL_DIR)/clock.odb $(call stamps,flow/ime_channel/route.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,global_route,route.tcl,$<)

$(CHANNEL_DIR)/route.odb: $(CHANNEL_DIR)/global_route.odb $(call stamps,flow/ime_channel/route.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,route,route.tcl,$<)

# Hold is checked on extracted wires in a session that saves nothing, and the
# pins it lists are padded on the routed database.
$(CHANNEL_REPORTS)/hold_pads.txt: $(CHANNEL_DIR)/route.odb $(call stamps,flow/ime_channel/hold.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,hold_check,hold.tcl,$<,STAGE_SAVE=0)

$(CHANNEL_DIR)/hold.odb: $(CHANNEL_DIR)/route.odb $(CHANNEL_REPORTS)/hold_pads.txt $(call stamps,flow/ime_channel/hold.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,hold,hold.tcl,$<)

# The final stage writes its own database and DEF ahead of the extraction.
$(CHANNEL_DIR)/final.odb $(CHANNEL_DIR)/final.def &: $(CHANNEL_DIR)/hold.odb $(call stamps,flow/ime_channel/finish.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,final,finish.tcl,$<,STAGE_SAVE=0)

# GDS
# The DEF is streamed with the platform's layer map and merged with the
# kit's cell layouts. The SRAMs have no layout in the kit and keep their LEF pins.
CHANNEL_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/final.def $(call stamps,flow/lib/stream_gds.py)
	$(PYTHON_EXE) $(ROOT)/flow/lib/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --allow-empty 'fakeram.*' --pin-datatype 251 --out $@ $(CHANNEL_CELL_GDS) > $(CHANNEL_LOGS)/stream.log 2>&1 \
	  || { tail -20 $(CHANNEL_LOGS)/stream.log; exit 1; }

# VIEWS FOR THE TOP
# Each corner's timing view comes from a session of its own, from the routed
# database and extracted wires. The LEF comes with the slow corner.
CHANNEL_VIEWS := $(CHANNEL_DIR)/views
CHANNEL_CORNERS := SS TT FF

$(CHANNEL_VIEWS)/ime_channel_%.lib: $(CHANNEL_DIR)/final.odb $(call stamps,flow/ime_channel/abstract.tcl flow/lib/views.tcl $(CHANNEL_SDC))
	@mkdir -p $(CHANNEL_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_SOURCE=$(CHANNEL_DIR)/final.odb ABSTRACT_CORNER=$* \
	ABSTRACT_SDC=$(ROOT)/$(CHANNEL_SDC) ABSTRACT_DIR=$(CHANNEL_VIEWS) \
	$(call place_route,$(ROOT)/flow/ime_channel/abstract.tcl,$(CHANNEL_LOGS)/views_$*.log)

$(CHANNEL_VIEWS)/ime_channel.lef: $(CHANNEL_VIEWS)/ime_channel_SS.lib

$(CHANNEL_VIEWS)/ime_channel.v: $(CHANNEL_DIR)/final.odb $(call stamps,flow/lib/write_netlist.tcl)
	@mkdir -p $(@D) $(CHANNEL_LOGS)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/flow/lib/write_netlist.tcl,$(CHANNEL_LOGS)/views_netlist.log)

# The netlist for LVS keeps the physical-only cells and the supply pins.
$(CHANNEL_VIEWS)/ime_channel_physical.v: $(CHANNEL_DIR)/final.odb $(call stamps,scripts/physical_netlist.tcl)
	@mkdir -p $(@D) $(CHANNEL_LOGS)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/scripts/physical_netlist.tcl,$(CHANNEL_LOGS)/views_physical_netlist.log)

$(CHANNEL_VIEWS)/%.sdc: $(call stamps,constraints/%.sdc)
	@mkdir -p $(@D)
	cp $(ROOT)/constraints/$*.sdc $@

CHANNEL_VIEW_FILES := $(CHANNEL_CORNERS:%=$(CHANNEL_VIEWS)/ime_channel_%.lib) $(CHANNEL_VIEWS)/ime_channel.lef \
	$(CHANNEL_VIEWS)/ime_channel.v $(CHANNEL_VIEWS)/ime_channel_physical.v \
	$(CHANNEL_VIEWS)/ime_channel_func.sdc $(CHANNEL_VIEWS)/ime_channel_shift.sdc

# CHECKS AND PICTURE
# The check fails on an unconstrained endpoint, a constraint that names
# nothing, an illegal macro or an unconnected supply pin.
$(CHANNEL_REPORTS)/global_place_checks.rpt: $(CHANNEL_DIR)/global_place.odb $(call stamps,flow/ime_channel/check.tcl) $(CHANNEL_SETUP)
	$(call channel_stage,global_place_check,check.tcl,$<,STAGE_SAVE=0)
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(CHANNEL_LOGS)/global_place_check.log; then \
	  echo "FLOW ERROR: a constraint names nothing"; rm -f $@; exit 1; fi

$(CHANNEL_REPORTS)/detailed.png: $(CHANNEL_DIR)/place.odb $(call stamps,flow/lib/picture.tcl)
	LAYOUT_DEF=$(CHANNEL_DIR)/place.def PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call view,$(ROOT)/flow/lib/picture.tcl,$(CHANNEL_LOGS)/detailed_picture.log)

# The routed picture is kept near 300 KB, so it is drawn narrower.
$(CHANNEL_REPORTS)/routed.png: $(CHANNEL_DIR)/final.def $(call stamps,flow/ime_channel/routed_picture.tcl)
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=240 PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call view,$(ROOT)/flow/ime_channel/routed_picture.tcl,$(CHANNEL_LOGS)/routed_picture.log)

$(CHANNEL_REPORTS)/placed.png: $(CHANNEL_DIR)/global_place.odb $(call stamps,flow/lib/picture.tcl)
	LAYOUT_DEF=$(CHANNEL_DIR)/global_place.def PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call view,$(ROOT)/flow/lib/picture.tcl,$(CHANNEL_LOGS)/placed_picture.log)

# TARGETS
.PHONY: channel_synth channel_floorplan channel_global_place channel_place channel_clock channel_global_route channel_route channel_final channel_views channel_ci channel_picture channel_clean
channel_synth: $(CHANNEL_DIR)/synth.v
channel_floorplan: $(CHANNEL_DIR)/floorplan.odb
channel_global_place: $(CHANNEL_DIR)/global_place.odb
channel_place: $(CHANNEL_DIR)/place.odb $(CHANNEL_REPORTS)/detailed.png
channel_clock: $(CHANNEL_DIR)/clock.odb
channel_global_route: $(CHANNEL_DIR)/global_route.odb
channel_route: $(CHANNEL_DIR)/hold.odb
channel_final: $(CHANNEL_DIR)/final.gds $(CHANNEL_REPORTS)/routed.png
channel_views: $(CHANNEL_VIEW_FILES)
channel_picture: $(CHANNEL_REPORTS)/placed.png
channel_ci: $(CHANNEL_REPORTS)/global_place_checks.rpt $(CHANNEL_REPORTS)/placed.png
channel_clean:
	rm -rf $(CHANNEL_DIR)
