# MODE
# Set by the file that reads this one. The flow's mode is func with the scan
# controls left free, so that the flow also repairs the shift paths.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set hclk_period 40.0
  set tdm_period 40.0
  set tck_period 40.0
} else {
  set core_period 8.47
  set hclk_period 15.15
  set tdm_period 61.03
  set tck_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports ahb_hclk]
create_clock -name tdm_clk -period $tdm_period [get_ports tdm_clk]
create_clock -name tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$sdc_mode in {func mbist}} {
  # Functional and BIST modes hold scan off, so the scan muxes pass functional
  # data and the reset synchronizers are in the reset paths.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds both controls high, so every flop takes its chain input
  # and the resets come straight from their ports.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK CROSSINGS
# The four clocks are asynchronous. Every crossing goes through a synchronizer,
# a Gray-coded FIFO pointer or held handshake data, so its delay is bounded to
# one core period instead of being timed between unrelated edges, and hold is
# not checked across it.
foreach {launch capture} {
  hclk core_clk  core_clk hclk
  tdm_clk core_clk  core_clk tdm_clk
  tck core_clk  core_clk tck
} {
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# RESETS
# The core and highway resets are asserted asynchronously and released through
# their own synchronizers, so their ports are bounded like crossings rather
# than given an input delay. The AHB and TAP resets are released in step with
# their clocks and take their interfaces' input delays below.
set reset_ports [get_ports {core_rst_n tdm_rst_n}]
set_max_delay 8.47 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

source /opt/signoff/sdc.tcl

# AHB
set hclk_clock [at_mean_arrival hclk]
if {$sdc_mode eq "shift"} {
  set ahb_budget [expr {0.4 * $hclk_period}]
} else {
  set ahb_budget 6.8
}
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay {*}$hclk_clock -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_clock -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_clock -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_clock -min 0.0 $ahb_outputs

# HIGHWAY
set tdm_clock [at_mean_arrival tdm_clk]
if {$sdc_mode eq "shift"} {
  set tdm_budget [expr {0.4 * $tdm_period}]
} else {
  set tdm_budget 27.0
}
set tdm_inputs [get_ports {tdm_valid tdm_code* tdm_slot* tdm_mframe*}]
set_input_delay {*}$tdm_clock -max $tdm_budget $tdm_inputs
set_input_delay {*}$tdm_clock -min 0.0 $tdm_inputs

# EGRESS
set core_clock [at_mean_arrival core_clk]
if {$sdc_mode eq "shift"} {
  set egress_budget [expr {0.4 * $core_period}]
} else {
  set egress_budget 3.8
}
set_input_delay {*}$core_clock -max $egress_budget [get_ports egr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egr_ready]
set_output_delay {*}$core_clock -max $egress_budget [get_ports {egr_valid egr_data* egr_call* egr_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {egr_valid egr_data* egr_call* egr_last}]

# JTAG
# jtag_tdo is launched on the falling edge of jtag_tck and taken outside on the
# next rising edge, so its budget counts against the rising edge as usual.
set tck_clock [at_mean_arrival tck]
set jtag_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_clock -max $jtag_budget [get_ports {jtag_trst_n jtag_tms jtag_tdi}]
set_input_delay {*}$tck_clock -min 0.0 [get_ports {jtag_trst_n jtag_tms jtag_tdi}]
set_output_delay {*}$tck_clock -max $jtag_budget [get_ports jtag_tdo]
set_output_delay {*}$tck_clock -min 0.0 [get_ports jtag_tdo]

# SCAN AND TEST
# Chains 0 to 16 shift on core_clk, chain 17 on hclk and chain 18 on tdm_clk.
set core_chains {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [concat test_mode scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set core_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $core_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set hclk_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$hclk_clock -max $hclk_budget [get_ports {scan_in[17]}]
set_input_delay {*}$hclk_clock -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$hclk_clock -max $hclk_budget [get_ports {scan_out[17]}]
set_output_delay {*}$hclk_clock -min 0.0 [get_ports {scan_out[17]}]

set tdm_scan_budget [expr {0.4 * $tdm_period}]
set_input_delay {*}$tdm_clock -max $tdm_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$tdm_clock -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$tdm_clock -max $tdm_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$tdm_clock -min 0.0 [get_ports {scan_out[18]}]

if {$sdc_mode eq "flow"} {
  # Sign-off holds test_mode and scan_en by case analysis in every mode, so no
  # path from either port is timed there. The flow leaves them free only so
  # that the shift paths through the scan muxes get hold repair, and drops the
  # paths from the ports themselves. Timed at the functional period, scan_en
  # into every scan enable missed by 2.25 ns and stalled repair.
  set_false_path -from [get_ports {test_mode scan_en}]
}
