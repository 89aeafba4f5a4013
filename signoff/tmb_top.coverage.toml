# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "tmb_xlat_core"
text = ["if (entry_state[e] != ENTRY_FREE) begin"]
reason = "the clk_pcie side passes a completion on only for a tag that is outstanding or timed out, and the entry of such a tag is pending or stale: the core frees an entry only on the completion or release of its tag, and after a reset of either side the entries of the tags in use start stale, so no completion reaches a free entry"

[[coverage.exclude]]
module = "tmb_xlat_core"
text = ["default: begin"]
reason = "the case is entered only with head_entry_go, which is low for an invalidation, and the other three message kinds have their own items"

[[coverage.exclude]]
module = "tmb_xlat_link"
text = ["end else if (!core_reset_history[ZERO_DELAY-1]) begin", "end else if (!pcie_reset_history[ZERO_DELAY-1]) begin"]
reason = "the branch keeps the cleared flag while a reset has lasted six cycles without the other side's acknowledgement; at the specified periods (clk_core 0.851 ns, clk_pcie 1.0 ns) the acknowledgement is back at most 4.7 ns after a clk_core reset and 4.6 ns after a clk_pcie reset, before the six-cycle history is seen full (5.1 ns and 6.0 ns), so it is reached only with clocks outside the specification"
