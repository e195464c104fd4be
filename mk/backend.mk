# Back end: clock tree, routing, ECO, fill and GDS, the full sign-off run

# This file is read before mk/flow.mk, so it names the placed database and the shared
# stage inputs itself, and leaves the flow's own variables to recipe time.
BACKEND_DIR ?= $(LEVEL_BUILD)/backend
PLACED_DIR ?= $(LEVEL_BUILD)/flow
BACKEND_THREADS := 4
ROUTE_THREADS := 8
BACKEND_COMMON := flow/load.tcl flow/settings.tcl flow/backend.tcl constraints/dprx_func.sdc

.PHONY: cts grt route eco clean-route finish clock-check vt-share vt-share-bad signoff-run

cts: $(BACKEND_DIR)/4_cts.odb ## clock trees, SRAM clocks, clk_axi balance, repair at both corners

grt: $(BACKEND_DIR)/5_1_grt.odb $(BACKEND_DIR)/reports/congestion_5_1_grt.txt ## global route, congestion report, repair at global-route parasitics

route: $(BACKEND_DIR)/5_2_route.odb ## detailed route

eco: $(BACKEND_DIR)/5_3_eco.odb ## last setup, hold and slew repair on extracted parasitics, incremental route

clean-route: $(BACKEND_DIR)/5_4_clean.odb ## reroute the nets of any marker that the ECO route left

finish: $(BACKEND_DIR)/6_final.gds ## fill, final database, DEF, netlist and GDS

# Stages: name, the key and database of the stage before it, threads, and extra inputs
define backend_stage
$(BACKEND_DIR)/$(1).key: $(2) FORCE
	@scripts/flow_key.sh $$@ flow/$(5).tcl $(BACKEND_COMMON) $(6) $(2)

# The key is taken again as the stage starts, so an input edited while earlier stages ran
# is keyed as the stage read it.
$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/$(1).key | $(3)
	@scripts/flow_key.sh $(BACKEND_DIR)/$(1).key flow/$(5).tcl $(BACKEND_COMMON) $(6) $(2)
	mkdir -p $(BACKEND_DIR)/logs
	set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) FLOW_STAGE=$(1) PLACED_DB=$(3) \
	  $$(TIMED) openroad -no_splash -exit -threads $(4) flow/$(5).tcl 2>&1 | tee $(BACKEND_DIR)/logs/$(1).log
endef

# An ECO level has stages of its own in mk/eco.mk, which write its final database here.
ifeq ($(ECO_LEVEL),)
$(eval $(call backend_stage,4_cts,$(PLACED_DIR)/detail_place.key,$(PLACED_DIR)/detail_place.odb,$(BACKEND_THREADS),cts,scripts/clock_report.tcl))
$(eval $(call backend_stage,5_1_grt,$(BACKEND_DIR)/4_cts.key,$(BACKEND_DIR)/4_cts.odb,$(BACKEND_THREADS),global_route,))
$(eval $(call backend_stage,5_2_route,$(BACKEND_DIR)/5_1_grt.key,$(BACKEND_DIR)/5_1_grt.odb,$(ROUTE_THREADS),detail_route,))

# The ECO takes five sessions: the clk_axi chain against extracted latency, shift-mode
# hold (shift SDC), functional repair (functional SDC), the incremental route, and a
# shift-mode report of the result. A route attempt that
# stops on a pin without access names its net and exits 3, and the next attempt starts
# afresh from the unrouted database with that net's wire taken up too.
ECO_INPUTS := flow/eco_clock.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/report_shift.tcl constraints/dprx_shift.sdc scripts/clock_report.tcl
ECO_ATTEMPTS := 4

$(BACKEND_DIR)/5_3_eco.key: $(BACKEND_DIR)/5_2_route.key FORCE
	@scripts/flow_key.sh $@ flow/eco.tcl $(BACKEND_COMMON) $(ECO_INPUTS) $(BACKEND_DIR)/5_2_route.key

$(BACKEND_DIR)/5_3_eco.odb: $(BACKEND_DIR)/5_3_eco.key | $(BACKEND_DIR)/5_2_route.odb
	@scripts/flow_key.sh $(BACKEND_DIR)/5_3_eco.key flow/eco.tcl $(BACKEND_COMMON) $(ECO_INPUTS) $(BACKEND_DIR)/5_2_route.key
	mkdir -p $(BACKEND_DIR)/logs
	rm -f $(BACKEND_DIR)/5_3_eco_access.nets $(BACKEND_DIR)/logs/5_3_eco_route_*.log
	set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) FLOW_STAGE=5_3_eco_clock \
	  $(TIMED) openroad -no_splash -exit -threads $(BACKEND_THREADS) flow/eco_clock.tcl 2>&1 | tee $(BACKEND_DIR)/logs/5_3_eco_clock.log
	set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) FLOW_STAGE=5_3_eco_shift \
	  $(TIMED) openroad -no_splash -exit -threads $(BACKEND_THREADS) flow/eco_shift.tcl 2>&1 | tee $(BACKEND_DIR)/logs/5_3_eco_shift.log
	set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) FLOW_STAGE=5_3_eco_repair \
	  $(TIMED) openroad -no_splash -exit -threads $(BACKEND_THREADS) flow/eco.tcl 2>&1 | tee $(BACKEND_DIR)/logs/5_3_eco_repair.log
	set -o pipefail; for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  log=$(BACKEND_DIR)/logs/5_3_eco_route_$$attempt.log; \
	  BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) FLOW_STAGE=5_3_eco ROUTE_LOG=$$log \
	    $(TIMED) openroad -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $$log; \
	  status=$$?; [ $$status -eq 3 ] || exit $$status; \
	done; echo "ECO route: no attempt of $(ECO_ATTEMPTS) finished"; exit 1
	cp $(BACKEND_DIR)/logs/5_3_eco_route_$$(ls $(BACKEND_DIR)/logs | grep -c '^5_3_eco_route_').log $(BACKEND_DIR)/logs/5_3_eco.log
	set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) REPORT_STAGE=5_3_eco \
	  $(TIMED) openroad -no_splash -exit -threads $(BACKEND_THREADS) flow/report_shift.tcl 2>&1 | tee $(BACKEND_DIR)/logs/5_3_eco_shift_report.log
$(eval $(call backend_stage,5_4_clean,$(BACKEND_DIR)/5_3_eco.key,$(BACKEND_DIR)/5_3_eco.odb,$(ROUTE_THREADS),route_clean,scripts/clock_report.tcl))
$(eval $(call backend_stage,6_final,$(BACKEND_DIR)/5_4_clean.key,$(BACKEND_DIR)/5_4_clean.odb,$(BACKEND_THREADS),finish,))

# The router writes a congestion file only where a layer overflows, so the usage table of
# the log is kept as the report.
$(BACKEND_DIR)/reports/congestion_5_1_grt.txt: $(BACKEND_DIR)/5_1_grt.odb
	sed -n '/Final congestion report/,/^Total/p' $(BACKEND_DIR)/logs/5_1_grt.log > $@
endif

# GDS
# The layer map is the one in the platform's .lyt. KLayout finds the LEFs relative to the
# DEF's folder, so the .lyt is written next to the DEF with paths from there.
PLATFORM_DIR_ASAP7 = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR_ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR_ASAP7)/lef/$(macro).lef)
STREAM_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR_ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.odb
	mkdir -p $(BACKEND_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR_ASAP7)/KLayout/asap7.lyt \
	  --output $(BACKEND_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BACKEND_DIR)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(BACKEND_DIR)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BACKEND_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BACKEND_DIR)/logs/6_final_gds.log

# Clock trees of the final database with its extracted parasitics; the tree as built,
# with estimated wires, is the passing case, and a database whose trees drift apart fails
CLOCK_DB ?= $(BACKEND_DIR)/6_final.odb
CLOCK_SPEF ?= $(BACKEND_DIR)/5_4_clean.spef

clock-check: ## insertion delay and skew of each clock, fails if clk_axi's mean is over 25 ps from clk_core's
	mkdir -p $(LEVEL_BUILD)/checks/clocks
	ROOT=$(FLOW_ROOT) BACKEND_DIR=$(LEVEL_BUILD)/checks/clocks FLOW_DIR=$(PLACED_DIR) FLOW_STAGE=check $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	  CLOCK_DB=$(CLOCK_DB) openroad -no_splash -exit -threads $(BACKEND_THREADS) scripts/clock_check.tcl

# SLVT share of the final database
vt-share: $(BACKEND_DIR)/6_final.odb ## SLVT share of the cells, fails above 28%
	VT_DB=$< openroad -no_splash -exit scripts/vt_share.tcl

vt-share-bad: $(BACKEND_DIR)/6_final.odb ## shows vt-share failing on the final database with its RVT cells made SLVT
	mkdir -p $(LEVEL_BUILD)/checks/vt_bad
	VT_DB=$< VT_BAD_DB=$(LEVEL_BUILD)/checks/vt_bad/6_final_slvt.odb openroad -no_splash -exit scripts/vt_share_bad.tcl
	if VT_DB=$(LEVEL_BUILD)/checks/vt_bad/6_final_slvt.odb openroad -no_splash -exit scripts/vt_share.tcl; then \
	  echo "vt-share passed a database with every RVT cell made SLVT"; exit 1; \
	else echo "vt-share failed on the SLVT database, as it must"; fi

# Full sign-off run, in the background. The verdict is the last line of the log.
SIGNOFF_FULL := $(LEVEL_BUILD)/signoff/full

signoff-run: ## full sign-off run of LEVEL in the background, log in its signoff/full.log
	mkdir -p $(LEVEL_BUILD)/signoff
	nohup signoff run signoff/$(LEVEL_NAME).toml --out $(SIGNOFF_FULL) > $(SIGNOFF_FULL).log 2>&1 & echo $$! > $(SIGNOFF_FULL).pid
	@echo "signoff runs as process $$(cat $(SIGNOFF_FULL).pid); log in $(SIGNOFF_FULL).log"
