# MODE
# The flow times every mode in one pass at the functional period, with the test
# controls left free so that shift paths get hold repair. Sign-off names the mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set period 8.510
if {$mode eq "shift"} {
    set period 40.0
}
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name tck -period 80.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core tck}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
if {$mode in {func mbist}} {
    # scan shift is off in functional use
    set_case_analysis 0 [get_ports scan_en]
    # clock gates and reset work normally
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # chains shift on every edge
    set_case_analysis 1 [get_ports scan_en]
    # clock gates open, reset from the pin
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports east_*]

# PORT BUDGETS
# They count from the register nearest the mean clock arrival over the unit's own
# registers; the partitions are hardened blocks here and their registers are not
# seen. The project's flat timing check reads the partitions' netlists as well,
# and gives its own reference over the top's registers alone (port_reference).
source /opt/signoff/sdc.tcl
if {[info commands ::port_reference] ne ""} {
    set core_outside [::port_reference clk_core]
    set tap_outside [::port_reference tck]
} else {
    set core_outside [at_mean_arrival clk_core]
    set tap_outside [at_mean_arrival tck]
}
set half_period [expr {$period / 2.0}]

# Budgets by mode
# Scan shifts at 25 MHz with half of its period on every core port.
set west_budget 3.8
set east_budget 5.5
set rx_budget 4.3
if {$mode eq "shift"} {
    set west_budget $half_period
    set east_budget $half_period
    set rx_budget $half_period
}

# Tone input, west
set west_inputs [get_ports {west_valid west_first west_cfg west_data[*]}]
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_output_delay {*}$core_outside -min 0.0 [get_ports west_ready]
set_output_delay {*}$core_outside -max $west_budget [get_ports west_ready]

# Tone output, east
set east_outputs [get_ports {east_valid east_first east_data[*]}]
set_output_delay {*}$core_outside -min 0.0 $east_outputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_input_delay {*}$core_outside -min 0.0 [get_ports east_ready]
set_input_delay {*}$core_outside -max $east_budget [get_ports east_ready]

# Receive tap, south
set rx_inputs [get_ports {rx_valid rx_first rx_quiet[*] rx_data[*]}]
set_input_delay {*}$core_outside -min 0.0 $rx_inputs
set_input_delay {*}$core_outside -max $rx_budget $rx_inputs

# Reset and test ports, south
# In shift mode the reset goes straight to the flops and the scan ports have half the
# scan period. The flow times every mode at the functional period, where a shift
# budget means nothing: there these ports get no delay, which keeps their hold
# checks. In the functional modes scan_en and test_mode are constant and scan_out is
# held low; scan_in still reaches the scan inputs and keeps half the period, in the
# flow too, since sign-off's func mode times it so: with no delay in the flow,
# scan_in[0] into u_line0 went unrepaired and missed by 0.086 ns (run T30).
set test_budget $half_period
if {$mode eq "flow"} {
    set test_budget 0.0
}
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max $half_period [get_ports {scan_in[*]}]
if {$mode in {shift flow}} {
    set test_inputs [get_ports {rst_n scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0.0 $test_inputs
    set_input_delay {*}$core_outside -max $test_budget $test_inputs
    set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
}

# Outside test mode rst_n is asynchronous and meets only the first stage of its
# synchronizer: that path is bounded to one core period and has no hold check.
set reset_sampler [get_cells {u_rst_sync.meta*}]
if {$mode in {func mbist}} {
    # rst_n: asynchronous input, bounded
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sampler

    # rst_n: asynchronous input, no hold check
    set_false_path -hold -from [get_ports rst_n] -to $reset_sampler
}

# TAP, south
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]
set_output_delay {*}$tap_outside -max 20.0 [get_ports tdo]

# CROSSINGS
# Between tck and clk_core only two-flop synchronizers on four-phase handshakes and
# trst_n, and data qualified by a synchronized acknowledge or done (the fail map,
# the status snapshot and its served flag) cross. The qualified data is held from before its qualifier rises, so
# each crossing is bounded to one core period from launch to capture, whatever the
# clock latencies, and has no hold check. The receiving flops are named as cells.
set tap_to_core [get_cells {u_tap_link.u_sync.meta*}]
set core_to_tap [get_cells {u_tap.u_sync.meta* u_tap.fail_held* u_tap.status_held* u_tap.fresh*}]

# tck to clk_core: BIST and status requests
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks tck] -to $tap_to_core

# trst_n to clk_core: the port carries the TAP's 20 ns of input delay, so its
# bound counts one core period beyond that delay
set_max_delay [expr {20.0 + 8.51}] -ignore_clock_latency -from [get_ports trst_n] -to $tap_to_core

# tck to clk_core: no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks tck] -to $tap_to_core

# clk_core to tck: acknowledges, BIST state, status snapshot and fail map
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_tap

# clk_core to tck: no hold check on an asynchronous crossing
set_false_path -hold -from [get_clocks clk_core] -to $core_to_tap
