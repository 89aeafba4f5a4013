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
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_CHAINS := $(call chain_range,clk_core,0,$(call package_int,BANK_CHAINS))

# PLACEMENT
# The bank master keeps density headroom for the functional ECO of its eligibility term.
export PLACE_DENSITY = 0.70
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tmb_bank/headroom.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tmb_bank/after_detail_place.tcl
export MASTER_PAD_SITES = 1

# Targets of the region: 150 gates and a few flops of the ECO take about 30 um2.
export MASTER_MAX_DENSITY = 75
export MASTER_ECO_ROOM = 100
