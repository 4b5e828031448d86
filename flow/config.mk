# Eider-RTT flow settings

EIDER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EIDER_BUILD ?= $(EIDER_ROOT)/build

# Design
export DESIGN_NAME = eider_rtt
export DESIGN_NICKNAME = eider_rtt
export PLATFORM = asap7
export PLATFORM_DIR = $(EIDER_BUILD)/platform
export VERILOG_FILES ?= $(sort $(wildcard $(EIDER_ROOT)/rtl/*.v))
export SDC_FILE = $(EIDER_ROOT)/constraints/func.sdc
export SDC_HELPER_DIR = /opt/signoff
export EIDER_SDC_MODE = flow

# Libraries
# Setup is closed at SS. LVT is the main flavor, and SLVT is free for repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
EIDER_MACROS = fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(EIDER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(EIDER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The platform assigns DONT_USE_CELLS after this file, so override it.
# DFFHQx4 has no scan twin, and SDF cells come in only through the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Floorplan
# 632 rows hold the synthesized cells, room for scan, taps and repair, and
# the macros at 62%, and put the north edge on the macros' pin grid.
export DIE_AREA = 0 0 349.92 174.96
export CORE_AREA = 2.16 2.16 347.76 172.8
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export IO_CONSTRAINTS = $(EIDER_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(EIDER_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(EIDER_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(EIDER_ROOT)/flow/pdn.tcl

# Placement
# Spread the cells to 62%, so that no region passes 65% before the clock
# tree and hold repair add to it.
export PLACE_DENSITY = 0.62
