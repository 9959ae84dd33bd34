ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PLATFORM_DIR ?= $(BUILD)/platform

# The top needs the partition's rules for its views.
ifeq ($(CHANNEL_DIR),)
include $(ROOT)/flow/ime_channel.mk
endif
include $(ROOT)/tools/tools.mk

TOP_DIR := $(BUILD)/oxlip_ime
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS := $(TOP_DIR)/logs
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_SDC := constraints/oxlip_ime_func.sdc

# The file list is the design's own ("files" in designs/oxlip_ime.json).
# The partition's RTL is among them and is read as a black box.
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/oxlip_ime.json"))["files"]))')

# CONTENT STAMPS
top_stamps = $(addprefix $(TOP_STAMPS)/,$(addsuffix .md5,$(1)))

$(TOP_STAMPS)/%.md5: FORCE
	@+mkdir -p $(@D)
	@+test -f $(ROOT)/$* || { echo "missing input $*"; exit 1; }
	@+md5sum < $(ROOT)/$* > $@.new
	@+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# A stamp reached only through a pattern rule would count as an intermediate
# file and be deleted after the run, and its copy would then rerun every time.
.PRECIOUS: $(TOP_STAMPS)/%.md5

TOP_SETUP := $(call top_stamps,$(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/flow/lib/*.tcl)) flow/oxlip_ime/setup.tcl $(TOP_SDC) $(PLACE_ROUTE_INPUTS))

# PARTITION VIEWS
# The abstract comes from the partition's newest placed database, one corner
# a session. PARTITION_SOURCE may name an earlier one, such as the floorplan,
# for trials before the partition is placed.
PARTITION_VIEWS := $(TOP_DIR)/partition
PARTITION_LEF := $(PARTITION_VIEWS)/ime_channel.lef
PARTITION_LIB := $(PARTITION_VIEWS)/ime_channel_SS.lib
PARTITION_CORNERS := SS TT FF
PARTITION_PLACED := place clock route final
PARTITION_DATABASES := $(wildcard $(PARTITION_PLACED:%=$(CHANNEL_DIR)/%.odb))
PARTITION_SOURCE ?= $(if $(PARTITION_DATABASES),$(firstword $(shell ls -t $(PARTITION_DATABASES))),$(CHANNEL_DIR)/place.odb)

# Once the partition's flow has written its views from the routed layout
# (build/ime_channel/views), they are copied in here instead, so that the
# paths that the sign-off names stay the same. The partition's outputs are
# followed by content stamps, so that the top never starts the partition's
# own rules, and the LEF, which every corner's rule brings, is copied only
# when it differs.
CHANNEL_VIEWS := $(CHANNEL_DIR)/views
CHANNEL_GDS := $(CHANNEL_DIR)/final.gds
CHANNEL_VIEW_STAMPS := $(call top_stamps,build/ime_channel/views/ime_channel.lef $(PARTITION_CORNERS:%=build/ime_channel/views/ime_channel_%.lib))

ifneq ($(wildcard $(CHANNEL_VIEWS)/ime_channel.lef),)
$(PARTITION_VIEWS)/ime_channel_%.lib: $(CHANNEL_VIEW_STAMPS)
	@mkdir -p $(@D)
	cp $(CHANNEL_VIEWS)/ime_channel_$*.lib $@
	cmp -s $(CHANNEL_VIEWS)/ime_channel.lef $(PARTITION_LEF) || cp $(CHANNEL_VIEWS)/ime_channel.lef $(PARTITION_LEF)
	echo "source $(CHANNEL_VIEWS)" > $(PARTITION_VIEWS)/source_$*.txt
else
$(PARTITION_VIEWS)/ime_channel_%.lib: $(PARTITION_SOURCE) $(call top_stamps,flow/ime_channel/abstract.tcl flow/lib/views.tcl $(CHANNEL_SDC))
	@mkdir -p $(TOP_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_SOURCE=$(PARTITION_SOURCE) ABSTRACT_CORNER=$* \
	ABSTRACT_SDC=$(ROOT)/$(CHANNEL_SDC) ABSTRACT_DIR=$(PARTITION_VIEWS) \
	$(call place_route,$(ROOT)/flow/ime_channel/abstract.tcl,$(TOP_LOGS)/abstract_$*.log)
endif

$(PARTITION_LEF): $(PARTITION_LIB)

# SYNTHESIS
# The partition stays an instance of its slow timing view.
$(TOP_DIR)/synth.v: export SYNTH_EXTRA_LIBS := $(PARTITION_LIB)
$(TOP_DIR)/synth.v: export SYNTH_BLACKBOXES := ime_channel
$(TOP_DIR)/synth.v: $(call top_stamps,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl) $(PARTITION_LIB) | $(PLATFORM_DIR)/config.mk
	$(call synthesize,oxlip_ime,$(addprefix $(ROOT)/,$(TOP_RTL)),$(ROOT)/$(TOP_SDC),$(TOP_DIR),$(TOP_REPORTS))

$(TOP_STAMPS)/build/oxlip_ime/synth.v.md5: $(TOP_DIR)/synth.v

# LAYOUT STAGES
# $(call top_stage,STAGE,SCRIPT,INPUT[,SETTINGS])
define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(4) BLOCK=oxlip_ime STAGE=$(1) STAGE_SCRIPT=$(2) STAGE_INPUT=$(3) FLOW_DIR=$(ROOT)/flow \
	STAGE_OUT_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ROOT)/$(TOP_SDC) \
	PARTITION_LEF=$(PARTITION_LEF) \
	PARTITION_LIB_SS=$(PARTITION_VIEWS)/ime_channel_SS.lib PARTITION_LIB_FF=$(PARTITION_VIEWS)/ime_channel_FF.lib \
	$(call place_route,$(ROOT)/flow/lib/run_stage.tcl,$(TOP_LOGS)/$(1).log)
endef

$(TOP_DIR)/floorplan.odb: $(call top_stamps,build/oxlip_ime/synth.v flow/oxlip_ime/floorplan.tcl flow/oxlip_ime/pdn.tcl) $(PARTITION_LEF) $(TOP_SETUP)
	$(call top_stage,floorplan,floorplan.tcl,$(TOP_DIR)/synth.v)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/floorplan.odb $(call top_stamps,flow/oxlip_ime/place.tcl) $(TOP_SETUP)
	$(call top_stage,global_place,place.tcl,$<)

$(TOP_DIR)/place.odb: $(TOP_DIR)/global_place.odb $(call top_stamps,flow/oxlip_ime/place.tcl) $(TOP_SETUP)
	$(call top_stage,place,place.tcl,$<)

# The global route attempt keeps no database, only its guides and reports.
$(TOP_REPORTS)/congestion_map.csv: $(TOP_DIR)/place.odb $(call top_stamps,flow/oxlip_ime/place.tcl) $(TOP_SETUP)
	$(call top_stage,route_trial,place.tcl,$<,STAGE_SAVE=0)

# The tree and the routed stages are timed at SS and FF, with the
# partition's view of each.
TOP_CORNER_VIEWS := $(PARTITION_VIEWS)/ime_channel_SS.lib $(PARTITION_VIEWS)/ime_channel_FF.lib

$(TOP_DIR)/clock.odb: $(TOP_DIR)/place.odb $(call top_stamps,flow/oxlip_ime/clock.tcl flow/oxlip_ime/clock_trunk.tcl flow/oxlip_ime/trunk_balance.tcl) $(TOP_CORNER_VIEWS) $(TOP_SETUP)
	$(call top_stage,clock,clock.tcl,$<)

# The route stage writes its database ahead of the extraction and leaves the
# SPEF for the hold round.
$(TOP_DIR)/route.odb: $(TOP_DIR)/clock.odb $(call top_stamps,flow/oxlip_ime/route.tcl flow/oxlip_ime/trunk_balance.tcl) $(TOP_CORNER_VIEWS) $(TOP_SETUP)
	$(call top_stage,route,route.tcl,$<,STAGE_SAVE=0)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(call top_stamps,flow/oxlip_ime/eco.tcl flow/oxlip_ime/trunk_balance.tcl) $(TOP_CORNER_VIEWS) $(TOP_SETUP)
	$(call top_stage,eco,eco.tcl,$<)

# The final stage writes its database and DEF itself, ahead of the extraction.
$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb $(call top_stamps,flow/oxlip_ime/final.tcl flow/oxlip_ime/trunk_balance.tcl) $(TOP_CORNER_VIEWS) $(TOP_SETUP)
	$(call top_stage,final,final.tcl,$<,STAGE_SAVE=0)

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

# GDS
# The routed DEF is streamed with the cells' and the partitions' own layouts
# in place of their abstracts.
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PARTITION_LEF)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(call top_stamps,flow/oxlip_ime/stream.py build/ime_channel/final.gds)
	@mkdir -p $(TOP_LOGS)
	$(PYTHON_EXE) $(ROOT)/flow/oxlip_ime/stream.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) $(CHANNEL_GDS) --out $@ > $(TOP_LOGS)/stream.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/stream.log; exit 1; }

# HAND-OFF VIEWS
# Liberty of each corner from the final layout and its extraction, each in a
# session with one corner loaded, the LEF with the slow one, the netlist
# without physical-only cells and the one with them, the SPEF of the final
# stage and both modes' constraints.
TOP_HANDOFF := $(TOP_DIR)/views
TOP_SDC_FILES := constraints/oxlip_ime_func.sdc constraints/oxlip_ime_shift.sdc

$(TOP_HANDOFF)/oxlip_ime_%.lib: $(TOP_DIR)/final.odb $(PARTITION_VIEWS)/ime_channel_%.lib $(call top_stamps,flow/oxlip_ime/abstract.tcl flow/lib/views.tcl $(TOP_SDC))
	@mkdir -p $(@D) $(TOP_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_SOURCE=$(TOP_DIR)/final.odb ABSTRACT_CORNER=$* ABSTRACT_SPEF=$(TOP_DIR)/final.spef \
	ABSTRACT_SDC=$(ROOT)/$(TOP_SDC) ABSTRACT_DIR=$(TOP_HANDOFF) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	$(call place_route,$(ROOT)/flow/oxlip_ime/abstract.tcl,$(TOP_LOGS)/views_$*.log)

$(TOP_HANDOFF)/oxlip_ime.lef: $(TOP_HANDOFF)/oxlip_ime_SS.lib

$(TOP_HANDOFF)/oxlip_ime.v: $(TOP_DIR)/final.odb $(call top_stamps,flow/lib/write_netlist.tcl)
	@mkdir -p $(@D) $(TOP_LOGS)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/flow/lib/write_netlist.tcl,$(TOP_LOGS)/views_netlist.log)

$(TOP_HANDOFF)/oxlip_ime_physical.v: $(TOP_DIR)/final.odb $(call top_stamps,scripts/physical_netlist.tcl)
	@mkdir -p $(@D) $(TOP_LOGS)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ \
	$(call place_route,$(ROOT)/scripts/physical_netlist.tcl,$(TOP_LOGS)/views_physical_netlist.log)

$(TOP_HANDOFF)/oxlip_ime.spef: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.spef $@

$(TOP_HANDOFF)/%.sdc: $(call top_stamps,constraints/%.sdc)
	@mkdir -p $(@D)
	cp $(ROOT)/constraints/$*.sdc $@

TOP_HANDOFF_FILES := $(PARTITION_CORNERS:%=$(TOP_HANDOFF)/oxlip_ime_%.lib) $(TOP_HANDOFF)/oxlip_ime.lef \
	$(TOP_HANDOFF)/oxlip_ime.v $(TOP_HANDOFF)/oxlip_ime_physical.v $(TOP_HANDOFF)/oxlip_ime.spef \
	$(TOP_HANDOFF)/oxlip_ime_func.sdc $(TOP_HANDOFF)/oxlip_ime_shift.sdc

# PICTURES
$(TOP_REPORTS)/placed.png: $(TOP_DIR)/place.odb $(call top_stamps,flow/oxlip_ime/picture.tcl)
	LAYOUT_DEF=$(TOP_DIR)/place.def PARTITION_LEF=$(PARTITION_LEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call view,$(ROOT)/flow/oxlip_ime/picture.tcl,$(TOP_LOGS)/placed_picture.log)

$(TOP_REPORTS)/congestion.png: $(TOP_REPORTS)/congestion_map.csv $(call top_stamps,flow/oxlip_ime/picture.tcl)
	LAYOUT_DEF=$(TOP_DIR)/place.def PARTITION_LEF=$(PARTITION_LEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	CONGESTION_MAP=$< \
	$(call view,$(ROOT)/flow/oxlip_ime/picture.tcl,$(TOP_LOGS)/congestion_picture.log)

$(TOP_REPORTS)/routed.png: $(TOP_DIR)/final.def $(call top_stamps,flow/oxlip_ime/picture.tcl)
	LAYOUT_DEF=$(TOP_DIR)/final.def PARTITION_LEF=$(PARTITION_LEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTED=1 $(call view,$(ROOT)/flow/oxlip_ime/picture.tcl,$(TOP_LOGS)/routed_picture.log)

$(TOP_REPORTS)/trunk.png: $(TOP_DIR)/final.def $(call top_stamps,flow/oxlip_ime/picture.tcl)
	LAYOUT_DEF=$(TOP_DIR)/final.def PARTITION_LEF=$(PARTITION_LEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	TRUNK=1 $(call view,$(ROOT)/flow/oxlip_ime/picture.tcl,$(TOP_LOGS)/trunk_picture.log)

# TARGETS
.PHONY: top_views top_synth top_floorplan top_global_place top_place top_route_trial top_pictures top_clean
.PHONY: top_clock top_route top_final top_gds top_handoff
top_handoff: $(TOP_HANDOFF_FILES) $(TOP_DIR)/final.gds
top_clock: $(TOP_DIR)/clock.odb
top_route: $(TOP_DIR)/eco.odb
top_final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_REPORTS)/routed.png $(TOP_REPORTS)/trunk.png $(PARTITION_CORNERS:%=$(PARTITION_VIEWS)/ime_channel_%.lib)
top_gds: $(TOP_DIR)/final.gds
top_views: $(PARTITION_CORNERS:%=$(PARTITION_VIEWS)/ime_channel_%.lib)
top_synth: $(TOP_DIR)/synth.v
top_floorplan: $(TOP_DIR)/floorplan.odb
top_global_place: $(TOP_DIR)/global_place.odb
top_place: $(TOP_DIR)/place.odb
top_route_trial: $(TOP_REPORTS)/congestion_map.csv
top_pictures: $(TOP_REPORTS)/placed.png $(TOP_REPORTS)/congestion.png $(TOP_REPORTS)/routed.png $(TOP_REPORTS)/trunk.png
top_clean:
	rm -rf $(TOP_DIR)
