TB_TOP := tmb_tb
TB_DIR := build/tb
TB_FILES := tb/tmb_tb_pkg.sv tb/tmb_model_pkg.sv tb/tmb_source.sv tb/tmb_sink.sv \
            tb/tmb_host.sv tb/tmb_model.sv tb/tmb_cycle_model.sv tb/tmb_tb.sv
TB_RTL_DIR ?= rtl
TB_RTL_FILES = $(TB_RTL_DIR)/tmb_pkg.sv \
               $(filter-out $(TB_RTL_DIR)/tmb_pkg.sv,$(sort $(wildcard $(TB_RTL_DIR)/*.sv))) \
               $(sort $(wildcard macros/*.v))
TB_PERIOD_NS ?= 0.851
TB_EXTRA ?=
TB_JOBS ?= 4

# One entry per run; commas stand for the spaces between plusargs.
TB_RUNS := +test=workload +test=latency +test=drain +test=invalidate +test=faults,+seed=3 \
           +test=capacity +test=steer +test=stress,+seed=1 +test=stress,+seed=2 \
           +test=reset_core +test=reset_pcie +test=reset_both

TB_BIN := $(TB_DIR)/obj/V$(TB_TOP)
TB_LIST := $(TB_DIR)/files.f

.PHONY: sim sim-build sim-list

$(TB_BIN): $(TB_RTL_FILES) $(TB_FILES)
	mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) --Mdir $(TB_DIR)/obj $(TB_RTL_FILES) $(TB_FILES) \
	  > $(TB_DIR)/build.log 2>&1 || (grep -A4 '%Error' $(TB_DIR)/build.log | head -40; exit 1)

sim-build: $(TB_BIN)

sim-list:
	mkdir -p $(TB_DIR)
	printf '%s\n' $(TB_RTL_FILES) $(TB_FILES) > $(TB_LIST)

# A run passes when its last line before the simulator's own closing lines is BENCH PASS.
# $(call tb_verdict,LOG)
tb_verdict = sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $(1) | grep -v -e '^FIGURE' -e '^ *$$' $(TB_VERDICT_SKIP) | tail -n 1

# $(call tb_run_all,COMMAND,LOG PREFIX)
define tb_run_all
	@mkdir -p $(TB_DIR)/logs; failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$(2)$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  t0=$$(date +%s.%N); \
	  $(1) $$args $(TB_EXTRA) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/logs/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if [ "$$($(call tb_verdict,$(TB_DIR)/logs/$$name.log))" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(TB_DIR)/logs/$$name.log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-5s %6.1f s  %s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h -m1 -e '^FIGURE' -e '^BENCH FAIL' $(TB_DIR)/logs/$$name.log | cut -c1-160)"; \
	done; \
	printf 'all runs %.1f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed; \
	test $$failed -eq 0
endef

sim: $(TB_BIN)
	$(call tb_run_all,$(TB_BIN),)

# DELAYED RTL
# A copy of the RTL in which every crossing FIFO reports its data one cycle later. Its ports
# keep every rule of the interface, so only the cycle model can tell it apart, and the run
# must fail on its comparison.
TB_DELAYED_DIR := build/tb-delayed
TB_DELAYED_RUN := +test=latency

.PHONY: sim-delayed

sim-delayed:
	rm -rf $(TB_DELAYED_DIR)
	mkdir -p $(TB_DELAYED_DIR)
	cp -r $(TB_RTL_DIR) $(TB_DELAYED_DIR)/rtl
	patch -s -p0 -d $(TB_DELAYED_DIR) < tb/delayed_rtl.patch
	$(MAKE) --no-print-directory TB_RTL_DIR=$(TB_DELAYED_DIR)/rtl TB_DIR=$(TB_DELAYED_DIR) sim-build
	mkdir -p $(TB_DELAYED_DIR)/logs
	$(TB_DELAYED_DIR)/obj/V$(TB_TOP) $(TB_DELAYED_RUN) +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_DELAYED_DIR)/logs/delayed.log 2>&1 || true
	@grep -m1 '^BENCH FAIL cycle model' $(TB_DELAYED_DIR)/logs/delayed.log \
	  || (echo "sim-delayed: the bench did not notice the delayed RTL"; exit 1)
	@echo "sim-delayed: other failures: $$(grep '^BENCH FAIL' $(TB_DELAYED_DIR)/logs/delayed.log | grep -vc 'cycle model')"
