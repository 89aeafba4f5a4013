SHELL = /bin/bash
.DEFAULT_GOAL = place

include flow/common.mk
include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include tb/tb.mk
-include tools/checks.mk
-include tools/equiv.mk

SIGNOFF_SDC_DIR = /opt/signoff
STAGE = scripts/stage.sh

# Constraints of a level: the functional SDC once it is written, else a trial one under build/.
level_sdc = $(firstword $(wildcard constraints/$(1).func.sdc) build/$(1)/trial.sdc)
level_sdc_files = $(call level_sdc,$(1)) $(wildcard constraints/$(1).common.sdc)
stamp = build/$(1)/stamps/$(2).sha256
results = build/$(1)/orfs/results/asap7/$(1)/base
level_libs = $(SLOW_STD_LIBS) $($(1).macro_libs) $(foreach part,$($(1).blackboxes),build/$(part)/abstract/$(part)_slow.lib)

.PHONY: synth floorplan place abstracts check-floorplan check-pins pictures pins-table ci
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
abstracts: $(addprefix abstract-,$(PARTITIONS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS)) check-pins
pictures: $(addprefix picture-,$(LEVELS))

# PER-LEVEL STAGES
# Each stage is redone when the content of its inputs changes; its stamp holds their digest.
define level_rules

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) check-floorplan-$(1) picture-$(1)

# SYNTHESIS
synth-$(1):
	@STAGE_SETTINGS="$(SLOW_STD_LIBS) $($(1).macro_libs) $(SYNTH_DONT_USE) $($(1).keep_modules) $($(1).blackboxes)" \
	  $(STAGE) $(call stamp,$(1),synth) build/$(1)/synth.v \
	  $($(1).rtl) tools/synth.tcl tools/tools.mk flow/common.mk flow/levels.mk $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-synth-$(1)

run-synth-$(1):
	$(call synth_run,$(1),$(call level_sdc,$(1)))

# FLOORPLAN, PINS, MACROS, TAPS, POWER GRID AND SCAN SWAP
floorplan-$(1): synth-$(1) $(foreach part,$($(1).blackboxes),abstract-$(part))
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS)" \
	  $(STAGE) $(call stamp,$(1),floorplan) build/$(1)/floorplan.odb \
	  $(call stamp,$(1),synth) $(foreach part,$($(1).blackboxes),$(call stamp,$(part),abstract)) \
	  flow/$(1) flow/common flow/pins flow/scan/swap.tcl flow/common.mk flow/geometry.mk flow/levels.mk tools/tools.mk \
	  $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-floorplan-$(1)

run-floorplan-$(1):
	mkdir -p $(call results,$(1))
	cp build/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
	echo "source $(CURDIR)/$(call level_sdc,$(1))" > $(call results,$(1))/1_2_yosys.sdc
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-1_synth do-floorplan)
	cp $(call results,$(1))/2_floorplan.odb build/$(1)/floorplan.odb
	# The scan swap rebuilds every flop under its own name, which detaches the exceptions that name
	# flops; later steps therefore read the committed constraints afresh.
	echo "source $(CURDIR)/$(call level_sdc,$(1))" > $(call results,$(1))/2_floorplan.sdc
	mkdir -p build/$(1)/floorplan
	UTIL_ODB=build/$(1)/floorplan.odb UTIL_OUT=build/$(1)/floorplan/figures.txt \
	$(call pnr_script,$(1),scripts/utilization.tcl,build/$(1)/floorplan/utilization.log)
	cat build/$(1)/floorplan/figures.txt

# PLACEMENT, SCAN STITCH AND PLACED TIMING
place-$(1): floorplan-$(1)
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS) $(SCAN_MAX_FLOPS)" \
	  $(STAGE) $(call stamp,$(1),place) build/$(1)/place.def \
	  $(call stamp,$(1),floorplan) flow/scan/stitch.tcl flow/common/after_global_place.tcl flow/$(1) flow/common/repair_place.tcl flow/common/report_place.tcl flow/common/rc.tcl \
	  flow/$(1)/config.mk flow/common.mk tools/tools.mk $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-place-$(1)

run-place-$(1):
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-place)
	cp $(call results,$(1))/3_place.odb build/$(1)/place.odb
	cp $(call results,$(1))/scan_chains.tsv build/$(1)/scan_chains.tsv
	mkdir -p build/$(1)/place
	REPORT_DIR=build/$(1)/place REPORT_ODB=build/$(1)/place.odb REPORT_DEF=build/$(1)/place.def \
	REPORT_SDC=$(call results,$(1))/3_place.sdc REPORT_LIBS="$(call level_libs,$(1))" REPORT_LOOP="$($(1).loop)" \
	$(call pnr_script,$(1),flow/common/report_place.tcl,build/$(1)/place/report.log)
	cat build/$(1)/place/figures.txt

# ABSTRACT FOR THE TOP: LEF WITH PINS AND SIZE, AND SLOW TIMING, FROM THE PLACED DATABASE
abstract-$(1): place-$(1)
	@$(STAGE) $(call stamp,$(1),abstract) build/$(1)/abstract/$(1).lef \
	  $(call stamp,$(1),place) flow/common/abstract.tcl \
	  -- $(MAKE) --no-print-directory run-abstract-$(1)

run-abstract-$(1):
	mkdir -p build/$(1)/abstract
	ABSTRACT_NAME=$(1) ABSTRACT_DIR=build/$(1)/abstract ABSTRACT_ODB=build/$(1)/place.odb \
	ABSTRACT_SDC=$(call results,$(1))/3_place.sdc ABSTRACT_LIBS="$(call level_libs,$(1))" \
	$(call pnr_script,$(1),flow/common/abstract.tcl,build/$(1)/abstract/abstract.log)

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN
check-floorplan-$(1): place-$(1)
	CHECK_LEVEL=$(1) CHECK_ODB=build/$(1)/place.odb CHECK_CHAINS=build/$(1)/scan_chains.tsv \
	CHECK_FLOORPLAN_FIGURES=build/$(1)/floorplan/figures.txt CHECK_PLACE_FIGURES=build/$(1)/place/figures.txt \
	$(call pnr_script,$(1),scripts/check_floorplan.tcl,build/$(1)/check_floorplan.log)
	@tail -3 build/$(1)/check_floorplan.log

# PICTURE OF THE PLACED LEVEL
picture-$(1): place-$(1)
	mkdir -p doc/images
	PICTURE_DEF=build/$(1)/place.def PICTURE_PNG=$(CURDIR)/doc/images/$(1)_place.png \
	PICTURE_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(STD_LEFS) $(wildcard $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(ASAP7_PLATFORM)/lef/fakeregfile_64x64.lef) $(foreach part,$($(1).blackboxes),build/$(part)/abstract/$(part).lef)" \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit flow/common/picture.tcl \
	  > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }
	timeout 120 klayout -zz -rd picture=$(CURDIR)/doc/images/$(1)_place.png -rd width=640 \
	  -r flow/common/shrink_picture.py >> build/$(1)/picture.log 2>&1

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SOUTH-EDGE PIN TABLE
pins-table:
	tclsh flow/pins/south_edge.tcl rtl/tmb_pkg.sv $(PIN_START) $(PIN_PITCH) > $(PIN_TABLE)

# The committed table must be the one that the generator gives for the package as it stands.
check-pins:
	@tclsh flow/pins/south_edge.tcl rtl/tmb_pkg.sv $(PIN_START) $(PIN_PITCH) | diff -q - $(PIN_TABLE) \
	  || { echo "flow/pins/south_edge.csv is stale: run make pins-table"; exit 1; }
	@echo "south-edge pin table is current"

# CONTINUOUS INTEGRATION
# Each sign-off run gets a folder of its own, since a run empties the folder it writes.
SIGNOFF_FUNCTION = lock,design,bench

.PHONY: ci-function ci-early ci-mutants
ci: place check-floorplan check-pins equiv ci-function ci-mutants ci-early
ci-function: $(addprefix ci-function-,$(LEVELS))
ci-early: $(addprefix ci-early-,$(LEVELS))

# The top's design holds the RTL of every level, so its mutants are drawn over all modules.
ci-mutants:
	signoff run signoff/tmb_top.toml --only mutants -j 8 --out build/signoff/tmb_top.mutants

ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/$*.function

ci-early-%: place-%
	signoff run signoff/$*.toml --early build/$*/place.def --out build/signoff/$*.early

# The top's placed DEF names the partitions' supply pins, which their port lists lack until their
# views are built, so the top's constraints are held on its synthesized netlist meanwhile.
ci-early-tmb_top: synth-tmb_top
	signoff run signoff/tmb_top.toml --early build/tmb_top/synth.v --out build/signoff/tmb_top.early

# CLOCK TREE AND ROUTING OF THE PARTITIONS
# Both stages time and repair at the slow and fast corners. After the tree every step reads the committed
# constraints again, with the tree marked as built, so that port delays count from the clock arrival.
# Detailed routing waits for global-route setup within 5% of the core period.
ROUTE_WNS_FLOOR ?= -43
late_stage_sdc = printf 'set ::clock_tree_built 1\nsource $(CURDIR)/$(call level_sdc,$(1))\nset_propagated_clock [all_clocks]\n'
corner_libs = $(subst _SS_,_$(2)_,$(SLOW_STD_LIBS)) $($(1).macro_libs)
log_dir = build/$(1)/orfs/logs/asap7/$(1)/base

.PHONY: cts route
cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))

define late_rules

.PHONY: cts-$(1) route-$(1)

# CLOCK TREE, MEMORY CLOCKS ON THE REGISTER TREE, SETUP AND HOLD REPAIR
cts-$(1): place-$(1)
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS) $($(1).loop)" \
	  $(STAGE) $(call stamp,$(1),cts) build/$(1)/cts.odb \
	  $(call stamp,$(1),place) flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/report_corners.tcl \
	  flow/$(1)/config.mk flow/common.mk tools/tools.mk $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-cts-$(1)

run-cts-$(1): export LATE_STAGES = 1
run-cts-$(1): export LEVEL_SDC = $(CURDIR)/$(call level_sdc,$(1))
run-cts-$(1): export STAGE_REPORT_DIR = $(CURDIR)/build/$(1)/cts
run-cts-$(1): export REPORT_LOOP = $($(1).loop)
run-cts-$(1):
	rm -rf build/$(1)/cts
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-cts)
	$(call late_stage_sdc,$(1)) > $(call results,$(1))/4_cts.sdc
	cp $(call results,$(1))/4_cts.odb build/$(1)/cts.odb
	grep -h "cts_prepare\|CTS-0911" $(call log_dir,$(1))/4_1_cts.log || true
	cat build/$(1)/cts/figures.txt

# GLOBAL ROUTE WITH REPAIR, THEN DETAILED ROUTE WHERE SETUP IS NEARLY MET
# Global routing stops with an error on overflow, so a global route that ends has none.
route-$(1): cts-$(1)
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS) $($(1).loop) $(ROUTE_WNS_FLOOR)" \
	  $(STAGE) $(call stamp,$(1),route) build/$(1)/final.def \
	  $(call stamp,$(1),cts) flow/common/route_prepare.tcl flow/common/route_global.tcl flow/common/route_report.tcl flow/common/report_corners.tcl \
	  flow/$(1)/config.mk flow/common.mk tools/tools.mk $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-route-$(1)

run-route-$(1): export LATE_STAGES = 1
run-route-$(1): export LEVEL_SDC = $(CURDIR)/$(call level_sdc,$(1))
run-route-$(1): export REPORT_LOOP = $($(1).loop)
run-route-$(1): export STAGE_REPORT_DIR = $(CURDIR)/build/$(1)/grt
run-route-$(1):
	rm -rf build/$(1)/grt build/$(1)/route
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-5_1_grt)
	cp $(call results,$(1))/5_1_grt.odb build/$(1)/grt.odb
	cat build/$(1)/grt/figures.txt
	@awk '$$$$1 == "slow_wns_ps" && $$$$2 < $(ROUTE_WNS_FLOOR) { print "global route misses setup by " $$$$2 " ps: no detailed route"; exit 1 }' \
	  build/$(1)/grt/figures.txt
	$(call late_stage_sdc,$(1)) > $(call results,$(1))/5_1_grt.sdc
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(call results,$(1))/5_route.odb build/$(1)/route.odb
	mkdir -p build/$(1)/route
	CORNERS="slow fast" SLOW_LIBS="$(call corner_libs,$(1),SS)" FAST_LIBS="$(call corner_libs,$(1),FF)" \
	REPORT_DIR=build/$(1)/route REPORT_ODB=build/$(1)/route.odb REPORT_DEF=build/$(1)/final.def \
	$(call pnr_script,$(1),flow/common/route_report.tcl,build/$(1)/route/report.log)
	grep -h "Number of violations" $(call log_dir,$(1))/5_2_route.log | tail -1
	cat build/$(1)/route/figures.txt

endef

$(foreach level,$(PARTITIONS),$(eval $(call late_rules,$(level))))

# LATER STAGES
.PHONY: gds views signoff handoff
gds views signoff handoff:
	@echo "make $@: this stage is not built yet"
	@exit 1
