SHELL = /bin/bash
.DEFAULT_GOAL = place

include flow/common.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/handoff.mk
-include tools/sim.mk
-include model/model.mk
-include tb/tb.mk
-include tools/checks.mk
-include tools/equiv.mk
-include eco/eco.mk

SIGNOFF_SDC_DIR = /opt/signoff
STAGE = scripts/stage.sh

# Constraints of a level: the functional SDC once it is written, else a trial one under build/.
level_sdc = $(firstword $(wildcard constraints/$(1).func.sdc) build/$(1)/trial.sdc)
level_sdc_files = $(call level_sdc,$(1)) $(wildcard constraints/$(1).common.sdc)
stamp = build/$(1)/stamps/$(2).sha256
results = build/$(1)/orfs/results/asap7/$(1)/base
level_libs = $(SLOW_STD_LIBS) $($(1).macro_libs) $(foreach part,$($(1).blackboxes),build/$(part)/views/$(part)_slow.lib)

.PHONY: synth floorplan place views check-floorplan check-pins pictures pins-table ci
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS)) check-pins
pictures: $(addprefix picture-,$(LEVELS)) $(addprefix picture-final-,$(LEVELS))

# Scripts of the floorplan stage shared by the levels; each level's own folder counts whole.
FLOORPLAN_SCRIPTS = $(addprefix flow/common/,dont_use.tcl macros.tcl pdn_partition.tcl pins.tcl rc.tcl tapcell.tcl) \
  scripts/utilization.tcl

# PER-LEVEL STAGES
# Each stage is redone when the content of its inputs changes; its stamp holds their digest.
define level_rules

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1) picture-$(1) picture-final-$(1) draw-$(1)

# SYNTHESIS
synth-$(1):
	@STAGE_SETTINGS="$(SLOW_STD_LIBS) $($(1).macro_libs) $(SYNTH_DONT_USE) $($(1).keep_modules) $($(1).blackboxes)" \
	  $(STAGE) $(call stamp,$(1),synth) build/$(1)/synth.v \
	  $($(1).rtl) tools/synth.tcl tools/tools.mk flow/common.mk flow/levels.mk $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-synth-$(1)

run-synth-$(1):
	$(call synth_run,$(1),$(call level_sdc,$(1)))

# FLOORPLAN, PINS, MACROS, TAPS, POWER GRID AND SCAN SWAP
floorplan-$(1): synth-$(1) $(foreach part,$($(1).blackboxes),views-$(part))
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS)" \
	  $(STAGE) $(call stamp,$(1),floorplan) build/$(1)/floorplan.odb \
	  $(call stamp,$(1),synth) $(foreach part,$($(1).blackboxes),$(call stamp,$(part),views)) \
	  flow/$(1) $(FLOORPLAN_SCRIPTS) flow/pins flow/scan/swap.tcl flow/common.mk flow/geometry.mk flow/levels.mk tools/tools.mk \
	  $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-floorplan-$(1)

# The stock flow's folder is emptied first: a top placed again in a folder that held an earlier
# run's files came out different (+87.6 ps against +67.0 ps from an empty folder, r118).
run-floorplan-$(1):
	rm -rf build/$(1)/orfs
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
	  $(call stamp,$(1),floorplan) flow/scan/stitch.tcl flow/common/after_global_place.tcl flow/common/port_buffers.tcl flow/$(1) flow/common/repair_place.tcl flow/common/scan_enable.tcl flow/common/legalize.tcl tools/legalize_nearby.tcl flow/common/report_place.tcl flow/common/rc.tcl \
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

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN
# A missed target passes only where a floorplan_check row of signoff/pending names it word for word.
check-floorplan-$(1): place-$(1)
	@status=0; ( CHECK_LEVEL=$(1) CHECK_ODB=build/$(1)/place.odb CHECK_CHAINS=build/$(1)/scan_chains.tsv \
	CHECK_FLOORPLAN_FIGURES=build/$(1)/floorplan/figures.txt CHECK_PLACE_FIGURES=build/$(1)/place/figures.txt \
	$(call pnr_script,$(1),scripts/check_floorplan.tcl,build/$(1)/check_floorplan.log) ) || status=$$$$?; \
	tail -3 build/$(1)/check_floorplan.log; \
	scripts/listed_floorplan.sh $(1) build/$(1)/check_floorplan.log signoff/pending $$$$status

# PICTURES OF THE PLACED AND OF THE ROUTED LEVEL
picture-$(1): place-$(1)
	$(MAKE) --no-print-directory draw-$(1) PICTURE_STAGE=place

picture-final-$(1): eco-$(1)
	$(MAKE) --no-print-directory draw-$(1) PICTURE_STAGE=final

draw-$(1):
	mkdir -p doc/images
	PICTURE_DEF=build/$(1)/$(PICTURE_STAGE).def PICTURE_PNG=$(CURDIR)/doc/images/$(1)_$(PICTURE_STAGE).png \
	PICTURE_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(STD_LEFS) $(wildcard $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(ASAP7_PLATFORM)/lef/fakeregfile_64x64.lef) $(foreach part,$($(1).blackboxes),build/$(part)/views/$(part).lef)" \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit flow/common/picture.tcl \
	  > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }
	timeout 120 klayout -zz -rd picture=$(CURDIR)/doc/images/$(1)_$(PICTURE_STAGE).png -rd width=640 \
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
# Every level is built through detailed routing, the ECO, its GDS and views. Each sign-off run gets
# a folder of its own, since a run empties the folder it writes: the function checks with coverage,
# the mutants over all modules on the top, the constraint checks on each final DEF, and the placement,
# macro and grid checks of the routed levels, which fail on any miss that signoff/pending doesn't
# list.
SIGNOFF_FUNCTION = lock,design,bench,coverage
SIGNOFF_LAYOUT = placement,macros,grid

# The checks on the RTL and the mutant check need no layout, so they start beside the partitions'
# flows, and the top's flow follows its partitions. CI_JOBS recipes run at once, each at a pinned
# thread count: the layout stages at PNR_THREADS, equivalence at EQ_THREADS and the sign-off runs at
# CI_SIGNOFF_CORES, the mutant check at CI_MUTANT_CORES. Each recipe's output is printed whole when it ends.
CI_JOBS ?= 6
CI_SIGNOFF_CORES ?= 2
CI_MUTANT_CORES ?= 6

.PHONY: ci-all ci-function ci-early ci-mutants ci-layout
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-all

ci-all: gds views check-floorplan check-pins equiv ci-function ci-mutants ci-early ci-layout
ci-function: $(addprefix ci-function-,$(LEVELS))
ci-early: $(addprefix ci-early-,$(LEVELS))
ci-layout: $(addprefix ci-layout-,$(LEVELS))

# The top's design holds the RTL of every level, so its mutants are drawn over all modules.
ci-mutants:
	signoff run signoff/tmb_top.toml --only mutants -j $(CI_MUTANT_CORES) --out build/signoff/tmb_top.mutants

ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(CI_SIGNOFF_CORES) --out build/signoff/$*.function

# The early run reads no pending list, so a check that it fails is taken only where signoff/pending
# names it for the level; a run that stops with an error, or prints no verdict, fails.
ci-early-%: eco-%
	@mkdir -p build/signoff
	@status=0; signoff run signoff/$*.toml --early build/$*/final.def -j $(CI_SIGNOFF_CORES) --out build/signoff/$*.early \
	  > build/signoff/$*.early.log 2>&1 || status=$$?; \
	cat build/signoff/$*.early.log; \
	if [ $$status -gt 1 ]; then echo "$*: the early run stopped with exit $$status"; exit 1; fi; \
	scripts/listed_failures.sh $* build/signoff/$*.early.log signoff/pending

# Opens and design-rule violations that the router left fail unless signoff/pending lists the level's
# routing. Each of the flow's setup and hold figures at either corner must be non-negative, or no
# more than a few picoseconds worse than the flow figure of its own slack row. The sign-off routing
# and slack checks themselves run in the whole run.
ci-layout-%: gds-% views-%
	@for file in build/$*/eco/faults.txt build/$*/eco/figures.txt; do \
	  test -s $$file || { echo "$*: $$file is missing"; exit 1; }; \
	  awk 'NF != 2 || $$2 !~ /^-?[0-9.]+$$/ { print "$*: unread line in " FILENAME ": " $$0; bad = 1 } END { exit bad }' $$file || exit 1; \
	done
	@faults=$$(awk '$$2 > 0 { print $$1 " " $$2 }' build/$*/eco/faults.txt); \
	if [ -n "$$faults" ] && ! grep -q "^$*:routing " signoff/pending; then \
	  echo "$*: routing faults that signoff/pending does not list: $$faults"; exit 1; fi
	@scripts/slack_gate.sh $* build/$*/eco/figures.txt signoff/pending
	signoff run signoff/$*.toml --only $(SIGNOFF_LAYOUT) -j $(CI_SIGNOFF_CORES) --out build/signoff/$*.layout

# CLOCK TREE AND ROUTING
# Both stages time and repair at the slow and fast corners. After the tree every step reads the committed
# constraints again, with the tree marked as built, so that port delays count from the clock arrival.
# Detailed routing waits for global-route setup within 5% of the core period.
ROUTE_WNS_FLOOR ?= -43
# The top's repair after global routing is left to the ECO stage, so its global-route slack reads
# unrepaired long wires: -263.4 ps on r113, whose repeater trees follow the bands of rows, and
# -994.5 ps on r111, where one strip net was led round a partition. The floor stops a run whose
# wires have gone that far astray.
route_wns_floor.tmb_top = -400
route_wns_floor = $(or $(route_wns_floor.$(1)),$(ROUTE_WNS_FLOOR))
# The ECO's repair times on its own extraction, which read 5.9 ps better than the stage's report on
# the bank of r105 (+2.8 against -3.1 ps on an output), so it aims past that.
ECO_SETUP_MARGIN = 10
ECO_SLEW_MARGIN = 10
# The top's design-rule repair before the ECO's rounds takes the scan enable tree alone, since a
# repair of every net would buffer its long wires anew.
eco_design_repair = $(if $(filter tmb_top,$(1)),scan_enable,1)
ECO_HOLD_MARGIN = 6
ECO_FILL_CELLS = $(addsuffix L,FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
  DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_)
LAST_SLEW_TARGET_PS = 290
LAST_SLEW_MARGIN = 20
last_fixes = $(wildcard flow/$(1)/last_fixes.tcl)

# $(call last_fixes_run,LEVEL)
define last_fixes_run
	mv build/$(1)/eco.odb build/$(1)/eco/before_fixes.odb
	SLOW_LIBS="$(call corner_libs,$(1),SS)" SLEW_ODB=build/$(1)/eco/before_fixes.odb \
	SLEW_TARGET_PS=$(LAST_SLEW_TARGET_PS) SLEW_REPORT=build/$(1)/eco/slew_target.rpt SLEW_NETS=build/$(1)/eco/slew_nets.txt \
	$(call pnr_script,$(1),flow/common/slew_nets.tcl,build/$(1)/eco/slew_nets.log)
	CORNERS="slow fast" SLOW_LIBS="$(call corner_libs,$(1),SS)" FAST_LIBS="$(call corner_libs,$(1),FF)" \
	FIX_IN_ODB=build/$(1)/eco/before_fixes.odb FIX_OUT_ODB=build/$(1)/eco.odb SLEW_NETS=build/$(1)/eco/slew_nets.txt \
	FIX_SLEW_MARGIN=$(LAST_SLEW_MARGIN) DONT_USE_CELLS="$(TMB_DONT_USE)" LEGALIZE_NEAR=1 \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(route_top_layer.$(1)) MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(ECO_FILL_CELLS)" \
	$(call pnr_script,$(1),$(call last_fixes,$(1)),build/$(1)/eco/last_fixes.log)
	SLOW_LIBS="$(call corner_libs,$(1),SS)" SLEW_ODB=build/$(1)/eco.odb \
	SLEW_TARGET_PS=$(LAST_SLEW_TARGET_PS) SLEW_REPORT=build/$(1)/eco/slew_target_second.rpt SLEW_NETS=build/$(1)/eco/slew_nets_second.txt \
	$(call pnr_script,$(1),flow/common/slew_nets.tcl,build/$(1)/eco/slew_nets_second.log)
	if [ -s build/$(1)/eco/slew_nets_second.txt ]; then \
	  mv build/$(1)/eco.odb build/$(1)/eco/first_fixes.odb && \
	  CORNERS="slow fast" SLOW_LIBS="$(call corner_libs,$(1),SS)" FAST_LIBS="$(call corner_libs,$(1),FF)" \
	  FIX_IN_ODB=build/$(1)/eco/first_fixes.odb FIX_OUT_ODB=build/$(1)/eco.odb SLEW_NETS=build/$(1)/eco/slew_nets_second.txt \
	  FIX_SLEW_MARGIN=$(LAST_SLEW_MARGIN) DONT_USE_CELLS="$(TMB_DONT_USE)" LEGALIZE_NEAR=1 \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(route_top_layer.$(1)) MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(call pnr_script,$(1),$(call last_fixes,$(1)),build/$(1)/eco/last_fixes_second.log); \
	fi
	FAULTS_ODB=build/$(1)/eco.odb ECO_REPORT_DIR=build/$(1)/eco \
	$(call pnr_script,$(1),tools/routing_faults.tcl,build/$(1)/eco/faults.log)
endef

route_top_layer.tmb_bank = M6
route_top_layer.tmb_xlat = M6
route_top_layer.tmb_top = M7
late_stage_sdc = printf 'set ::clock_tree_built 1\nsource $(CURDIR)/$(call level_sdc,$(1))\nset_propagated_clock [all_clocks]\n'
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
corner_libs = $(subst _SS_,_$(2)_,$(SLOW_STD_LIBS)) $($(1).macro_libs) \
  $(foreach part,$($(1).blackboxes),build/$(part)/views/$(part)_$(call corner_name,$(2)).lib)
log_dir = build/$(1)/orfs/logs/asap7/$(1)/base

.PHONY: cts route gds
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))

define late_rules

.PHONY: cts-$(1) route-$(1) eco-$(1) gds-$(1)

# CLOCK TREE, MEMORY CLOCKS ON THE REGISTER TREE, SETUP AND HOLD REPAIR
cts-$(1): place-$(1)
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS) $($(1).loop)" \
	  $(STAGE) $(call stamp,$(1),cts) build/$(1)/cts.odb \
	  $(call stamp,$(1),place) flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/legalize.tcl tools/legalize_nearby.tcl flow/common/report_corners.tcl \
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
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS) $($(1).loop) $(call route_wns_floor,$(1))" \
	  $(STAGE) $(call stamp,$(1),route) build/$(1)/route.def \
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
	@awk '$$$$1 == "slow_wns_ps" && $$$$2 < $(call route_wns_floor,$(1)) { print "global route misses setup by " $$$$2 " ps: no detailed route"; exit 1 }' \
	  build/$(1)/grt/figures.txt
	$(call late_stage_sdc,$(1)) > $(call results,$(1))/5_1_grt.sdc
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(call results,$(1))/5_route.odb build/$(1)/route.odb
	mkdir -p build/$(1)/route
	CORNERS="slow fast" SLOW_LIBS="$(call corner_libs,$(1),SS)" FAST_LIBS="$(call corner_libs,$(1),FF)" \
	REPORT_DIR=build/$(1)/route REPORT_ODB=build/$(1)/route.odb REPORT_DEF=build/$(1)/route.def \
	$(call pnr_script,$(1),flow/common/route_report.tcl,build/$(1)/route/report.log)
	grep -h "Number of violations" $(call log_dir,$(1))/5_2_route.log | tail -1
	cat build/$(1)/route/figures.txt

# TIMING ECO ON THE ROUTED DATABASE
# The last misses are repaired on extracted wires, and the nets of changed cells are routed again.
# A level with flow/LEVEL/last_fixes.tcl then mends what that repair leaves: the nets over the slew
# target are listed from the extracted database in one session and repaired in another, since
# extraction drops the router's patches. A second listing catches the nets that the repair left or
# built over the target, which a second pass repairs, and the routing faults are counted again.
eco-$(1): route-$(1)
	@STAGE_SETTINGS="$(TMB_DONT_USE) $(VT_FLAVORS) $(PNR_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(call eco_design_repair,$(1))" \
	  $(STAGE) $(call stamp,$(1),eco) build/$(1)/final.def \
	  $(call stamp,$(1),route) tools/route_eco.tcl tools/routing_faults.tcl flow/common/scan_enable.tcl flow/common/route_report.tcl flow/common/report_corners.tcl \
	  constraints/$(1).flow.sdc $(if $(call last_fixes,$(1)),$(call last_fixes,$(1)) flow/common/slew_nets.tcl flow/common/legalize.tcl tools/legalize_nearby.tcl) \
	  flow/$(1)/config.mk flow/common.mk tools/tools.mk $(call level_sdc_files,$(1)) \
	  -- $(MAKE) --no-print-directory run-eco-$(1)

run-eco-$(1): export LEVEL_SDC = $(CURDIR)/$(call level_sdc,$(1))
run-eco-$(1): export REPORT_LOOP = $($(1).loop)
run-eco-$(1):
	rm -rf build/$(1)/eco
	mkdir -p build/$(1)/eco
	CORNERS="slow fast" SLOW_LIBS="$(call corner_libs,$(1),SS)" FAST_LIBS="$(call corner_libs,$(1),FF)" \
	ECO_IN_ODB=build/$(1)/route.odb ECO_OUT_ODB=build/$(1)/eco.odb ECO_REPORT_DIR=build/$(1)/eco \
	FLOW_LEVEL_SDC=$(CURDIR)/constraints/$(1).flow.sdc ECO_DESIGN_REPAIR=$(call eco_design_repair,$(1)) \
	DONT_USE_CELLS="$(TMB_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(route_top_layer.$(1)) MIN_CLK_ROUTING_LAYER=M4 \
	FILL_CELLS="$(ECO_FILL_CELLS)" \
	$(call pnr_script,$(1),tools/route_eco.tcl,build/$(1)/eco/eco.log)
	$(MAKE) --no-print-directory run-eco-finish-$(1)

run-eco-finish-$(1): export LEVEL_SDC = $(CURDIR)/$(call level_sdc,$(1))
run-eco-finish-$(1): export REPORT_LOOP = $($(1).loop)
run-eco-finish-$(1):
	$(if $(call last_fixes,$(1)),$(call last_fixes_run,$(1)))
	CORNERS="slow fast" SLOW_LIBS="$(call corner_libs,$(1),SS)" FAST_LIBS="$(call corner_libs,$(1),FF)" \
	REPORT_DIR=build/$(1)/eco REPORT_ODB=build/$(1)/eco.odb REPORT_DEF=build/$(1)/final.def \
	$(call pnr_script,$(1),flow/common/route_report.tcl,build/$(1)/eco/report.log)
	cat build/$(1)/eco/figures.txt

# GDS FROM THE ROUTED DATABASE
# The memories have no layout of their own, so they stay empty cells in the GDS. The top takes in
# the partitions' GDS.
gds-$(1): eco-$(1) $(foreach part,$($(1).blackboxes),gds-$(part))
	@$(STAGE) $(call stamp,$(1),gds) build/$(1)/final.gds \
	  $(call stamp,$(1),eco) $(foreach part,$($(1).blackboxes),$(call stamp,$(part),gds)) flow/common.mk tools/tools.mk \
	  -- $(MAKE) --no-print-directory run-gds-$(1)

run-gds-$(1):
	cp build/$(1)/final.def $(call results,$(1))/6_final.def
	$(call flow_run,$(1),$(call level_sdc,$(1)),do-gds GDS_ALLOW_EMPTY=fake.*)
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds

endef

$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))

# VIEWS OF A LEVEL
# The LEF, netlist and parasitics, and a timing model for each corner written in a session of its own
# from the routed database, without the driving cells of the constraints. The top places and times the
# partitions by their views.
VIEW_CORNERS = slow typical fast
view_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

define view_rules

.PHONY: views-$(1)
views-$(1): eco-$(1)
	@$(STAGE) $(call stamp,$(1),views) build/$(1)/views/$(1).lef \
	  $(call stamp,$(1),eco) flow/common/views.tcl $(call level_sdc_files,$(1)) \
	  $(foreach part,$($(1).blackboxes),$(call stamp,$(part),views)) \
	  -- $(MAKE) --no-print-directory run-views-$(1)

run-views-$(1):
	rm -rf build/$(1)/views
	mkdir -p build/$(1)/views
	$(foreach corner,$(VIEW_CORNERS),VIEW_NAME=$(1) VIEW_CORNER=$(corner) VIEW_DIR=build/$(1)/views \
	  VIEW_ODB=build/$(1)/eco.odb VIEW_SDC=$(call level_sdc,$(1)) \
	  VIEW_LIBS="$(call corner_libs,$(1),$(call view_corner_tag,$(corner)))" \
	  $(call pnr_script,$(1),flow/common/views.tcl,build/$(1)/views/$(corner).log) &&) true
	grep -h "clk_.*period\|fmax" build/$(1)/views/*.log || true

endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# SIGN-OFF
# Every level is built to GDS and judged whole by the sign-off command, the partitions first, since the
# top's run reads theirs. The project's own checks follow. The target fails unless every run ends in
# SIGNOFF PASS and every own check passes; the summary lists each verdict.
SIGNOFF_OWN_CHECKS = check-floorplan xcheck scan-shift own-checks flat-timing

.PHONY: signoff
signoff: gds views
	@mkdir -p build/signoff
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level > build/signoff/$$level.log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' build/signoff/$$level.log | tail -n 1); \
	  echo "$$level: $${verdict:-no verdict}" | tee -a build/signoff/summary.txt; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; then result=pass; \
	  else result=FAIL; failed="$$failed $$check"; fi; \
	  if [ $$result = pass ] && grep -q "OPEN" build/signoff/$$check.log; then result=open; failed="$$failed $$check"; fi; \
	  echo "$$check: $$result" | tee -a build/signoff/summary.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: every level signed off"
