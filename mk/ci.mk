# Continuous integration: the checks that every landing runs (about 20 minutes)

SIGNOFF_CI := $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-units ci-flow

ci: ci-units ci-function ci-flow ## everything CI runs

ci-units: ## model tests, lint and the unit testbenches
	$(MAKE) model-test
	$(MAKE) lint
	$(MAKE) regs-unit
	$(MAKE) fec-unit
	$(MAKE) lane-unit
	$(MAKE) pipe-unit

ci-function: ## the testbench, the latency run and the sign-off's function checks
	$(MAKE) test
	$(MAKE) latency
	signoff run signoff/dprx.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)

ci-flow: ## the flow through detailed placement, its checks and the early sign-off
	$(MAKE) flow-ci
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
