# Reference model and testbench cases

MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

cases: ## regenerate tests/cases (two pipes) and tests/cases/p4 (four pipes) from the reference model
	python3 model/gen_cases.py --out tests/cases
	python3 model/gen_cases.py --pipes 4 --out tests/cases/p4

model-test: ## run the reference model's own tests
	@mkdir -p $(MODEL_BUILD)
	@set -e; for test in model/test_*.py; do python3 $$test; done
