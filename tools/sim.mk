# SIMULATOR RUNS OF THE BENCH
# The four-state simulator runs every run of tb/tb.mk; one more run of the reset
# test starts the block from a random two-state image.
POPPY_EXE = poppy
POPPY_SEED ?= 1
TB_VERDICT_SKIP = -e '^poppy:'

.PHONY: sim-poppy

sim-poppy: sim-list
	$(call tb_run_all,$(POPPY_EXE) sim -f $(TB_LIST) --timescale 1ns/1ps --top $(TB_TOP) --seed $(POPPY_SEED) --threads 4,poppy_)
	$(POPPY_EXE) sim -f $(TB_LIST) --timescale 1ns/1ps --top $(TB_TOP) --seed $(POPPY_SEED) --threads 4 \
	  --two-state=random:$(POPPY_SEED) --two-state-module tmb_top +test=reset_both +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_DIR)/logs/poppy_random_start.log 2>&1; \
	  verdict=$$($(call tb_verdict,$(TB_DIR)/logs/poppy_random_start.log)); echo "poppy random start: $$verdict"; \
	  test "$$verdict" = "BENCH PASS"
