# Floorplan checks before placement, and the pixel-pin bad input

.PHONY: check-floorplan-planned check-floorplan-pixels-bad

# The floorplan stage's database, with macros, pins, grid and scan flops but no placed cells
check-floorplan-planned: $(FLOW_DIR)/scan_swap.odb ## utilisation, macros, pins and pixel spans on the floorplan stage
	FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=floorplan CHECK_DB=$(FLOW_DIR)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=planned CHECK_DB=$(FLOW_DIR)/scan_swap.odb $(OPENROAD) scripts/check_floorplan.tcl

# The level's own floorplan with the pixel pins of the first and last pipe exchanged must fail.
FLOORPLAN_BAD_DIR = $(LEVEL_BUILD)/checks/floorplan_bad

check-floorplan-pixels-bad: $(FLOW_DIR)/scan_swap.odb ## shows check-floorplan failing with two pipes' pixel pins exchanged
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@SWAP_DB=$(FLOW_DIR)/scan_swap.odb SWAP_OUT=$(FLOORPLAN_BAD_DIR)/swapped.odb \
	  $(OPENROAD) scripts/floorplan_swap_pixels.tcl > $(FLOORPLAN_BAD_DIR)/swap.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_BAD_DIR)/swap.log; exit 1; }
	@grep '^exchanged' $(FLOORPLAN_BAD_DIR)/swap.log
	@FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=planned CHECK_DB=$(FLOORPLAN_BAD_DIR)/swapped.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -m2 '^FAIL pin pix' $(FLOORPLAN_BAD_DIR)/check.log; tail -1 $(FLOORPLAN_BAD_DIR)/check.log; \
	if ! grep -q '^FAIL pin pix' $(FLOORPLAN_BAD_DIR)/check.log; then status=2; fi; \
	(exit $$status); $(call expect_failure,check-floorplan,$(FLOORPLAN_BAD_DIR)/swapped.odb)
