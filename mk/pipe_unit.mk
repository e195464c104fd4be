# Unit testbench of the MTP framer and the stream pipes

PIPE_UNIT_DIR := $(BUILD)/pipe/unit
PIPE_UNIT_TESTS := modes modes12 full63 overflow partial_full disable act lose_slots core_reset pix_reset
PIPE_UNIT_SOURCES := rtl/dprx_sync.sv rtl/dprx_clock_gate.sv rtl/dprx_rf_128x64.sv \
	rtl/dprx_mtp_framer.sv rtl/dprx_repacker.sv rtl/dprx_stream_fifo.sv rtl/dprx_unpacker.sv \
	rtl/dprx_pipe_flush.sv rtl/dprx_stream_pipe.sv tb/macros/fakeregfile_128x64.sv tb/unit/dprx_pipe_tb.sv

# The clock gate is the kit's own cell, simulated from the platform's model
PIPE_UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: pipe-unit
pipe-unit: ## framer and stream pipe unit testbench, every test
	@mkdir -p $(PIPE_UNIT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module dprx_pipe_tb --Mdir $(PIPE_UNIT_DIR)/obj -o dprx_pipe_tb \
		$(PIPE_UNIT_SOURCES) $(PIPE_UNIT_CELLS) > $(PIPE_UNIT_DIR)/build.log 2>&1
	@failed=""; \
	for test in $(PIPE_UNIT_TESTS); do \
		$(PIPE_UNIT_DIR)/obj/dprx_pipe_tb +test=$$test > $(PIPE_UNIT_DIR)/$$test.log 2>&1; \
		if grep -q "^BENCH PASS" $(PIPE_UNIT_DIR)/$$test.log && ! grep -q "BENCH FAIL" $(PIPE_UNIT_DIR)/$$test.log; then \
			echo "PASS $$test"; \
		else \
			echo "FAIL $$test"; failed="$$failed $$test"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
