# ECO 1 checks beside the testbench: the pipe flush handshake with skewed synchroniser samples,
# and the register unit's own synchroniser of the core reset, each with the patched sources

ifneq ($(ECO_LEVEL),)

ECO_CHECKS_DIR := $(LEVEL_BUILD)/checks
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(shell grep -v '^\s*\(\#\|//\|$$\)' $(ECO_SOURCE)/rtl/files.f) $(filter-out rtl/dprx.sv,rtl/$(LEVEL).sv))
FLUSH_UNIT_DIR := $(ECO_CHECKS_DIR)/flush_unit
FLUSH_UNIT_SEEDS := 1 2 3 4
CORE_RESET_CHECK := python3 $(ECO_SOURCE)/tb/structure/core_reset_crossing.py --top $(LEVEL)
CORE_RESET_BAD := $(ECO_CHECKS_DIR)/core_reset_bad

.PHONY: eco-checks flush-unit core-reset-check core-reset-check-bad

eco-checks: flush-unit core-reset-check core-reset-check-bad ## ECO 1: flush handshake bench, core reset crossing check and its bad input

flush-unit: $(ECO_SOURCE)/patch.key ## flush handshake, each synchronised bit taken a clock late at random
	@mkdir -p $(FLUSH_UNIT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dprx_flush_tb \
		--Mdir $(FLUSH_UNIT_DIR)/obj -o dprx_flush_tb $(ECO_SOURCE)/rtl/dprx_sync.sv $(ECO_SOURCE)/rtl/dprx_pipe_flush.sv \
		$(ECO_SOURCE)/tb/unit/dprx_flush_tb.sv > $(FLUSH_UNIT_DIR)/build.log 2>&1 \
		|| { grep -m5 '%Error' $(FLUSH_UNIT_DIR)/build.log; exit 1; }
	@status=0; \
	for seed in $(FLUSH_UNIT_SEEDS); do \
		log=$(FLUSH_UNIT_DIR)/seed_$$seed.log; \
		timeout 300 $(FLUSH_UNIT_DIR)/obj/dprx_flush_tb +seed=$$seed > $$log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
		echo "flush seed $$seed: $$(grep -m1 '^checks' $$log), $${result:-no verdict}"; \
		[ "$$result" = "BENCH PASS" ] || { grep -m1 'BENCH FAIL ' $$log; status=1; }; \
	done; \
	exit $$status

core-reset-check: $(ECO_SOURCE)/patch.key ## u_regs takes the core reset through two clk_axi flops of its own
	@$(CORE_RESET_CHECK) --work $(ECO_CHECKS_DIR)/core_reset $(ECO_RTL)

# The bad input is the level's RTL with the register unit fed straight from the core reset
# synchroniser, as before the ECO's repair.
core-reset-check-bad: $(ECO_SOURCE)/patch.key ## shows core-reset-check failing on the unsynchronised connection
	@rm -rf $(CORE_RESET_BAD)
	@mkdir -p $(CORE_RESET_BAD)
	@cp -r $(ECO_SOURCE)/rtl $(CORE_RESET_BAD)/
	@sed -i 's/\(\.core_in_reset *\)(core_reset_at_axi)/\1(core_reset)/' $(CORE_RESET_BAD)/rtl/dprx.sv
	@grep -q '\.core_in_reset *(core_reset)' $(CORE_RESET_BAD)/rtl/dprx.sv || { echo "no bad input written"; exit 1; }
	@$(CORE_RESET_CHECK) --work $(CORE_RESET_BAD)/work $(subst $(ECO_SOURCE)/,$(CORE_RESET_BAD)/,$(ECO_RTL)); \
	$(call expect_failure,core-reset-check,the RTL with u_regs.core_in_reset on the core reset)

endif
