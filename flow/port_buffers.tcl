# Eider-RTT port buffers

# Put a buffer behind every input port that lacks one
# The placement repair can replace a port's input buffer with an inverter
# (cfg_araddr[2] once drove an INVx6 alone), and every port must meet a
# buffer before any logic. The clock ports feed their trees, and an input
# that drives nothing needs none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk_core clk_cfg clk_isp}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer
        puts "port_buffers: buffer behind [$bterm getName], which drove [llength $loads] loads"
        incr added
    }

    # Keep the port net as it is
    # A later repair would otherwise buffer or rebuffer it again.
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr kept
}
puts "port_buffers: $added buffers added, $kept input port nets kept from repair"
