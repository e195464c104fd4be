# Unit testbench of the FEC decoder

FEC_UNIT_DIR := $(BUILD)/fec/unit
FEC_UNIT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
FEC_UNIT_FILES := rtl/dprx_fec_pkg.sv rtl/dprx_fec_tables_pkg.sv rtl/dprx_fec_syndrome.sv rtl/dprx_fec_solver.sv \
	rtl/dprx_fec_correct.sv rtl/dprx_fec_decoder.sv rtl/dprx_rf_64x64.sv tb/macros/fakeregfile_64x64.sv
FEC_UNIT_RUNS := clean errors gaps three rules bursts positions cuts reset throughput

.PHONY: fec-unit fec-tables
fec-unit: ## unit testbench of the FEC decoder
	rm -rf $(FEC_UNIT_DIR)
	mkdir -p $(FEC_UNIT_DIR)/obj
	verilator $(FEC_UNIT_FLAGS) --Mdir $(FEC_UNIT_DIR)/obj --top-module dprx_fec_decoder_tb -o fec_tb \
		$(FEC_UNIT_FILES) tb/unit/dprx_fec_decoder_tb.sv > $(FEC_UNIT_DIR)/build.log 2>&1 \
		|| { grep -m5 '%Error' $(FEC_UNIT_DIR)/build.log; exit 1; }
	status=0; \
	for run in $(FEC_UNIT_RUNS); do \
		$(FEC_UNIT_DIR)/obj/fec_tb +test=$$run +seed=1 > $(FEC_UNIT_DIR)/$$run.log 2>&1; \
		result=$$(grep -E '^BENCH' $(FEC_UNIT_DIR)/$$run.log | tail -1); echo "fec $$run: $${result:-no verdict}"; \
		[ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

fec-tables: ## regenerate the FEC decoder's constant tables
	python3 scripts/gen_fec_tables.py
