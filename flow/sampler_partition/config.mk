export PLATFORM = asap7
export DESIGN_NAME = sampler_partition
export DESIGN_NICKNAME = sampler_partition

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PARTITION_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/sampler_partition.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# libraries
# LVT comes first, so flops, clock buffers and the port registers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# synthesis
# the stock adder map (FAx1, HAxp5) gives slow carry chains at this period, so adders go through abc
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
