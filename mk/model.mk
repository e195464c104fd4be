# Reference model and testbench cases

MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

cases: ## regenerate tests/cases from the reference model
	python3 model/gen_cases.py --out tests/cases

model-test: ## run the reference model's own tests
	@mkdir -p $(MODEL_BUILD)
	@set -e; for test in model/test_*.py; do python3 $$test; done
