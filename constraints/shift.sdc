source /opt/signoff/sdc.tcl

# mode
# scan shift selects scan_clk at both root multiplexers and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the test controller holds both resets released during shift
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hk_rst_n]

# scan_clk
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_hk scan_clk}]
set_load 0.020 [all_outputs]

# scan ports
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_period / 2}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# the neighbours keep running on their own clocks, so functional inputs and outputs are
# timed to scan_clk with the budget of the scan ports
set functional_inputs [get_ports {ts_valid ts_data[*] ho_ready hk_req hk_we hk_addr[*] hk_wdata[*]}]
set_input_delay {*}$outside -max [expr {$scan_period / 2}] $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {ts_div2_phase ho_div4_phase ho_valid ho_phase[*] ho_freq[*] ho_sig_rate[*]
  ho_bkg_rate[*] ho_index[*] hk_ack hk_rdata[*]}]
set_output_delay {*}$outside -max [expr {$scan_period / 2}] $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
