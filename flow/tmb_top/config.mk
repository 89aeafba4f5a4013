include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tmb_top
export DESIGN_NICKNAME = tmb_top

# PARTITIONS
# Views of the routed partitions: a LEF, and a timing model for each corner.
VIEWS = $(FLOW_DIR)/../build
export ADDITIONAL_LEFS = $(foreach part,$(PARTITIONS),$(VIEWS)/$(part)/views/$(part).lef)
export ADDITIONAL_LIBS = $(foreach part,$(PARTITIONS),$(VIEWS)/$(part)/views/$(part)_slow.lib)

# FLOORPLAN
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) \
  $(shell echo "$(TOP_WIDTH) - $(TOP_CORE_MARGIN)" | bc) \
  $(shell echo "$(TOP_HEIGHT) - $(TOP_CORE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/tmb_top/pins.tcl
export TOP_SCAN_PIN_START = 20.0
export TOP_ATS_PIN_START = 4.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tmb_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/tmb_top/pdn.tcl
# Core corner (1.08 um in) to a VSS strap pair of the first VSS bump, at (11.92, 11.08) um. The bump
# columns stand so that the banks' middle lines (106.92 and 322.92 um) lie 17 um from the nearest VDD
# column and 5 or 11 um from the nearest VSS column: no line is more than 17 um from a column of
# either rail, where the columns from 18.16 um left bank 1's line 23.2 um from a VDD column.
export BUMP_COLUMN_OFFSET = 10.84
export BUMP_ROW_OFFSET = 10.0
# Core corner to the first VSS M7 strap: VSS at 106.17 um and VDD at 107.67 um flank bank 0's middle
# line (106.92 um), and the same holds 20 pitches on at bank 1's
export M7_PAIR_OFFSET = 7.89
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tmb_top/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tmb_top/after_detail_place.tcl
export BUFFER_BANDS_TCL = $(FLOW_DIR)/tmb_top/buffer_bands.tcl
export LEGALIZE_NEAR = 1
# Repeaters of the wires between partitions: a trunk cell every 70 um along the band, and a branch
# cell for each load more than 15 um from the band.
export CROSSING_REPEATER_SPACING = 70
export CROSSING_DIRECT_REACH = 15
export CROSSING_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CROSSING_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export SCAN_SLEW_TARGET = 250

# CORNERS
# Placement repairs at the slow corner alone. The tree and routing stages repair at both, with each
# partition's model of that corner.
ifeq ($(LATE_STAGES),1)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(VIEWS)/$(part)/views/$(part)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(VIEWS)/$(part)/views/$(part)_fast.lib)

# CLOCK TREE
# The tree clocks the top's own registers. The partitions' clock pins come off it and get a trunk of
# their own afterwards, and the tree waits at its root for the partitions' insertion delay, which their
# routed reports give. With the pins as sinks of the tree, balanced by their models, the partitions'
# registers were clocked 60 to 80 ps after the top's.
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export CTS_EARLY_BLOCKS = tmb_bank tmb_xlat
export CTS_BLOCK_FIGURES = $(foreach part,$(PARTITIONS),$(part) $(VIEWS)/$(part)/eco/figures.txt)
export CTS_BLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BLOCK_PIN_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BLOCK_MAX_DELAYS = 12
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L $(CTS_TOOL_ARGS)
export HOLD_SLACK_MARGIN = 6
export HOLD_BUFFER_PERCENT = 30

# ROUTING
# Signals route up to M7. M8 and M9 carry the power grid.
export FASTROUTE_TCL = $(FLOW_DIR)/tmb_top/fastroute.tcl
# Repair after global routing buffered 16,000 long wires of the top with 54,550 cells, which stand
# only in the strip and the channel between the rows, and global routing then overflowed. Timing
# is repaired instead on the routed wires, in the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_LAYER_ADJUSTMENT = 0.10
export TOP_M7_ADJUSTMENT = 0.30
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_global.tcl
# Two nets that detailed routing puts on one M7 track over a partition stay shorted there, since
# only M7 is open and it takes no jog. The first pass stops after ten iterations (r84 closed in
# eight), and the hook takes one net of each such pair off its track and routes on. A pass of four
# iterations left the rest of the route to later calls, which stalled at 1,291 violations.
export DETAILED_ROUTE_END_ITERATION = 10
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/tmb_top/after_detail_route.tcl
export ROUTE_PAIR_ROUNDS = 4

# GDS
export ADDITIONAL_GDS = $(foreach part,$(PARTITIONS),$(VIEWS)/$(part)/final.gds)
