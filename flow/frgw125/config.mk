# The flow's own synthesis settings, on the patched RTL of release 1.2 with
# the constraints of the 125 MHz grade.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/eco1/src/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/frgw125_func.sdc
