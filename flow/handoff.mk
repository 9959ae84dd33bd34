ifndef HANDOFF_MK
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

ROOT ?= $(abspath $(dir $(HANDOFF_MK))..)
BUILD ?= $(ROOT)/build
ifeq ($(CHECKS_MK),)
include $(ROOT)/scripts/checks.mk
endif

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHANNEL := $(HANDOFF_DIR)/ime_channel
HANDOFF_TOP := $(HANDOFF_DIR)/oxlip_ime
HANDOFF_RUN ?=

.PHONY: handoff handoff_views handoff_bad_input

# The partition is finished in a make call of its own, because the top takes
# the partition's routed views only where they exist when make reads the
# top's rules. The Vt mix check reruns on every call.
handoff:
	$(MAKE) -C $(ROOT) platform channel_final channel_views
	$(MAKE) -C $(ROOT) top_final top_handoff
	$(MAKE) -C $(ROOT) vt_mix VT_STAGE=final
	$(MAKE) -C $(ROOT) handoff_views

# PARTITION
$(HANDOFF_CHANNEL)/ime_channel.gds: $(CHANNEL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Each corner's view session writes the extraction that its Liberty was timed on.
$(CHANNEL_VIEWS)/ime_channel_%.spef: $(CHANNEL_VIEWS)/ime_channel_%.lib

$(HANDOFF_CHANNEL)/%: $(CHANNEL_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# TOP
# The top's extraction is one RC set, which every corner reads.
$(HANDOFF_TOP)/oxlip_ime.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The abstract blocks every layer over the whole die. The hand-off's copy has
# the keep-out opened on M1 to M6 and the device layers, which the layout
# leaves clear for the chip's monitor.
$(HANDOFF_TOP)/oxlip_ime.lef: $(TOP_HANDOFF)/oxlip_ime.lef $(TOP_DIR)/final.def $(ROOT)/scripts/lef_keepout.py
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/lef_keepout.py --lef $< --def $(TOP_DIR)/final.def --out $@

$(HANDOFF_TOP)/oxlip_ime_%.spef: $(TOP_HANDOFF)/oxlip_ime.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/%: $(TOP_HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

# BOTH LEVELS
$(HANDOFF_DIR)/%/setup_platform.sh: $(ROOT)/scripts/setup_platform.sh
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%/platform_views.txt: $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	cd $(PLATFORM_DIR) && find . -type f -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > $@

$(HANDOFF_CHANNEL)/vt_mix_ime_channel.txt: $(CHECKS_DIR)/vt_mix_ime_channel.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/vt_mix_oxlip_ime.txt: $(CHECKS_DIR)/vt_mix_oxlip_ime.txt
	@mkdir -p $(@D)
	cp $< $@

# VIEWS AND MANIFEST
level_views = $(1).gds $(1).lef $(1).v $(1)_physical.v $(1)_func.sdc $(1)_shift.sdc \
	$(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef) \
	setup_platform.sh platform_views.txt vt_mix_$(1).txt
HANDOFF_FILES := $(addprefix $(HANDOFF_CHANNEL)/,$(call level_views,ime_channel)) \
	$(addprefix $(HANDOFF_TOP)/,$(call level_views,oxlip_ime))

handoff_views: $(HANDOFF_FILES)
	$(PYTHON_EXE) $(ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)"

# CLOCK AT THE PARTITION PINS
# The arrival at each copy's clk pin on the final layout, at every corner,
# for the integration notes.
CLOCK_ARRIVAL_REPORT := $(CHECKS_DIR)/partition_clock_arrival.rpt

.PHONY: partition_clock_arrival
partition_clock_arrival: $(TOP_DIR)/final.odb $(TOP_HANDOFF)/oxlip_ime.spef
	@mkdir -p $(CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) ARRIVAL_DATABASE=$(TOP_DIR)/final.odb \
	ARRIVAL_SPEF=$(TOP_HANDOFF)/oxlip_ime.spef ARRIVAL_SDC=$(ROOT)/$(TOP_SDC) ARRIVAL_REPORT=$(CLOCK_ARRIVAL_REPORT) \
	$(call place_route,$(ROOT)/scripts/partition_clock_arrival.tcl,$(CHECKS_DIR)/partition_clock_arrival.log)

handoff_bad_input:
	$(ROOT)/scripts/handoff_manifest_bad_input.sh $(HANDOFF_DIR)

endif
