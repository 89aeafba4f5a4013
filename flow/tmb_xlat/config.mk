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

# CORNERS
# Placement repairs at the slow corner alone. The tree and routing stages, which the Makefile runs with
# LATE_STAGES set, repair at both.
ifeq ($(LATE_STAGES),1)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L $(CTS_TOOL_ARGS)
# Hold inside the block reads 4 to 6 ps better alone than in flat timing of the top.
export HOLD_SLACK_MARGIN = 6
export HOLD_BUFFER_PERCENT = 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_global.tcl
