# Layout tool settings of the metal-only change

# Cure antennas on the touched nets with metal alone, so that the router
# adds no cell, and route without timing, since the scratch layout holds no
# constraints.
ECO_ROUTE_OPTIONS := -bridge_antennas -no_timing

# The layout tool's own check for opens, dead ends and rings of wire
ECO_WIRING_CHECK := $(CURDIR)/tools/eco_wiring.tcl
