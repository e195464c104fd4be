# ORFS synthesis of a level (LEVEL, from the make files) on ASAP7

export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell grep -v '^\s*\(#\|//\|$$\)' $(ROOT)/rtl/files.f) $(filter-out rtl/dprx.sv,rtl/$(LEVEL).sv))
export SDC_FILE = $(ROOT)/constraints/dprx_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner, where the clock is closed.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock adder map (FAx1, HAxp5) and the yosys-internal ABC pass gave logic too slow for
# this clock at this size. LVT comes first, so flops and clock buffers are LVT. SLVT is
# left to timing repair: mapped freely, ABC made 40% of the cells SLVT, against a limit
# of 28%.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep the units apart, so that equal registers in different lanes or pipes are not merged
# into one flop that serves the whole die.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# SRAM macros
MACROS = fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES = 4
