# Hand-off views of the final database, their committed copies in views/ and the pin list check

VIEW_DIR := $(BACKEND_DIR)/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(LEVEL),.lef .v .spef _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib _pins.csv)
VIEW_INPUTS := flow/views.tcl flow/backend.tcl flow/load.tcl flow/settings.tcl $(addprefix $(SOURCE_PREFIX)constraints/,dprx_func.sdc dprx_shift.sdc)
HANDOFF_DIR := views
# An ECO level's views are written under its top module's name and handed off under the level's
VIEW_KINDS := .lef _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc _pins.csv
HANDOFF_FILES := $(addprefix $(LEVEL),$(VIEW_KINDS))
PIN_LIST ?= $(HANDOFF_DIR)/$(LEVEL_NAME)_pins.csv

.PHONY: views pin-list handoff check-pin-list check-pin-list-bad

views: $(VIEW_FILES) ## LEF abstract, netlist, SPEF, SDC of each mode, Liberty at slow, typical and fast, pin list

pin-list: $(VIEW_DIR)/$(LEVEL)_pins.csv ## every block pin of the final database, in the port-table order of doc/interface.rst

handoff: $(addprefix $(VIEW_DIR)/,$(HANDOFF_FILES)) ## views of the final database, pin list checked, copied into views/
	python3 scripts/check_pin_list.py $(VIEW_DIR)/$(LEVEL)_pins.csv
	mkdir -p $(HANDOFF_DIR)
	for kind in $(VIEW_KINDS); do cp $(VIEW_DIR)/$(LEVEL)$$kind $(HANDOFF_DIR)/$(LEVEL_NAME)$$kind; done
	ls -l $(addprefix $(HANDOFF_DIR)/$(LEVEL_NAME),$(VIEW_KINDS))

# The views key on the final database's content rather than on its make rule, so they can
# be written from a copied database whose earlier stages are not there.
$(VIEW_DIR)/views.key: FORCE
	@scripts/flow_key.sh $@ $(BACKEND_DIR)/6_final.odb $(VIEW_INPUTS)

# Sessions, each Liberty corner in one of its own
define view_session
	mkdir -p $(BACKEND_DIR)/logs
	set -o pipefail; ROOT=$(FLOW_ROOT) BACKEND_DIR=$(BACKEND_DIR) FLOW_DIR=$(PLACED_DIR) VIEW=$(1) \
	  $(TIMED) openroad -no_splash -exit -threads $(BACKEND_THREADS) flow/views.tcl 2>&1 | tee $(BACKEND_DIR)/logs/views_$(1).log
endef

$(VIEW_DIR)/$(LEVEL).lef: $(VIEW_DIR)/views.key
	$(call view_session,abstract)

$(addprefix $(VIEW_DIR)/$(LEVEL),.v .spef _func.sdc): $(VIEW_DIR)/$(LEVEL).lef

$(VIEW_DIR)/$(LEVEL)_shift.sdc: $(VIEW_DIR)/views.key
	$(call view_session,shift)

$(VIEW_DIR)/$(LEVEL)_%.lib: $(VIEW_DIR)/$(LEVEL).lef
	$(call view_session,$*)

$(VIEW_DIR)/$(LEVEL)_pins.csv: $(VIEW_DIR)/views.key scripts/pin_list.py scripts/port_table.py doc/interface.rst
	PIN_DB=$(BACKEND_DIR)/6_final.odb PIN_LIST=$@ NUM_PIPES=$(NUM_PIPES) \
	  openroad -python -no_splash -exit scripts/pin_list.py

# Pin list against the port table
check-pin-list: ## the pin list (PIN_LIST=, default the committed one) against doc/interface.rst
	python3 scripts/check_pin_list.py $(PIN_LIST)

check-pin-list-bad: ## shows check-pin-list failing on a pin list with rst_core_n and rst_axi_n swapped
	@python3 scripts/check_pin_list.py tests/cases/pin_list_bad/dprx_pins.csv; \
	$(call expect_failure,check-pin-list,tests/cases/pin_list_bad)
