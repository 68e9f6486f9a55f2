# ORFS configuration for tbn

export DESIGN_NAME = tbn_top
export DESIGN_NICKNAME = tbn
export PLATFORM = asap7
export PLATFORM_DIR ?= $(abspath build/platform/asap7_m7)

# Sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/tbn_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner, LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map gives FAx1 and HAxp5 chains that are slow at this size, and
# the generic ABC pass before mapping costs depth, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Leave a port that only passes a net on as a wire, without a buffer cell
export SYNTH_INSBUF = 0

# Registers keep the RTL's names, words and encodings, so that the netlist pairs
# register by register with the RTL
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_registers.tcl)
