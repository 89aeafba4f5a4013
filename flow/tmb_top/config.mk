include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tmb_top
export DESIGN_NICKNAME = tmb_top

# PARTITIONS
# Abstracts from the partitions' placed databases stand in until their routed views exist.
ABSTRACTS = $(FLOW_DIR)/../build
export ADDITIONAL_LEFS = $(foreach part,$(PARTITIONS),$(ABSTRACTS)/$(part)/abstract/$(part).lef)
export ADDITIONAL_LIBS = $(foreach part,$(PARTITIONS),$(ABSTRACTS)/$(part)/abstract/$(part)_slow.lib)

# FLOORPLAN
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) \
  $(shell echo "$(TOP_WIDTH) - $(TOP_CORE_MARGIN)" | bc) \
  $(shell echo "$(TOP_HEIGHT) - $(TOP_CORE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/tmb_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tmb_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/tmb_top/pdn.tcl
export BUMP_OFFSET = 12.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# The top's own chains follow the partitions' bits: the banks', then the translation partition's.
TOP_FIRST_CHAIN := $(shell expr $(call package_int,BANKS) \* $(call package_int,BANK_CHAINS) + \
  $(call package_int,XLAT_CORE_CHAINS) + $(call package_int,XLAT_PCIE_CHAINS))
TOP_CORE_CHAINS := $(call package_int,TOP_CORE_CHAINS)
export SCAN_CHAINS := $(call chain_range,clk_core,$(TOP_FIRST_CHAIN),$(TOP_CORE_CHAINS)) \
  $(call chain_range,clk_pcie,$(shell expr $(TOP_FIRST_CHAIN) + $(TOP_CORE_CHAINS)),$(call package_int,TOP_PCIE_CHAINS))

# PLACEMENT
export PLACE_DENSITY = 0.60
