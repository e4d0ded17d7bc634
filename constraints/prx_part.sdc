# MODE
# Set by the file that reads this one. The flow's mode is func with the scan
# controls left free, so that the flow also repairs the shift paths.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# CORE CLOCK
if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.47
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$sdc_mode in {func mbist}} {
  # Functional and BIST modes hold scan off, so the scan muxes pass functional
  # data and the clock gates follow their enables.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds both controls high, so every flop takes its chain input
  # and every clock gate is open.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# PORT DRIVE AND LOAD
# The timing views are written without a driving cell, since the model would
# count the clock port's driver into every arc and the top drives the pins
# with its own cells.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every partition port is registered inside with no logic between pin and
# register. The top drives each input straight from a register of its own and
# takes each output through its own logic into its registers. Each side of the
# boundary gets 40% of the period outside the partition, so the top keeps 40%
# for its clock-to-output or logic and the channel wire, and 20% is left for
# the skew between the partition's tree and the top's.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set port_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $port_budget [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
