set ::clock_tree_built 1

# clk_hk at the latency of clk_core
# in scan shift both roots carry scan_clk, and the clk_hk registers feed clk_div4 registers
# and the hk_rdata outputs; the clk_hk tree came out 1.1 ns shorter than the clk_core tree,
# which broke hold there, so its root gets buffers until the two trees end together
proc mean_latency {clock} {
  set pins [all_registers -clock_pins -rise_clock $clock]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
estimate_parasitics -placement
set hk_root [get_nets -of_objects [get_pins u_clocks.u_hk_mux.u_cell/X]]
set added 0
while {[mean_latency clk_core] - [mean_latency clk_hk] > 0.1 && $added < 24} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net $hk_root -buffer_name hk_root_delay -net_name hk_root_delay
  estimate_parasitics -placement
  incr added
}
utl::info FLW 761 [format "clk_hk root: %d buffers, mean latency %.3f ns against %.3f ns of clk_core" \
  $added [mean_latency clk_hk] [mean_latency clk_core]]

source $::env(FLOW_DIR)/spares.tcl

# port budgets against the built tree
# the constraints place each port delay at the mean clock arrival of its registers, which
# exists only now, so they are read again before any timing repair
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
