# Eider-RTT

PYTHON ?= python3
BUILD ?= build

include tools/sim.mk
-include tools/flow.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: all
all:
