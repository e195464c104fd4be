# Cells and flops of each unit, from the flow's synthesis with every module boundary kept

UNIT_SIZE_DIR := $(LEVEL_BUILD)/unit_size
UNIT_SIZE_ORFS := $(UNIT_SIZE_DIR)/orfs

.PHONY: unit-size

unit-size: $(UNIT_SIZE_DIR)/synth_stat.txt ## cells and flops per unit of a level (hierarchical synthesis), table in its unit_size folder
	set -o pipefail; python3 scripts/unit_size.py $< $(wildcard $(FLOW_DIR)/reports/synth_stat.txt) | tee $(UNIT_SIZE_DIR)/unit_size.rst

# Same config, dont-use list and ABC settings as `make synth`. Only the keep threshold differs:
# 0 in place of 1000 gate equivalents, so that no unit is flattened into its parent.
$(UNIT_SIZE_DIR)/synth_stat.txt: flow/config.mk mk/flow.mk mk/unit_size.mk constraints/dprx_func.sdc rtl/files.f $(RTL_FILES)
	rm -rf $(UNIT_SIZE_ORFS)
	mkdir -p $(UNIT_SIZE_DIR)
	$(TIMED) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(UNIT_SIZE_ORFS) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' SYNTH_MINIMUM_KEEP_SIZE=0 synth > $(UNIT_SIZE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_SIZE_DIR)/synth.log; exit 1; }
	tail -1 $(UNIT_SIZE_DIR)/synth.log
	cp $(UNIT_SIZE_ORFS)/reports/asap7/$(LEVEL)/base/synth_stat.txt $@
