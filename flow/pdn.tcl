# Eider-RTT power grid

# Connect the supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# M1 and M2 rails, M5 and M6 straps, and a mesh on M7, M8 and M9.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.8} -pitch {10.8} -offset {2.0}

# M8 and M9 are as resistive as M7 in the kit, so they are covered about
# two thirds, with straps just under the deck's 2 um width limit and 1 um
# apart.
add_pdn_stripe -grid {core} -layer {M8} -width {1.92} -spacing {1.08} -pitch {6.0} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.92} -spacing {1.08} -pitch {6.0} -offset {1.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, where pdngen would leave 34 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}

# V8 cuts at pdngen's own pitch break the GDS wire check, so space them out.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.24 0.24}

# Map and hash array
# The 16 lookup macros draw most of the block's SRAM power in a small area,
# so each gets M5 and M7 straps at half the core pitch over it. Straps of a
# macro grid replace the core grid's on the same layer, so the core's M6, M8
# and M9 stay unbroken over the array and join them directly.
define_pdn_grid -name {lookup} -voltage_domains {CORE} -macro -cells {fakeram7_128x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {lookup} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.3}
add_pdn_stripe -grid {lookup} -layer {M7} -width {0.544} -spacing {0.8} -pitch {5.4} -offset {1.0}
add_pdn_connect -grid {lookup} -layers {M4 M5}
add_pdn_connect -grid {lookup} -layers {M5 M6}
add_pdn_connect -grid {lookup} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {lookup} -layers {M7 M8}

# Other macros
# Their M4 supply pins join the core grid's M5 straps above them.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macro} -layers {M4 M5}
