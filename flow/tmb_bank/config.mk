include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tmb_bank
export DESIGN_NICKNAME = tmb_bank

# MACROS
export ADDITIONAL_LEFS = $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(ASAP7_PLATFORM)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(tmb_bank.macro_libs)

# FLOORPLAN
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA := $(PARTITION_CORE_MARGIN) $(PARTITION_CORE_MARGIN) \
  $(shell echo "$(BANK_WIDTH) - $(PARTITION_CORE_MARGIN)" | bc) \
  $(shell echo "$(BANK_HEIGHT) - $(PARTITION_CORE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/tmb_bank/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tmb_bank/macros.tcl
export PDN_TCL = $(FLOW_DIR)/tmb_bank/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_CHAINS := $(call chain_range,clk_core,0,$(call package_int,BANK_CHAINS))

# PLACEMENT
# The bank master keeps density headroom for the functional ECO of its eligibility term.
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tmb_bank/port_fence.tcl
export PORT_FENCE_CELLS = u_lookup.set_*
export PORT_FENCE_PINS = lk_*
export PORT_FENCE_DENSITY = 0.5
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tmb_bank/headroom.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tmb_bank/after_detail_place.tcl
export MASTER_PAD_SITES = 1

# Targets of the region: 150 gates and a few flops of the ECO take about 30 um2.
export MASTER_MAX_DENSITY = 75
export MASTER_ECO_ROOM = 100

# CORNERS
# Placement repairs at the slow corner alone. The tree and routing stages, which the Makefile runs with
# LATE_STAGES set, repair at both.
# The memories have one view, which serves both corners.
ifeq ($(LATE_STAGES),1)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L $(CTS_TOOL_ARGS)
# The credit counter ends the scheduler loop and also takes out_credit, so its clock is delayed by two
# buffers once the port budgets count from the tree. A third costs more in hold padding on out_credit
# than it gains.
export CTS_LATE_REGISTERS = u_master.credit*
export CTS_LATE_BUFFERS = 2
# Hold inside the block reads 4 to 6 ps better alone than in flat timing of the top.
export HOLD_SLACK_MARGIN = 6
export HOLD_BUFFER_PERCENT = 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_global.tcl
