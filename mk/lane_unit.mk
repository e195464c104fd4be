# Unit testbenches of the lane front end and the deskew

LANE_UNIT_DIR := $(BUILD)/lane/unit
LANE_UNIT_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

LANE_FRONTEND_FILES := rtl/dprx_pkg.sv rtl/dprx_lane_descrambler.sv rtl/dprx_lane_gearbox.sv rtl/dprx_lane_frontend.sv
LANE_DESKEW_FILES := tb/macros/fakeram7_256x34.sv rtl/dprx_ram_256x34.sv rtl/dprx_deskew_lane.sv rtl/dprx_deskew.sv

LANE_FRONTEND_RUNS := offsets gaps errors
LANE_DESKEW_RUNS := skew skew_gaps skew_limit realign

# A run passes when it prints BENCH PASS and no failure, assertion or error
define lane_unit_run
$(1) +test=$(2) +seed=1 +verilator+quiet > $(LANE_UNIT_DIR)/$(3)_$(2).log 2>&1; \
if grep -q '^BENCH PASS$$' $(LANE_UNIT_DIR)/$(3)_$(2).log && ! grep -qE 'BENCH FAIL|%Error' $(LANE_UNIT_DIR)/$(3)_$(2).log; \
then echo "$(3) $(2): pass"; else echo "$(3) $(2): FAIL"; status=1; fi;
endef

.PHONY: lane-unit
lane-unit: ## unit testbenches of the lane front end and the deskew
	rm -rf $(LANE_UNIT_DIR)
	mkdir -p $(LANE_UNIT_DIR)
	verilator $(LANE_UNIT_FLAGS) --Mdir $(LANE_UNIT_DIR)/frontend --top-module dprx_lane_tb -o lane_tb \
		$(LANE_FRONTEND_FILES) tb/unit/dprx_lane_tb.sv
	verilator $(LANE_UNIT_FLAGS) --Mdir $(LANE_UNIT_DIR)/deskew --top-module dprx_deskew_tb -o deskew_tb \
		$(LANE_DESKEW_FILES) tb/unit/dprx_deskew_tb.sv
	@status=0; \
	$(foreach run,$(LANE_FRONTEND_RUNS),$(call lane_unit_run,$(LANE_UNIT_DIR)/frontend/lane_tb,$(run),frontend)) \
	$(foreach run,$(LANE_DESKEW_RUNS),$(call lane_unit_run,$(LANE_UNIT_DIR)/deskew/deskew_tb,$(run),deskew)) \
	exit $$status
