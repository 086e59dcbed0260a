export PLATFORM = asap7
export DESIGN_NAME = dorab_lsd
export DESIGN_NICKNAME = dorab_lsd

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# the sources in design.json's order, package first
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/dorab_lsd.func.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The stock adder map (FAx1, HAxp5) and the early ABC pass give slow
# arithmetic on ASAP7 at this size, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat: keeping lsd_chain_table as its own module cost 55 ps at placement,
# and placement needs no region for it. Flops, clock gates and macros keep
# their RTL instance paths through flattening.
export SYNTH_HIERARCHICAL = 0
