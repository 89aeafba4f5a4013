# FLAT TIMING ACROSS THE HIERARCHY

FLAT_DIR ?= build/flat
FLAT_RUNS ?= build/signoff
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
FLAT_THREADS ?= 4
FLAT_PENDING ?= signoff/pending
FLAT_TOP = $(filter-out $(PARTITIONS),$(LEVELS))
FLAT_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(addprefix $(corner)_,$(FLAT_MODES)))
FLAT_JUDGED = setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps

# Sign-off names the corners by their libraries (SS, FF). Any one input can be pointed elsewhere,
# as in FLAT_SPEF.tmb_xlat.slow=FILE.
flat_tag = $(if $(filter slow,$(1)),SS,FF)
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST.$(level) ?= $$(FLAT_RUNS)/$(level)/layout/final.v))
$(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS), \
  $(eval FLAT_SPEF.$(level).$(corner) ?= $$(FLAT_RUNS)/$(level)/parasitics/$(call flat_tag,$(corner)).spef)))
FLAT_OWN_REPORTS ?= $(foreach level,$(LEVELS),$(level) $(FLAT_RUNS)/$(level)/report.json)

# The memories' views are typical only and serve both corners.
flat_libs = $(subst _SS_,_$(call flat_tag,$(1))_,$(SLOW_STD_LIBS)) $(foreach level,$(LEVELS),$($(level).macro_libs))

# $(call flat_session,CORNER,MODE)
define flat_session
( FLAT_CORNER=$(1) FLAT_SIGNOFF_CORNER=$(call flat_tag,$(1)) FLAT_MODE=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
  FLAT_LIBS="$(call flat_libs,$(1))" \
  FLAT_BLOCKS="$(foreach part,$(PARTITIONS),$(part) $(FLAT_NETLIST.$(part)) $(FLAT_SPEF.$(part).$(1)))" \
  FLAT_TOP_NETLIST=$(FLAT_NETLIST.$(FLAT_TOP)) FLAT_TOP_SPEF=$(FLAT_SPEF.$(FLAT_TOP).$(1)) \
  FLAT_SDC=constraints/$(FLAT_TOP).$(2).sdc \
  FLAT_BLOCK_SDCS="$(foreach part,$(PARTITIONS),constraints/$(part).common.sdc constraints/$(part).$(2).sdc)" \
  FLAT_OWN_REPORTS="$(FLAT_OWN_REPORTS)" \
  $(call pnr_script,$(FLAT_TOP),scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log) ) || failed="$$failed $(1)/$(2)";
endef

.PHONY: flat-timing flat-timing-spoiled
flat-timing: PNR_THREADS = $(FLAT_THREADS)

# A session that fails, a figures file that is missing and a figure that is not a number each fail
# the target. Negative slack fails it too, unless the pending list names flat_timing.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -rf $(FLAT_DIR)/figures.txt $(FLAT_DIR)/compare.txt $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))
	@failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode)))) \
	faults=""; misses=""; \
	[ -z "$$failed" ] || faults="$$faults; session failed:$$failed"; \
	for session in $(FLAT_SESSIONS); do \
	  figures=$(FLAT_DIR)/$$session/figures.txt; \
	  if [ ! -f $$figures ]; then faults="$$faults; missing $$figures"; continue; fi; \
	  cat $$figures >> $(FLAT_DIR)/figures.txt; \
	  { echo "$${session/_//}"; cat $(FLAT_DIR)/$$session/compare.txt; echo; } >> $(FLAT_DIR)/compare.txt; \
	  line="flat $${session/_//}:"; \
	  for name in $(FLAT_JUDGED); do \
	    value=$$(awk -v key=$${session}_$$name '$$1 == key { print $$2 }' $$figures); \
	    if ! [[ "$$value" =~ ^-?[0-9]+(\.[0-9]+)?$$ ]]; then faults="$$faults; no figure $${session}_$$name"; continue; fi; \
	    line="$$line $${name%_ps} $$value"; \
	    if [[ $$name == *_wns_ps ]] && awk -v slack=$$value 'BEGIN { exit !(slack < 0) }'; then \
	      misses="$$misses $${session/_//} $${name%_wns_ps} $$value ps;"; \
	    fi; \
	  done; \
	  echo "$$line"; \
	done; \
	if [ -n "$$faults" ]; then echo "FLAT TIMING FAIL: $${faults#; }"; exit 1; fi; \
	if [ -n "$$misses" ]; then \
	  if grep -q '^flat_timing[[:space:]]' $(FLAT_PENDING); then \
	    echo "FLAT TIMING OPEN: negative slack at$${misses%;}, listed as flat_timing in $(FLAT_PENDING)"; exit 0; \
	  fi; \
	  echo "FLAT TIMING FAIL: negative slack at$${misses%;}"; exit 1; \
	fi; \
	if grep -q '^flat_timing[[:space:]]' $(FLAT_PENDING); then \
	  echo "note: nothing fails, so the flat_timing row in $(FLAT_PENDING) must go"; \
	fi; \
	echo "FLAT TIMING PASS"

# CHECK ON A SPOILED INPUT
# The translation partition's slow-corner parasitics are pointed at a file that does not exist.
flat-timing-spoiled:
	@mkdir -p $(FLAT_DIR)/spoiled
	@if $(FLAT_MAKE) flat-timing FLAT_DIR=$(FLAT_DIR)/spoiled \
	  FLAT_SPEF.$(lastword $(PARTITIONS)).slow=$(FLAT_DIR)/spoiled/absent.spef \
	  > $(FLAT_DIR)/spoiled/flat-timing.log 2>&1; then \
	  cat $(FLAT_DIR)/spoiled/flat-timing.log; echo "flat-timing-spoiled: the run without parasitics passed"; exit 1; fi
	@grep -e 'absent.spef' -e '^FLAT TIMING' $(FLAT_DIR)/spoiled/flat-timing.log
	@grep -q '^FLAT TIMING FAIL' $(FLAT_DIR)/spoiled/flat-timing.log \
	  || { echo "flat-timing-spoiled: no FLAT TIMING FAIL line"; exit 1; }
	@echo "flat-timing-spoiled: the check fails without the parasitics, as it must"
