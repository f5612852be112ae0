# The flow's own synthesis settings, on the patched RTL of release 1.2.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/eco1/src/rtl/*.sv))
