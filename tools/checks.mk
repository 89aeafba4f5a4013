# FOUR-STATE RESET CHECK AND SCAN SHIFT SIMULATION
# Both run in the simulator. The scan shift reads the netlist that the router writes from a placed level.

CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(POPPY_EXE) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
POPPY_EXE ?= poppy
PNR_EXE ?= /usr/local/bin/laypnr

.PHONY: xcheck xcheck-netlist xcheck-spoiled scan-shift scan-shift-spoiled

# FOUR-STATE RESET CHECK
# Every register starts unknown, and the seeds vary the reset lengths and the release phases.
XCHECK_SEEDS ?= 1 2 3
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_FILES = rtl/tmb_pkg.sv $(filter-out rtl/tmb_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard macros/*.v)) tests/xcheck/tmb_xcheck_tb.sv

# $(call xcheck_run,FILE LIST,LOG FOLDER,SEEDS) is a shell command that fails when a run fails.
define xcheck_run
( failed=0; for seed in $(3); do \
    log=$(2)/seed$$seed.log; \
    $(CHECK_SIM) -f $(1) --top tmb_xcheck_tb --seed $$seed > $$log 2>&1; status=$$?; \
    grep -h -e '^xcheck: reset' -e '^FIGURE' -e 'failed in' $$log | sed "s/^/seed $$seed: /"; \
    verdict=$$(grep -h -m1 -e '^XCHECK' $$log); \
    echo "seed $$seed: $${verdict:-no verdict, exit status $$status}"; \
    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q '^XCHECK PASS'; then failed=$$((failed + 1)); fi; \
  done; echo "xcheck: $$failed of $(words $(3)) runs failed"; test $$failed -eq 0 )
endef

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@$(call xcheck_run,$(XCHECK_DIR)/files.f,$(XCHECK_DIR),$(XCHECK_SEEDS))

# Gates pass on unknowns that an RTL condition resolves, so the same bench also runs on the
# synthesized netlists of the three levels. The macros keep their models.
XCHECK_NETLIST_DIR = $(XCHECK_DIR)/netlist
XCHECK_NETLISTS = build/tmb_top/synth.v build/tmb_bank/synth.v build/tmb_xlat/synth.v
xcheck-netlist:
	@for netlist in $(XCHECK_NETLISTS); do test -f $$netlist || { echo "xcheck-netlist: $$netlist is missing"; exit 1; }; done
	@mkdir -p $(XCHECK_NETLIST_DIR)
	@python3 tests/scan/cell_models.py $(addprefix --lib ,$(SLOW_STD_LIBS)) $(addprefix --netlist ,$(XCHECK_NETLISTS)) \
	  --blackbox fakeram_256x128 --blackbox fakeregfile_64x64 -o $(XCHECK_NETLIST_DIR)/cells.v
	@printf '%s\n' rtl/tmb_pkg.sv $(XCHECK_NETLIST_DIR)/cells.v macros/fakeram_256x128.v macros/fakeregfile_64x64.v \
	  $(XCHECK_NETLISTS) tests/xcheck/tmb_xcheck_tb.sv > $(XCHECK_NETLIST_DIR)/files.f
	@$(call xcheck_run,$(XCHECK_NETLIST_DIR)/files.f,$(XCHECK_NETLIST_DIR),$(XCHECK_SEEDS))

# The ingress skid without the reset of its ready flop leaves ing_ready unknown in reset, which the
# check must report.
XCHECK_SPOILED = $(XCHECK_DIR)/spoiled
xcheck-spoiled:
	@mkdir -p $(XCHECK_SPOILED)
	@awk '/if \(!rst_n\) begin/ { in_reset = 1 } in_reset && /ready_q <= 1.b0;/ && !done { done = 1; next } { print }' \
	  rtl/tmb_top_skid.sv > $(XCHECK_SPOILED)/tmb_top_skid.sv
	@! cmp -s rtl/tmb_top_skid.sv $(XCHECK_SPOILED)/tmb_top_skid.sv || { echo "xcheck-spoiled: no reset of ready_q to remove"; exit 1; }
	@diff rtl/tmb_top_skid.sv $(XCHECK_SPOILED)/tmb_top_skid.sv || true
	@printf '%s\n' $(XCHECK_FILES) | sed 's#^rtl/tmb_top_skid.sv$$#$(XCHECK_SPOILED)/tmb_top_skid.sv#' > $(XCHECK_SPOILED)/files.f
	@if $(call xcheck_run,$(XCHECK_SPOILED)/files.f,$(XCHECK_SPOILED),1); then echo "xcheck-spoiled: the spoiled copy passed"; exit 1; fi
	@grep -q 'ing_ready failed in' $(XCHECK_SPOILED)/seed1.log || { echo "xcheck-spoiled: ing_ready was not reported"; exit 1; }
	@echo "xcheck-spoiled: the check fails on the spoiled copy, as it must"

# SCAN SHIFT SIMULATION
# A level's netlist holds the partitions that it places, so the top's chains run through them.
SCAN_LEVELS = tmb_bank tmb_xlat tmb_top
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SEED ?= 1
SCAN_LIBS = $(SLOW_STD_LIBS) $(tmb_bank.macro_libs)

tmb_bank.scan_parts = tmb_bank
tmb_bank.scan_tables = $(SCAN_DIR)/tmb_bank/scan_chains.tsv
tmb_xlat.scan_parts = tmb_xlat
tmb_xlat.scan_tables = $(SCAN_DIR)/tmb_xlat/scan_chains.tsv
tmb_top.scan_parts = tmb_top tmb_bank tmb_xlat
tmb_top.scan_tables = $(SCAN_DIR)/tmb_top/scan_chains.tsv \
  $(foreach bank,0 1 2 3,$(SCAN_DIR)/tmb_bank/scan_chains.tsv:tmb_bank:u_bank$(bank):$(bank)0) \
  $(SCAN_DIR)/tmb_xlat/scan_chains.tsv:tmb_xlat:u_xlat:40

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))
scan-shift-spoiled: $(addprefix scan-shift-spoiled-,$(SCAN_LEVELS))

# $(call scan_sim,LEVEL,NETLIST OF THE LEVEL,FOLDER,CHAIN TABLES) is a shell command that fails when
# the shift fails.
scan_part_netlists = $(foreach part,$(filter-out $(1),$($(1).scan_parts)),$(SCAN_DIR)/$(part)/place.v)
define scan_sim
( python3 tests/scan/scan_harness.py --top $(1) $(addprefix --netlist ,$(2) $(call scan_part_netlists,$(1))) \
    $(addprefix --chains ,$(4)) -o $(3)/harness.sv || exit 1; \
  printf '%s\n' $(SCAN_DIR)/$(1)/cells.v $(2) $(call scan_part_netlists,$(1)) $(3)/harness.sv tests/scan/scan_shift_tb.sv \
    > $(3)/files.f; \
  $(CHECK_SIM) -f $(3)/files.f --top scan_shift_tb --seed $(SCAN_SEED) > $(3)/shift.log 2>&1; status=$$?; \
  grep -h -e '^scan: chain' $(3)/shift.log; \
  verdict=$$(grep -h -m1 -e '^SCAN PASS' -e '^SCAN FAIL' $(3)/shift.log); \
  echo "$${verdict:-SCAN FAIL: $(1), no verdict, exit status $$status (see $(3)/shift.log)}"; \
  test $$status -eq 0 && echo "$$verdict" | grep -q '^SCAN PASS' )
endef

define scan_rules

.PHONY: scan-netlist-$(1) scan-shift-$(1) scan-shift-spoiled-$(1)

# Netlist and chain table of the placed level
# The table is copied with the netlist, and a placement that replaces either meanwhile fails the step.
scan-netlist-$(1):
	@test -f build/$(1)/place.odb || { echo "scan-shift-$(1): build/$(1)/place.odb is missing (make place-$(1))"; exit 1; }
	@test -s build/$(1)/scan_chains.tsv || { echo "scan-shift-$(1): build/$(1)/scan_chains.tsv is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)/$(1)
	@cp build/$(1)/scan_chains.tsv $(SCAN_DIR)/$(1)/scan_chains.tsv
	@SCAN_ODB=build/$(1)/place.odb SCAN_NETLIST=$(SCAN_DIR)/$(1)/place.v \
	  timeout $(CHECK_TIMEOUT) $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) tests/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)/netlist.log; exit 1; }
	@test ! build/$(1)/place.odb -nt $(SCAN_DIR)/$(1)/scan_chains.tsv && cmp -s build/$(1)/scan_chains.tsv $(SCAN_DIR)/$(1)/scan_chains.tsv \
	  || { echo "scan-shift-$(1): the placement changed while its netlist was written"; exit 1; }

scan-shift-$(1): $(addprefix scan-netlist-,$($(1).scan_parts))
	@python3 tests/scan/cell_models.py $(addprefix --lib ,$(SCAN_LIBS)) \
	  $(addprefix --netlist ,$(foreach part,$($(1).scan_parts),$(SCAN_DIR)/$(part)/place.v)) -o $(SCAN_DIR)/$(1)/cells.v
	@$$(call scan_sim,$(1),$(SCAN_DIR)/$(1)/place.v,$(SCAN_DIR)/$(1),$($(1).scan_tables))

# Two spoiled copies must fail: in one, two flops of a chain trade places, and in the other a flop
# is bypassed.
scan-shift-spoiled-$(1): scan-shift-$(1)
	@for mode in swap skip; do \
	  mkdir -p $(SCAN_DIR)/$(1)/$$$$mode; \
	  python3 tests/scan/spoil_netlist.py --mode $$$$mode --netlist $(SCAN_DIR)/$(1)/place.v \
	    --chains $(SCAN_DIR)/$(1)/scan_chains.tsv -o $(SCAN_DIR)/$(1)/$$$$mode/place.v || exit 1; \
	  if $$(call scan_sim,$(1),$(SCAN_DIR)/$(1)/$$$$mode/place.v,$(SCAN_DIR)/$(1)/$$$$mode,$($(1).scan_tables)); then \
	    echo "scan-shift-spoiled-$(1): the $$$$mode copy passed"; exit 1; fi; \
	done; echo "scan-shift-spoiled-$(1): both spoiled copies fail, as they must"

endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))
