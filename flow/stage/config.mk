# Synthesis of the cancellation stage block

export DESIGN_NAME = grenadier_stage
export DESIGN_NICKNAME = grenadier_stage
export PLATFORM = asap7

export VERILOG_FILES = $(STAGE_VERILOG_FILES)
export SDC_FILE = $(STAGE_SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# Slow corner, LVT first so that flops and clock buffers come out LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full and half adder map gives slow carry chains at this clock, so
# adders are left to the Kogge-Stone map and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The twiddle tables elaborate as 256 x 28 ROMs, which map to gates
export SYNTH_MEMORY_MAX_BITS = 8192

# Delay lines and replay buffer sit in macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
