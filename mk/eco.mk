# Functional ECO 1 of a base level (LEVEL=dprx_eco1 or dprx_p4_eco1)
# The patch in eco/ is applied to a copy of the sources in the level's own build folder, and
# the ECO stages edit a copy of the base level's final database. Nothing here is an input of
# a base stage, so the base levels still rebuild as released.

ifneq ($(ECO_LEVEL),)

ECO_SOURCE := $(LEVEL_BUILD)/src
ECO_DIR := $(LEVEL_BUILD)/eco
ECO_START := $(BASE_BUILD)/backend/6_final.odb
ECO_START_SPEF := $(BASE_BUILD)/backend/5_4_clean.spef
ECO_SOURCE_TREES := rtl model tb tests designs constraints
ECO_THREADS := 4
# The four-pipe level routes at 14 threads to shorten its two ECO routes.
# Each level keeps its own count, since the router's result depends on it.
ECO_ROUTE_THREADS := $(if $(filter dprx_p4_eco1,$(LEVEL_NAME)),14,8)

.PHONY: eco-source eco-synth eco-netlist eco-place eco-repair eco-route eco-hold eco-final eco-check-floorplan \
	eco-slack-table eco-base-check eco-base-check-bad eco-frozen-table FORCE

eco-source: $(ECO_SOURCE)/patch.key ## patched copy of the sources of an ECO level

eco-synth: $(ECO_DIR)/1_synth.v ## synthesis of the patched RTL with the base level's settings

# Patched sources
$(ECO_DIR)/source.key: FORCE
	@scripts/flow_key.sh $@ eco/eco1.patch $(shell find $(ECO_SOURCE_TREES) -type f | sort)

$(ECO_SOURCE)/patch.key: $(ECO_DIR)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_TREES) $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --quiet < $(ROOT)/eco/eco1.patch
	rm -rf $(FLOW_ROOT)
	mkdir -p $(FLOW_ROOT)
	ln -s $(ROOT)/flow $(ROOT)/scripts $(ROOT)/eco $(FLOW_ROOT)/
	ln -s $(ECO_SOURCE)/constraints $(FLOW_ROOT)/constraints
	cp $< $@

# Every copied source waits for the patch, and so do the targets that read the copy
ECO_FILES := $(addprefix $(ECO_SOURCE)/,$(shell find $(ECO_SOURCE_TREES) -type f))
$(ECO_FILES): $(ECO_SOURCE)/patch.key
	@test -f $@
lint regs-unit fourstate fourstate-bad test latency: $(ECO_SOURCE)/patch.key

# Synthesis
$(ECO_DIR)/synth.key: $(ECO_SOURCE)/patch.key FORCE
	@scripts/flow_key.sh $@ eco/config.mk flow/config.mk mk/flow.mk $(ECO_SOURCE)/constraints/dprx_func.sdc $(ECO_SOURCE)/rtl/*

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.key
	rm -rf $(ECO_DIR)/orfs
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	set -o pipefail; ECO_LEVEL=$(ECO_LEVEL) ECO_SOURCE=$(ECO_SOURCE) $(TIMED) $(MAKE) -C $(FLOW_HOME) LEVEL=$(LEVEL) \
	  DESIGN_CONFIG=$(ROOT)/eco/config.mk WORK_HOME=$(ECO_DIR)/orfs \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth 2>&1 | tee $(ECO_DIR)/logs/synth.log
	cp $(ECO_DIR)/orfs/results/asap7/$(ECO_LEVEL)/base/1_2_yosys.v $@
	cp $(ECO_DIR)/orfs/reports/asap7/$(ECO_LEVEL)/base/synth_stat.txt $(ECO_DIR)/reports/synth_stat.txt
	grep -E 'Chip area|cells$$' $(ECO_DIR)/reports/synth_stat.txt | tail -3

# Stages
# Each saves a database in the level's backend folder. The two routes run the base closure's
# route and clean-up sessions unchanged: the first in a folder of its own after the repair of
# the new cells, the second after the hold sessions.
ECO_COMMON := flow/load.tcl flow/settings.tcl flow/backend.tcl $(ECO_SOURCE)/constraints/dprx_func.sdc
ECO_ROUTE1 := $(BACKEND_DIR)/route1
ECO_SESSION = LEVEL=$(LEVEL) ROOT=$(FLOW_ROOT) FLOW_DIR=$(PLACED_DIR) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) $(TIMED) openroad -no_splash -exit
ECO_ATTEMPTS := 4

eco-netlist: $(BACKEND_DIR)/eco_netlist.odb ## the patched cones copied into a copy of the base level's final database
eco-place: $(BACKEND_DIR)/eco_place.odb ## new cells legalised beside their units, start cells locked
eco-repair: $(BACKEND_DIR)/eco_repair.odb ## new cells sized and repaired, start cells locked
eco-route: $(ECO_ROUTE1)/5_4_clean.odb ## incremental route of the touched nets
eco-hold: $(BACKEND_DIR)/eco_func.odb ## shift and functional hold sessions on the routed ECO
eco-final: $(BACKEND_DIR)/6_final.odb ## second incremental route, fill, final database, DEF and netlist

$(BACKEND_DIR)/eco_netlist.key: $(BASE_BUILD)/backend/6_final.key $(ECO_DIR)/synth.key FORCE
	@scripts/flow_key.sh $@ eco/dump_netlist.tcl eco/plan.py eco/netlist.tcl flow/load.tcl flow/settings.tcl \
	  $(PLACED_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(BASE_BUILD)/backend/6_final.key

$(BACKEND_DIR)/eco_netlist.odb: $(BACKEND_DIR)/eco_netlist.key | $(ECO_DIR)/1_synth.v
	mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	for dump in base_synth:$(PLACED_DIR)/1_synth.v eco_synth:$(ECO_DIR)/1_synth.v start:$(ECO_START); do \
	  DUMP_OUT=$(BACKEND_DIR)/eco_$${dump%%:*}.dump DUMP_SOURCE=$${dump#*:} BACKEND_DIR=$(BACKEND_DIR) $(ECO_SESSION) eco/dump_netlist.tcl \
	    > $(BACKEND_DIR)/logs/eco_dump_$${dump%%:*}.log 2>&1 || { tail -5 $(BACKEND_DIR)/logs/eco_dump_$${dump%%:*}.log; exit 1; }; \
	done
	python3 eco/plan.py $(BACKEND_DIR)/eco_base_synth.dump $(BACKEND_DIR)/eco_eco_synth.dump $(BACKEND_DIR)/eco_start.dump \
	  $(BACKEND_DIR)/eco_plan.txt $(BACKEND_DIR)/reports/eco_plan.txt
	set -o pipefail; BACKEND_DIR=$(BACKEND_DIR) $(ECO_SESSION) -threads $(ECO_THREADS) eco/netlist.tcl 2>&1 | tee $(BACKEND_DIR)/logs/eco_netlist.log

define eco_stage
$(BACKEND_DIR)/$(1).key: $(BACKEND_DIR)/$(2).key FORCE
	@scripts/flow_key.sh $$@ $(3) $(ECO_COMMON) $(BACKEND_DIR)/$(2).key

$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/$(1).key | $(BACKEND_DIR)/$(2).odb
	set -o pipefail; $(4) BACKEND_DIR=$(BACKEND_DIR) $$(ECO_SESSION) -threads $(ECO_THREADS) $(firstword $(3)) 2>&1 | tee $(BACKEND_DIR)/logs/$(1).log
endef

$(eval $(call eco_stage,eco_place,eco_netlist,eco/place.tcl))
$(eval $(call eco_stage,eco_repair,eco_place,eco/repair.tcl eco/spef_filter.py))

# Route: incremental global route of the changed nets, then the base closure's detailed
# route attempts (exit 3 names a pin without access for the next attempt), then its clean-up
# of marker nets. $(1) folder, $(2) database to route, $(3) placement of the last route, $(4)
# list of nets that the netlist stage changed.
define eco_route
	mkdir -p $(1)/logs $(1)/reports
	set -o pipefail; ROUTE_FROM=$(2) ROUTE_REFERENCE=$(3) ROUTE_TO=$(1)/5_3_eco_unrouted.odb ROUTE_NETS=$(1)/route.nets \
	  $(if $(4),ROUTE_TOUCHED=$(4)) BACKEND_DIR=$(1) $(ECO_SESSION) -threads $(ECO_THREADS) eco/route_prep.tcl 2>&1 | tee $(1)/logs/route_prep.log
	rm -f $(1)/5_3_eco_access.nets $(1)/logs/5_3_eco_route_*.log
	set -o pipefail; for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  log=$(1)/logs/5_3_eco_route_$$attempt.log; \
	  BACKEND_DIR=$(1) FLOW_STAGE=5_3_eco ROUTE_LOG=$$log $(ECO_SESSION) -threads $(ECO_ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $$log; \
	  status=$$?; [ $$status -eq 3 ] || exit $$status; \
	done; echo "ECO route: no attempt of $(ECO_ATTEMPTS) finished"; exit 1
	set -o pipefail; BACKEND_DIR=$(1) FLOW_STAGE=5_4_clean $(ECO_SESSION) -threads $(ECO_ROUTE_THREADS) flow/route_clean.tcl 2>&1 \
	  | tee $(1)/logs/5_4_clean.log
endef
ECO_ROUTE_INPUTS := eco/route_prep.tcl flow/eco_route.tcl flow/route_clean.tcl scripts/clock_report.tcl

$(ECO_ROUTE1)/route.key: $(BACKEND_DIR)/eco_repair.key FORCE
	@scripts/flow_key.sh $@ $(ECO_ROUTE_INPUTS) $(ECO_COMMON) $(BACKEND_DIR)/eco_repair.key

$(ECO_ROUTE1)/5_4_clean.odb: $(ECO_ROUTE1)/route.key | $(BACKEND_DIR)/eco_repair.odb
	$(call eco_route,$(ECO_ROUTE1),$(BACKEND_DIR)/eco_repair.odb,$(BACKEND_DIR)/eco_start.placement,$(BACKEND_DIR)/eco_touched.txt)

$(BACKEND_DIR)/eco_shift.key: $(ECO_ROUTE1)/route.key FORCE
	@scripts/flow_key.sh $@ eco/hold.tcl $(ECO_SOURCE)/constraints/dprx_shift.sdc $(ECO_COMMON) $(ECO_ROUTE1)/route.key

$(BACKEND_DIR)/eco_shift.odb: $(BACKEND_DIR)/eco_shift.key | $(ECO_ROUTE1)/5_4_clean.odb
	set -o pipefail; HOLD_MODE=shift HOLD_ROUTED=$(ECO_ROUTE1)/5_4_clean BACKEND_DIR=$(BACKEND_DIR) $(ECO_SESSION) -threads $(ECO_THREADS) eco/hold.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/eco_shift.log

$(BACKEND_DIR)/eco_func.key: $(BACKEND_DIR)/eco_shift.key FORCE
	@scripts/flow_key.sh $@ eco/hold.tcl $(ECO_COMMON) $(BACKEND_DIR)/eco_shift.key

$(BACKEND_DIR)/eco_func.odb: $(BACKEND_DIR)/eco_func.key | $(BACKEND_DIR)/eco_shift.odb
	set -o pipefail; HOLD_MODE=func HOLD_ROUTED=$(ECO_ROUTE1)/5_4_clean BACKEND_DIR=$(BACKEND_DIR) $(ECO_SESSION) -threads $(ECO_THREADS) eco/hold.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/eco_func.log

$(BACKEND_DIR)/route.key: $(BACKEND_DIR)/eco_func.key FORCE
	@scripts/flow_key.sh $@ $(ECO_ROUTE_INPUTS) $(ECO_COMMON) $(BACKEND_DIR)/eco_func.key

$(BACKEND_DIR)/5_4_clean.odb: $(BACKEND_DIR)/route.key | $(BACKEND_DIR)/eco_func.odb
	$(call eco_route,$(BACKEND_DIR),$(BACKEND_DIR)/eco_func.odb,$(ECO_ROUTE1)/5_4_clean.placement,)

# Fill and the final database with the base closure's own session
$(BACKEND_DIR)/6_final.key: $(BACKEND_DIR)/route.key FORCE
	@scripts/flow_key.sh $@ flow/finish.tcl $(ECO_COMMON) $(BACKEND_DIR)/route.key

$(BACKEND_DIR)/6_final.odb: $(BACKEND_DIR)/6_final.key | $(BACKEND_DIR)/5_4_clean.odb
	set -o pipefail; FLOW_STAGE=6_final BACKEND_DIR=$(BACKEND_DIR) $(ECO_SESSION) -threads $(ECO_THREADS) flow/finish.tcl 2>&1 | tee $(BACKEND_DIR)/logs/6_final.log

# Own checks on the ECO database
eco-check-floorplan: $(BACKEND_DIR)/6_final.odb ## floorplan, keep-outs, pins, layers and chains of the ECO's final database
	FLOW_DIR=$(PLACED_DIR) CHECK_STAGE=placed CHECK_DB=$< openroad -no_splash -exit -threads $(ECO_THREADS) scripts/check_floorplan.tcl

# Read path and event path setup at SS from the sign-off runs of the base level and the ECO.
# The base's figures come from a sign-off run of its own on the base's final database,
# timing only, kept in the ECO's folder.
BASE_TIMING := $(LEVEL_BUILD)/signoff/base_timing

$(BASE_TIMING)/timing/func/SS/sta.tsv: $(BASE_BUILD)/backend/6_final.key
	mkdir -p $(LEVEL_BUILD)/signoff
	signoff run signoff/$(LEVEL).toml --only slack --out $(BASE_TIMING) > $(BASE_TIMING).log 2>&1 || { tail -3 $(BASE_TIMING).log; exit 1; }
	tail -1 $(BASE_TIMING).log

eco-slack-table: $(BASE_TIMING)/timing/func/SS/sta.tsv ## per-endpoint setup slack of axi_araddr to axi_rdata and the new event paths against the base
	python3 scripts/eco_slack_table.py $(BASE_TIMING) $(LEVEL_BUILD)/signoff/full | tee $(LEVEL_BUILD)/signoff/slack_table.txt

# The bad input is the ECO's own table with the read path of axi_rdata[0], the base's worst, made 50 ps slower.
ECO_SLACK_BAD := $(LEVEL_BUILD)/checks/slack_bad

eco-slack-table-bad: $(BASE_TIMING)/timing/func/SS/sta.tsv ## shows eco-slack-table failing with the worst read path 50 ps slower
	@mkdir -p $(ECO_SLACK_BAD)/timing/func/SS
	@awk -F'\t' 'BEGIN {OFS = "\t"} $$1 == "slack" && $$2 == "max" && $$6 ~ /u_regs\/axi_rdata\[0\]/ && $$7 ~ /^axi_araddr/ \
	  {$$5 = sprintf("%.6f", $$5 - 0.05)} {print}' $(LEVEL_BUILD)/signoff/full/timing/func/SS/sta.tsv \
	  > $(ECO_SLACK_BAD)/timing/func/SS/sta.tsv
	@python3 scripts/eco_slack_table.py $(BASE_TIMING) $(ECO_SLACK_BAD) > $(ECO_SLACK_BAD).txt; \
	$(call expect_failure,eco-slack-table,a table with the read path of axi_rdata[0] 50 ps slower)

# E1: after the ECO, the base level is up to date, with no database rewritten, and its
# stage keys and final netlist are release 1.1's.
eco-base-check: ## rebuilds the base level after the ECO and shows it unchanged and equal to release 1.1
	mkdir -p $(LEVEL_BUILD)/checks
	scripts/base_keys.sh $(BASE_BUILD) --times > $(LEVEL_BUILD)/checks/base_before.txt
	$(MAKE) place cts grt route eco clean-route finish LEVEL=$(LEVEL)
	scripts/base_keys.sh $(BASE_BUILD) --times > $(LEVEL_BUILD)/checks/base_after.txt
	diff $(LEVEL_BUILD)/checks/base_before.txt $(LEVEL_BUILD)/checks/base_after.txt
	scripts/base_keys.sh $(BASE_BUILD) | diff - <(sed -n 's/^$(LEVEL) //p' eco/release_1.1_keys.txt)
	@echo "$(LEVEL) is up to date, and its $$(grep -c . $(LEVEL_BUILD)/checks/base_before.txt) keys, times and netlist are unchanged and release 1.1's"

eco-base-check-bad: ## shows the comparison with release 1.1 failing when one stage key differs
	@scripts/base_keys.sh $(BASE_BUILD) | diff -q - <(sed -n 's/^$(LEVEL) //p' eco/release_1.1_keys.txt | sed '1s/.$$/x/') > /dev/null; \
	$(call expect_failure,the base key comparison,a release list with one key altered)

# The sign-off's [frozen] table, with the cells that this ECO removed and the registers it
# added, written into signoff/ for the level's configuration to include
ECO_FROZEN_START := $(patsubst $(ROOT)/%,%,$(ECO_START))

eco-frozen-table: $(BACKEND_DIR)/eco_netlist.odb ## writes signoff/LEVEL_frozen.toml from the netlist stage's lists
	python3 eco/frozen_table.py $(LEVEL_NAME) $(ECO_FROZEN_START) $(BACKEND_DIR) signoff/$(LEVEL_NAME)_frozen.toml

endif
