# Eider-RTT wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The tree is built from BUFx12 cells and routed mostly on M5, whose
# resistance is well below the platform's mixed clock figure.
set_wire_rc -clock -layer M5

# Give the supply layers a resistance
# The platform leaves M8 and M9 without one, and the drop analysis of the
# final report stops on them. The figures are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Follow extraction in every estimate
# The router's own command for this stands with the tool scripts, and the
# flow names it in EIDER_ESTIMATE_TCL.
if {[info exists ::env(EIDER_ESTIMATE_TCL)] && $::env(EIDER_ESTIMATE_TCL) ne ""} {
    source $::env(EIDER_ESTIMATE_TCL)
}
