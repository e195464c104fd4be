# Implementation flow: ORFS synthesis, then our own OpenROAD stages to detailed placement

FLOW_DIR ?= $(LEVEL_BUILD)/flow
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/$(LEVEL)/base
FLOW_THREADS := 4
OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
TIMED := /usr/bin/time -f '%e s, %M kB peak'
RTL_FILES = $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f 2>/dev/null) $(LEVEL_TOP)
# A derivative's top is a wrapper of its own beside the RTL of dprx
LEVEL_TOP := $(filter-out rtl/dprx.sv,rtl/$(LEVEL).sv)
STAGE_COMMON := flow/load.tcl flow/settings.tcl constraints/dprx_func.sdc

# The platform overwrites DONT_USE_CELLS, so ours goes on the command line. DFFHQx4 has no
# scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad FORCE
FORCE:

synth: $(FLOW_DIR)/1_synth.v ## synthesis (ORFS) and its cell count

floorplan: $(FLOW_DIR)/scan_swap.odb ## die, macros, pins, taps, power grid, scan flops

place: $(FLOW_DIR)/detail_place.odb ## global placement, scan stitch, detailed placement, timing

# Synthesis
$(FLOW_DIR)/synth.key: FORCE
	@test -f rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@scripts/flow_key.sh $@ flow/config.mk mk/flow.mk constraints/dprx_func.sdc rtl/files.f $(RTL_FILES)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.key
	rm -rf $(ORFS_DIR)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	set -o pipefail; $(TIMED) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth 2>&1 | tee $(FLOW_DIR)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_DIR)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	grep -E 'Chip area|cells$$' $(FLOW_DIR)/reports/synth_stat.txt | tail -3

# Own stages: name, the key and result of the stage before it, and extra inputs
define stage
$(FLOW_DIR)/$(1).key: $(FLOW_DIR)/$(2) FORCE
	@scripts/flow_key.sh $$@ flow/$(1).tcl $(STAGE_COMMON) $(4) $(FLOW_DIR)/$(2)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key | $(FLOW_DIR)/$(3)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	set -o pipefail; FLOW_DIR=$(FLOW_DIR) FLOW_STAGE=$(1) $(TIMED) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

$(eval $(call stage,floorplan,synth.key,1_synth.v))
$(eval $(call stage,macros,floorplan.key,floorplan.odb))
$(eval $(call stage,pins,macros.key,macros.odb))
$(eval $(call stage,taps,pins.key,pins.odb))
$(eval $(call stage,power,taps.key,taps.odb))
$(eval $(call stage,scan_swap,power.key,power.odb))
$(eval $(call stage,global_place,scan_swap.key,scan_swap.odb))
$(eval $(call stage,scan_stitch,global_place.key,global_place.odb))
$(eval $(call stage,detail_place,scan_stitch.key,scan_stitch.odb,scripts/report_timing.tcl))

# CI: through global placement, with the constraints, macros and supplies checked, then the
# sign-off command's early checks on the placed database
flow-ci: $(FLOW_DIR)/global_place.odb ## flow through global placement with its checks
	for mode in func shift; do \
	  FLOW_DIR=$(FLOW_DIR) CHECK_MODE=$$mode CHECK_DB=$(FLOW_DIR)/global_place.odb \
	    $(OPENROAD) scripts/flow_ci.tcl > $(FLOW_DIR)/logs/flow_ci_$$mode.log 2>&1 || \
	    { grep -E '^FAIL|^flow_ci|^Error' $(FLOW_DIR)/logs/flow_ci_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_DIR)/logs/flow_ci_$$mode.log; \
	done
	signoff run signoff/$(LEVEL).toml --early $(FLOW_DIR)/global_place.odb --out $(FLOW_DIR)/early

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/detail_place.odb ## utilisation, keep-outs, pins, orientation, chains, layers
	FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=floorplan CHECK_DB=$(FLOW_DIR)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=placed CHECK_DB=$(FLOW_DIR)/detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a deliberately bad floorplan must fail.
check-floorplan-bad: ## shows check-floorplan failing on tests/cases/floorplan_bad
	@if FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=placed CHECK_DB=tests/cases/floorplan_bad/bad.def \
	  CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on the bad floorplan, as it must"; fi
