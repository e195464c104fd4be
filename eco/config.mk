# ORFS synthesis of an ECO level: the base level's settings, with the patched copy of the RTL

include $(ROOT)/flow/config.mk

export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(ECO_LEVEL)
export VERILOG_FILES = $(addprefix $(ECO_SOURCE)/,$(shell grep -v '^\s*\(#\|//\|$$\)' $(ECO_SOURCE)/rtl/files.f) $(filter-out rtl/dprx.sv,rtl/$(LEVEL).sv))
export SDC_FILE = $(ECO_SOURCE)/constraints/dprx_func.sdc
