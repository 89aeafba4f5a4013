# SETTINGS SHARED BY EVERY LEVEL
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/geometry.mk
include $(FLOW_DIR)/levels.mk

export PLATFORM = asap7
export ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
export ASAP7_LIBS = $(ASAP7_PLATFORM)/lib/NLDM

# LIBRARIES AND THRESHOLDS
# LVT comes first, so flops, clock buffers, taps and fill are LVT. SLVT joins only if timing needs it
# (at most 28% of the cells).
export VT_FLAVORS = LVT
export ASAP7_USE_VT = $(VT_FLAVORS)
export CORNER = WC
vt_tag = $(patsubst %VT,%,$(1))
export SLOW_STD_LIBS = $(foreach vt,$(VT_FLAVORS), \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export STD_LEFS = $(foreach vt,$(VT_FLAVORS),$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) and the smallest drives, which crowd
# the pins. Synthesis also leaves out scan flops, which only the scan swap places, and clock gates
# other than those that the RTL instantiates.
export TMB_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
  *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_DONT_USE = $(TMB_DONT_USE) SDF* ICG*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/dont_use.tcl
export MACRO_HALO = 2.0
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export SET_RC_TCL = $(FLOW_DIR)/common/rc.tcl

# SCAN
# Chain counts come from the package; each level names its chains by the bits of scan_in and scan_out
# that they use (SCAN_CHAINS, as in "clk_core:0-5 clk_pcie:6-7").
PACKAGE = $(FLOW_DIR)/../rtl/tmb_pkg.sv
package_int = $(shell sed -n 's/^ *localparam int $(1) = \([0-9][0-9]*\);.*/\1/p' $(PACKAGE))
chain_range = $(1):$(2)-$(shell expr $(2) + $(3) - 1)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/after_global_place.tcl
export SCAN_MAX_FLOPS = 2500
export SCAN_PIN_EDGE = west
export SCAN_ENABLE_FANOUT = 64

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/repair_place.tcl
