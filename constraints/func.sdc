source /opt/signoff/sdc.tcl

# mode
# functional operation holds the test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# speed grade
# clk_core's period comes from the configuration of the grade: 7.692 ns (130 MHz, the
# specification's) or 6.667 ns (150 MHz); the divided clocks, the crossing and reset bounds
# and the budgets that count in clk_core periods follow from it
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set: the speed grade's clk_core period in ns"
}
set core_period $::env(CORE_PERIOD_NS)

# setup uncertainty: 3% of each period, never below the specification's figures for the
# 130 MHz grade (0.23, 0.4615 and 0.923 ns on clk_core, clk_div2 and clk_div4)
proc setup_uncertainty {period least} {
  return [expr {max(0.03 * $period, $least)}]
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_uncertainty $core_period 0.23] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_div2 and clk_div4
# the divider enables rise in the clk_core cycle that ends at a divided edge, so each
# divided clock is generated at its clock gate output from clk_core edges
set div2_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_div2_gate*"]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins -of_objects $div2_gate -filter "direction == output"]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}] 0.4615] [get_clocks clk_div2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div2]

set div4_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_div4_gate*"]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins -of_objects $div4_gate -filter "direction == output"]
set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $core_period}] 0.923] [get_clocks clk_div4]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div4]

# clk_hk
set hk_period 40.0
create_clock -name clk_hk -period $hk_period [get_ports clk_hk]
set_clock_uncertainty -setup [expr {0.03 * $hk_period}] [get_clocks clk_hk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_hk scan_clk}]
set_load 0.020 [all_outputs]

# timestamp interface, west
set outside [at_mean_arrival clk_div2]
set timestamp_inputs [get_ports {ts_valid ts_data[*]}]
set_input_delay {*}$outside -max 6.9 $timestamp_inputs
set_input_delay {*}$outside -min 0.0 $timestamp_inputs

# handover interface, east
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 15.4 [get_ports ho_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ho_ready]
set handover_outputs [get_ports {ho_valid ho_phase[*] ho_freq[*] ho_sig_rate[*] ho_bkg_rate[*] ho_index[*]}]
set_output_delay {*}$outside -max 15.4 $handover_outputs
set_output_delay {*}$outside -min 0.0 $handover_outputs

# divider phase outputs, west and east
# each neighbour samples the phase on its own clk_core register, and the block and the
# neighbour take half a clk_core period each
set outside [at_mean_arrival clk_core]
set phase_outputs [get_ports {ts_div2_phase ho_div4_phase}]
set_output_delay {*}$outside -max [expr {$core_period / 2}] $phase_outputs
set_output_delay {*}$outside -min 0.0 $phase_outputs

# scan ports
# scan_en is low here, so these carry no data, but they are timed to clk_core as in capture
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {$core_period / 2}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# register port, north
set outside [at_mean_arrival clk_hk]
set register_inputs [get_ports {hk_req hk_we hk_addr[*] hk_wdata[*]}]
set_input_delay {*}$outside -max 20.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set register_outputs [get_ports {hk_ack hk_rdata[*]}]
set_output_delay {*}$outside -max 20.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# register port crossing
# clk_hk is asynchronous to the core clocks, and request and acknowledge pass two-flop
# synchronizers while address, data and read data stay stable under them, so every path
# between the sides is bounded to one clk_core period, well inside the two receiving
# cycles of the synchronizer, and has no hold check
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_hk] -to $core_clocks
set_false_path -hold -from [get_clocks clk_hk] -to $core_clocks
# same bound and reason in the other direction
set_max_delay -ignore_clock_latency $core_period -from $core_clocks -to [get_clocks clk_hk]
set_false_path -hold -from $core_clocks -to [get_clocks clk_hk]

# reset pins
# core_rst_n and hk_rst_n are asserted asynchronously and released through a reset
# synchronizer on each clock, so they are bounded to one clk_core period without a hold check;
# the bound ends at the registers, since the pins' test-mode paths stop at the reset
# multiplexers, whose test inputs the case analysis cuts off
set reset_ports [get_ports {core_rst_n hk_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports -to [all_registers]
set_false_path -hold -from $reset_ports

# event buffer read
# a read of port B is captured two clk_core cycles later by u_sequencer.capture_data, whose
# enable read_delay_second is high only in that cycle, and reads are at least four cycles
# apart (the sequencer's read_spacing assertion), so the macro output holds until then
set event_buffer [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set read_data [get_pins [get_full_name $event_buffer]/B_DOUT*]
set_multicycle_path -setup 2 -through $read_data
set_multicycle_path -hold 1 -through $read_data
