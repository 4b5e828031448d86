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
# The platform bars every weak xp cell. Of these, the hold repair may use the
# delay cells HB3xp67 and HB4xp67, since HB4xp67 gives about 35 ps at FF in
# the area of a BUFx4, and hold cells were the largest class that the flow
# added in release 1.2.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* HB1xp*_ASAP7* HB2xp*_ASAP7* \
	INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Floorplan
# 576 rows hold the synthesized cells with their scan flops and the macros
# at 62% at most, and put the north edge on the macros' pin grid.
export DIE_AREA = 0 0 319.68 159.84
export CORE_AREA = 2.16 2.16 317.52 157.68
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export IO_CONSTRAINTS = $(EIDER_ROOT)/flow/pins.tcl
# The scan swap and the spare cell groups come right after the floorplan
# step's dead-logic sweep, which would remove spare cells that drive
# nothing. The groups are placed and fixed once the macros and taps stand.
export POST_FLOORPLAN_TCL = $(EIDER_ROOT)/flow/floorplan_netlist.tcl
export POST_TAPCELL_TCL = $(EIDER_ROOT)/flow/spare_cells.tcl
export MACRO_PLACEMENT_TCL = $(EIDER_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(EIDER_ROOT)/flow/pdn.tcl

# Placement
# Spread the cells to 61%, so that no region passes 65% before the clock
# tree and hold repair add to it. At 62% one bin of the indexer reached
# 65.2% on the RTL of release 1.7.
export PLACE_DENSITY = 0.61
# Timing-driven placement buffers and sizes on its early estimates and keeps
# what it did (5,124 buffers in release 1.2, 1,287 of them on scan_en), so it
# leaves the netlist to the repairs that follow.
export GPL_KEEP_OVERFLOW = 0
# Pin registers
# The registers of the south-edge ports are placed north of their pins and
# fixed before global placement. They stay fixed to the end, because the
# legalization after the clock tree and its repairs moved freed ones up to
# 114 um away.
export PRE_GLOBAL_PLACE_TCL = $(EIDER_ROOT)/flow/pin_registers.tcl
# Port buffers
# Every input port meets a buffer before the logic, which the placement
# repair does not always leave. The detailed placement that follows places
# any buffer that the hook adds.
export PRE_DETAIL_PLACE_TCL = $(EIDER_ROOT)/flow/port_buffers.tcl

# Timing corners
# Repair sees setup and hold at SS and FF together. The SRAMs have one
# typical view, which stands in at both corners under its 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(EIDER_ROOT)/flow/parasitics.tcl
export EIDER_CONSTRAINTS = $(EIDER_ROOT)/constraints/func.sdc

# Clock trees
# BUFx12 cells on M5 keep the insertion near 300 ps. The SRAM clock pins
# leave the nets before the tree and join its register leaves after it, and
# the constraints are read again before repair, so that the port budgets
# follow the built tree. The scan chains are stitched by clock leaf net after
# that, before the setup and hold repair.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 40
export PRE_CTS_TCL = $(EIDER_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(EIDER_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is padded 10 ps past zero, which the extracted routes and the
# sign-off timer can take back.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 20 ps past zero. Repaired to zero, the release 1.4
# layouts kept 0.4 to 21 ps at SS in the routed check, which leaves too
# little for what extraction and sign-off can take back.
export SETUP_SLACK_MARGIN = 20
# The SRAM hold checks come from a typical view alone, so every macro input
# keeps 10 ps more at FF. The repairs add it as hold uncertainty on the macro
# clock pins, and the routed check holds the layout to it.
export EIDER_MACRO_HOLD_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Global routing
# The routes of the moments channel overflowed by one M5 track at the left
# table's inner corner on some placements, which a reserve of a fifth on M5
# to M7 clears.
export PRE_GLOBAL_ROUTE_TCL = $(EIDER_ROOT)/flow/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(EIDER_ROOT)/flow/global_route_final.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(EIDER_ROOT)/tools/route_repair.tcl
