# Continuous integration: the checks that every landing runs
# The function checks and the flow run side by side after the quick unit checks.

SIGNOFF_CI := $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-units ci-flow ci-checks ci-p4-function ci-p4-flow ci-eco-function ci-p4-eco-function \
	ci-eco-early ci-p4-eco-early

ci: ## everything CI runs
	$(MAKE) ci-units
	$(MAKE) eco-source LEVEL=dprx_eco1
	$(MAKE) eco-source LEVEL=dprx_p4_eco1
	$(MAKE) -j8 --output-sync=target ci-function ci-flow ci-p4-function ci-p4-flow ci-eco-function ci-p4-eco-function \
	  ci-eco-early ci-p4-eco-early
	$(MAKE) ci-checks

ci-units: ## model tests, lint, the unit testbenches, the four-state reset run and the pin list check
	$(MAKE) model-test
	$(MAKE) lint
	$(MAKE) regs-unit
	$(MAKE) fec-unit
	$(MAKE) lane-unit
	$(MAKE) pipe-unit
	$(MAKE) fourstate
	$(MAKE) fourstate-bad
	$(MAKE) check-pin-list
	$(MAKE) check-pin-list LEVEL=dprx_p4
	$(MAKE) check-pin-list-bad

ci-function: ## the testbench, the latency run and the sign-off's function checks
	$(MAKE) test
	$(MAKE) latency
	signoff run signoff/dprx.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)

ci-flow: ## the flow through detailed placement, its checks and the early sign-off
	$(MAKE) flow-ci
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

ci-checks: ## scan flush of the placed netlist, with the check seen to fail on a cut chain
	$(MAKE) scan-flush
	$(MAKE) scan-flush-bad

# The four-pipe level: function checks, and its flow only to the floorplan stage, so that CI
# keeps near 20 minutes. Its constraints are held to the limits on the synthesised netlist.
ci-p4-function: ## dprx_p4: lint, testbench, latency run and the sign-off's function checks
	$(MAKE) lint LEVEL=dprx_p4
	$(MAKE) test LEVEL=dprx_p4
	$(MAKE) latency LEVEL=dprx_p4
	signoff run signoff/dprx_p4.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/dprx_p4/signoff/ci

ci-p4-flow: ## dprx_p4: synthesis, floorplan stage and its checks, early sign-off on the netlist
	$(MAKE) floorplan LEVEL=dprx_p4
	$(MAKE) check-floorplan-planned check-floorplan-pixels-bad LEVEL=dprx_p4
	signoff run signoff/dprx_p4.toml --early $(BUILD)/dprx_p4/flow/1_synth.v --out $(BUILD)/dprx_p4/signoff/early

# Functional ECO 1 on both levels: the patch applied to a copy of the sources (before the
# parallel jobs, which share it), lint, the register unit bench, the flush bench and the
# core reset check, the testbench and the sign-off's function checks on the patched RTL;
# beside them the ECO's synthesis and the early sign-off of its constraints on that netlist
define ci_eco
	$(MAKE) lint regs-unit LEVEL=$(1)
	$(MAKE) eco-checks LEVEL=$(1)
	$(MAKE) test LEVEL=$(1)
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/$(1)/signoff/ci
endef

define ci_eco_early
	$(MAKE) eco-synth LEVEL=$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/eco/1_synth.v --out $(BUILD)/$(1)/signoff/early
endef

ci-eco-function: ## dprx_eco1: lint, unit benches and checks, testbench and the sign-off's function checks
	$(call ci_eco,dprx_eco1)

ci-p4-eco-function: ## dprx_p4_eco1: the same at four pipes
	$(call ci_eco,dprx_p4_eco1)

ci-eco-early: ## dprx_eco1: synthesis of the patched RTL and the early sign-off on its netlist
	$(call ci_eco_early,dprx_eco1)

ci-p4-eco-early: ## dprx_p4_eco1: the same at four pipes
	$(call ci_eco_early,dprx_p4_eco1)
