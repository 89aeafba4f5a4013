include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tmb_xlat
export DESIGN_NICKNAME = tmb_xlat

# FLOORPLAN
export DIE_AREA = 0 0 $(XLAT_WIDTH) $(XLAT_HEIGHT)
export CORE_AREA := $(PARTITION_CORE_MARGIN) $(PARTITION_CORE_MARGIN) \
  $(shell echo "$(XLAT_WIDTH) - $(PARTITION_CORE_MARGIN)" | bc) \
  $(shell echo "$(XLAT_HEIGHT) - $(PARTITION_CORE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/tmb_xlat/pins.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
XLAT_CORE_CHAINS := $(call package_int,XLAT_CORE_CHAINS)
export SCAN_CHAINS := $(call chain_range,clk_core,0,$(XLAT_CORE_CHAINS)) \
  $(call chain_range,clk_pcie,$(XLAT_CORE_CHAINS),$(call package_int,XLAT_PCIE_CHAINS))
export SCAN_PIN_EDGE = south

# PLACEMENT
export PLACE_DENSITY = 0.68
