# Synthesis of the two-stage derivative's top level, the release top with STAGES = 2

include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

export VERILOG_DEFINES = -DGRENADIER_STAGES=2
