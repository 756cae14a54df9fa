export PLATFORM = asap7
export DESIGN_NAME = bohorok_tex
export DESIGN_NICKNAME = bohorok_tex

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/bohorok_tex.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the partition's sources name its own memories, which the reader must know even where the
# partition is a black box
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# the partition is a hardened block, a black box here. its abstract and timing views are read
# by the later stages. with its Liberty loaded, yosys would reject the parameters that the
# reader copies onto each black-box instance.
export SYNTH_BLACKBOXES = sampler_partition

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
