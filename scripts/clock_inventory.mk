ifndef CLOCK_INVENTORY_MK
CLOCK_INVENTORY_MK := $(lastword $(MAKEFILE_LIST))

ROOT ?= $(abspath $(dir $(CLOCK_INVENTORY_MK))..)
BUILD ?= $(ROOT)/build
ifeq ($(TOP_DIR),)
include $(ROOT)/flow/oxlip_ime.mk
endif

# CLOCK AND HOLD INVENTORY
# The layouts are read from INVENTORY_BUILD, the current build unless set,
# and the report is always written to this build's checks. A released build
# can therefore be read without writing to it.
INVENTORY_BUILD ?= $(BUILD)
INVENTORY_DIR := $(BUILD)/checks/clock_inventory
INVENTORY_REPORT := $(BUILD)/checks/clock_inventory.rpt
INVENTORY_LEVELS := ime_channel oxlip_ime
INVENTORY_CORNERS := SS FF
INVENTORY_ARRIVALS := $(foreach level,$(INVENTORY_LEVELS),$(INVENTORY_CORNERS:%=$(INVENTORY_DIR)/$(level)_%.txt))

.PHONY: clock_inventory clock_inventory_bad_input

# $(call inventory_session,LEVEL,CORNER) reads the clock arrivals of one
# level's final layout at one corner. The top times the partitions by their
# view of the same corner.
define inventory_session
	rm -f $(INVENTORY_DIR)/$(1)_$(2).txt; \
	INVENTORY_LEVEL=$(1) INVENTORY_CORNER=$(2) PLATFORM_DIR=$(INVENTORY_BUILD)/platform \
	INVENTORY_DATABASE=$(INVENTORY_BUILD)/$(1)/final.odb INVENTORY_SPEF=$(INVENTORY_BUILD)/$(1)/final.spef \
	INVENTORY_SDC=$(ROOT)/constraints/$(1)_func.sdc \
	INVENTORY_PARTITION_LIB=$(INVENTORY_BUILD)/ime_channel/views/ime_channel_$(2).lib \
	INVENTORY_REPORT=$(INVENTORY_DIR)/$(1)_$(2).txt \
	$(call place_route,$(ROOT)/scripts/clock_inventory.tcl,$(INVENTORY_DIR)/$(1)_$(2).log)
endef

clock_inventory:
	@mkdir -p $(INVENTORY_DIR)
	@rm -f $(INVENTORY_REPORT)
	@$(foreach level,$(INVENTORY_LEVELS),$(foreach corner,$(INVENTORY_CORNERS),$(call inventory_session,$(level),$(corner));)) true
	@python3 $(ROOT)/scripts/clock_inventory.py $(INVENTORY_BUILD) --arrivals $(INVENTORY_ARRIVALS) --out $(INVENTORY_REPORT)

# BAD INPUT
# A copy of the build folder without the partition's global route DEF must
# stop on that file, after the same arrivals passed with every DEF in place.
clock_inventory_bad_input: clock_inventory
	@$(ROOT)/scripts/clock_inventory_bad_input.sh $(INVENTORY_BUILD) $(INVENTORY_DIR)/bad_input $(INVENTORY_ARRIVALS)

endif
