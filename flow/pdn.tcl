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
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {4.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, where pdngen would leave 34 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}

# V8 cuts at pdngen's own pitch break the GDS wire check, so space them out.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Map and hash array
# The 16 lookup macros draw most of the block's SRAM power in a small area,
# so each gets M7 and M8 straps at half the core pitch over it. The core
# grid's M9 stays unbroken over the array, because straps of a macro grid
# replace the core grid's on the same layer, and joins those M8 straps
# directly.
define_pdn_grid -name {lookup} -voltage_domains {CORE} -macro -cells {fakeram7_128x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {lookup} -layer {M7} -width {0.544} -spacing {0.8} -pitch {5.4} -offset {1.0}
add_pdn_stripe -grid {lookup} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {lookup} -layers {M4 M5}
add_pdn_connect -grid {lookup} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {lookup} -layers {M7 M8}
add_pdn_connect -grid {lookup} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Other macros
# Their M4 supply pins join the core grid's M5 straps above them.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macro} -layers {M4 M5}
