# mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# clk_core and clk_hk at the block's pins
# clk_core's period is that of the speed grade, as in the func constraints
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set: the speed grade's clk_core period in ns"
}
set core_period $::env(CORE_PERIOD_NS)

# setup uncertainty as in the func constraints: 3% of each period, never below the
# specification's figures
proc setup_uncertainty {period least} {
  return [expr {max(0.03 * $period, $least)}]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_uncertainty $core_period 0.23] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set hk_period 40.0
create_clock -name clk_hk -period $hk_period [get_ports clk_hk]
set_clock_uncertainty -setup [expr {0.03 * $hk_period}] [get_clocks clk_hk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hk]

# clocks of the neighbours' port registers
# each is a virtual clock whose latency is the block's clock arrival at the register that
# its budgets count from, since the neighbours are built to the same insertion delay
create_clock -name clk_div2_port -period [expr {2 * $core_period}]
create_clock -name clk_div4_port -period [expr {4 * $core_period}]
create_clock -name clk_core_port -period $core_period
create_clock -name clk_hk_port -period $hk_period
foreach {port_clock block_clock} {clk_div2_port clk_div2 clk_div4_port clk_div4 clk_core_port clk_core clk_hk_port clk_hk} {
  set_clock_latency -max $::reference($block_clock,late) [get_clocks $port_clock]
  set_clock_latency -min $::reference($block_clock,early) [get_clocks $port_clock]
}
set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $core_period}] 0.923] [get_clocks clk_div4_port]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div4_port]
set_clock_uncertainty -setup [setup_uncertainty $core_period 0.23] [get_clocks clk_core_port]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core_port]
set_clock_uncertainty -setup [expr {0.03 * $hk_period}] [get_clocks clk_hk_port]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hk_port]

# divided clocks
# clk_div2 and clk_div4 exist inside the block only, so the model times the ts and ho ports
# against clk_core; the neighbours' registers on those ports are enabled by the phase
# outputs, so their paths take two and four clk_core cycles, with the divided clock's
# uncertainty
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}] 0.4615] -from [get_clocks clk_div2_port] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_div2_port] -to [get_clocks clk_core]
set_multicycle_path -setup -end 2 -from [get_clocks clk_div2_port] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks clk_div2_port] -to [get_clocks clk_core]

set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $core_period}] 0.923] -from [get_clocks clk_div4_port] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_div4_port] -to [get_clocks clk_core]
set_multicycle_path -setup -end 4 -from [get_clocks clk_div4_port] -to [get_clocks clk_core]
set_multicycle_path -hold -end 3 -from [get_clocks clk_div4_port] -to [get_clocks clk_core]
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_clocks clk_div4_port]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks clk_div4_port]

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
set timestamp_inputs [get_ports {ts_valid ts_data[*]}]
set_input_delay -clock clk_div2_port -max 6.9 $timestamp_inputs
set_input_delay -clock clk_div2_port -min 0.0 $timestamp_inputs

# handover interface, east
set_input_delay -clock clk_div4_port -max 15.4 [get_ports ho_ready]
set_input_delay -clock clk_div4_port -min 0.0 [get_ports ho_ready]
set handover_outputs [get_ports {ho_valid ho_phase[*] ho_freq[*] ho_sig_rate[*] ho_bkg_rate[*] ho_index[*]}]
set_output_delay -clock clk_div4_port -max 15.4 $handover_outputs
set_output_delay -clock clk_div4_port -min 0.0 $handover_outputs

# divider phase outputs and scan ports
set phase_outputs [get_ports {ts_div2_phase ho_div4_phase}]
set_output_delay -clock clk_core_port -max [expr {$core_period / 2}] $phase_outputs
set_output_delay -clock clk_core_port -min 0.0 $phase_outputs
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock clk_core_port -max [expr {$core_period / 2}] $scan_inputs
set_input_delay -clock clk_core_port -min 0.0 $scan_inputs
set_output_delay -clock clk_core_port -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
set_output_delay -clock clk_core_port -min 0.0 [get_ports {scan_out[*]}]

# register port, north
set register_inputs [get_ports {hk_req hk_we hk_addr[*] hk_wdata[*]}]
set_input_delay -clock clk_hk_port -max 20.0 $register_inputs
set_input_delay -clock clk_hk_port -min 0.0 $register_inputs
set register_outputs [get_ports {hk_ack hk_rdata[*]}]
set_output_delay -clock clk_hk_port -max 20.0 $register_outputs
set_output_delay -clock clk_hk_port -min 0.0 $register_outputs

# register port crossing and reset pins
# clk_hk is asynchronous to the core clocks and the resets are released through synchronizers,
# so these paths have no hold check, as in the block
set core_clocks [get_clocks {clk_core clk_div2_port clk_div4_port clk_core_port}]
set hk_clocks [get_clocks {clk_hk clk_hk_port}]
set_false_path -hold -from $hk_clocks -to $core_clocks
set_false_path -hold -from $core_clocks -to $hk_clocks
set_false_path -hold -from [get_ports {core_rst_n hk_rst_n}]
