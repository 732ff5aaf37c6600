# Synthesis of the top level, with the stage block as a black box

export DESIGN_NAME = grenadier
export DESIGN_NICKNAME = grenadier
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(TOP_SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 888.89
export SYNTH_BLACKBOXES = grenadier_stage

# Slow corner, LVT first so that flops and clock buffers come out LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full and half adder map gives slow carry chains at this clock, so
# adders are left to the Kogge-Stone map and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Replay buffer macros. The stage's own macros are listed too, because the
# stage RTL elaborates once before it is made a black box.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
