# Eider-RTT functional constraints

# Select the mode
# scan_shift.sdc sets eider_mode before it reads this file. The flow sets
# EIDER_SDC_MODE=flow, which times the functional clocks with scan_en and
# test_mode left free, so that repair also sees the shift paths.
if {![info exists eider_mode]} {
    set eider_mode func
    if {[info exists ::env(EIDER_SDC_MODE)]} {
        set eider_mode $::env(EIDER_SDC_MODE)
    }
}
if {$eider_mode eq "scan_shift"} {
    set core_period 10000
    set cfg_period 10000
    set isp_period 10000
    set core_setup_margin 300
    set cfg_setup_margin 300
    set isp_setup_margin 300
} else {
    set core_period 909
    set cfg_period 1818
    set isp_period 5000
    set core_setup_margin 27.3
    set cfg_setup_margin 54.6
    set isp_setup_margin 150
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]

# Configuration clock
# clk_cfg is clk_core divided by two outside the block, with rising edges on
# every other clk_core edge at the pins, so the two are timed as related clocks.
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup $cfg_setup_margin [get_clocks clk_cfg]

# Pixel clock
create_clock -name clk_isp -period $isp_period [get_ports clk_isp]
set_clock_uncertainty -setup $isp_setup_margin [get_clocks clk_isp]

# Hold margin
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views have a typical corner only, so their delays carry twice the
# cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test ports
if {$eider_mode eq "func"} {
    # Hold scan shift and the reset bypass off in functional operation.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$eider_mode eq "scan_shift"} {
    # Shift with every clock gate open and the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk_core]
set cfg_at [at_mean_arrival clk_cfg]
set isp_at [at_mean_arrival clk_isp]

# Pixel feeds
set pixel_inputs [get_ports -filter "direction == input" {pixl_* pixr_*}]
set pixel_outputs [get_ports -filter "direction == output" {pixl_* pixr_*}]
set_input_delay {*}$isp_at -max 2000 $pixel_inputs
set_input_delay {*}$isp_at -min 0 $pixel_inputs
set_output_delay {*}$isp_at -max 2000 $pixel_outputs
set_output_delay {*}$isp_at -min 0 $pixel_outputs

# Map and hash load port
set load_inputs [get_ports -filter "direction == input" ld_*]
set load_outputs [get_ports -filter "direction == output" ld_*]
set_input_delay {*}$core_at -max 400 $load_inputs
set_input_delay {*}$core_at -min 0 $load_inputs
set_output_delay {*}$core_at -max 400 $load_outputs
set_output_delay {*}$core_at -min 0 $load_outputs

# Result stream
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_at -max 450 $result_inputs
set_input_delay {*}$core_at -min 0 $result_inputs
set_output_delay {*}$core_at -max 450 $result_outputs
set_output_delay {*}$core_at -min 0 $result_outputs

# Configuration port
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_at -max 800 $cfg_inputs
set_input_delay {*}$cfg_at -min 0 $cfg_inputs
set_output_delay {*}$cfg_at -max 800 $cfg_outputs
set_output_delay {*}$cfg_at -min 0 $cfg_outputs

# Functional ports in shift
if {$eider_mode eq "scan_shift"} {
    # The chains capture nothing from the functional ports, and no budget
    # holds for them at the tester clock. Bound their paths by the shift
    # period instead, and keep their hold checks.
    set functional_inputs [concat $pixel_inputs $load_inputs $result_inputs $cfg_inputs]
    set functional_outputs [concat $pixel_outputs $load_outputs $result_outputs $cfg_outputs]
    set_max_delay $core_period -from $functional_inputs
    set_max_delay $core_period -to $functional_outputs
}

# Scan ports
# Scan chains and clock gates exist in every domain, so in functional
# operation and in the flow each scan port is timed against all three
# clocks. There the scan ports stand still, and scan_en gets 0.1 ns outside,
# so that repair builds its tree into the rest of the core cycle.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$eider_mode ne "scan_shift"} {
    set_input_delay {*}$core_at -max 100 $scan_inputs
    set_input_delay {*}$core_at -min 0 $scan_inputs
    set_output_delay {*}$core_at -max 100 $scan_outputs
    set_output_delay {*}$core_at -min 0 $scan_outputs
    foreach scan_at [list $cfg_at $isp_at] {
        set_input_delay {*}$scan_at -max 100 -add_delay $scan_inputs
        set_input_delay {*}$scan_at -min 0 -add_delay $scan_inputs
        set_output_delay {*}$scan_at -max 100 -add_delay $scan_outputs
        set_output_delay {*}$scan_at -min 0 -add_delay $scan_outputs
    }
} else {
    # The tester changes scan_en and scan_in up to 2.0 ns after the shift
    # edge at the pins and strobes scan_out 2.0 ns before the next one. Each
    # chain lies in one domain (0 to 13 clk_core, 14 clk_cfg, 15 clk_isp),
    # so its ports are timed on that clock alone. Against the other clocks
    # the 2.0 ns would fall under the crossing bounds below, although no
    # shift path crosses a domain.
    foreach scan_at [list $core_at $cfg_at $isp_at] {
        set_input_delay {*}$scan_at -max 2000 -add_delay [get_ports scan_en]
        set_input_delay {*}$scan_at -min 0 -add_delay [get_ports scan_en]
    }
    for {set chain 0} {$chain < 16} {incr chain} {
        if {$chain < 14} {
            set scan_at $core_at
        } elseif {$chain == 14} {
            set scan_at $cfg_at
        } else {
            set scan_at $isp_at
        }
        set_input_delay {*}$scan_at -max 2000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$scan_at -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$scan_at -max 2000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$scan_at -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Pixel crossings
# clk_isp is asynchronous to clk_core. The front ends cross on Gray-coded
# FIFO pointers behind two-stage synchronizers, with the FIFO words held
# until their pointer arrives. Bound every path to one clk_core period, so
# that no pointer bit or word lags another by a read cycle, and drop hold,
# which has no meaning between unrelated edges.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_isp] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_isp]
set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_isp]

# Threshold crossings
# The clk_isp side pulls the thresholds from clk_cfg by a request and
# acknowledge toggle pair through synchronizers, with the data held stable
# from before the acknowledge. Bound both directions to one clk_core period
# and drop hold, as for the pixel crossings.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_isp] -to [get_clocks clk_cfg]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_isp]
set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_isp]

# Resets
# Each reset pin is asynchronous. It reaches the registers through a
# two-stage synchronizer in every domain that it affects, and through the
# test-mode bypass, which also passes it to the ready outputs. Time each pin
# from its own domain's clock and bound it to 3 ns, which leaves 1 ns after
# the largest output budget (2.0 ns on the pixel feeds) and reaches every
# register well within the shift clock. Drop hold.
set_input_delay {*}$core_at 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_at 0 [get_ports rst_cfg_n]
set_input_delay {*}$isp_at 0 [get_ports rst_isp_n]
set static_inputs [get_ports {rst_core_n rst_cfg_n rst_isp_n}]
if {$eider_mode eq "flow"} {
    # test_mode is set before a test starts and never moves during one, so
    # the flow bounds it as it bounds the resets.
    set_input_delay {*}$core_at 0 [get_ports test_mode]
    set static_inputs [concat $static_inputs [get_ports test_mode]]
}
set_max_delay 3000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
