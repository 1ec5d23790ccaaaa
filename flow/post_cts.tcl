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

# scan_clk feed
# scan_clk is no clock in the constraints that the flow builds with, so the tree builder moves
# both root multiplexers to the middle of the die and leaves their scan_clk input on the port
# buffer, 1.5 mm away, where the timing repairs later drove it with small repeaters (1.4 ns at
# the slow corner on release 2.1); the feed gets a strong port buffer and a second one halfway,
# like clk_core's root buffer, and both are held through the repairs
set feed_pins [get_pins {u_clocks.u_core_mux.u_cell/A1 u_clocks.u_hk_mux.u_cell/A1}]
set feed_net [get_nets -of_objects [lindex $feed_pins 0]]
set feed_driver [get_cells -of_objects [get_pins -of_objects $feed_net -filter "direction == output"]]
if {[llength $feed_driver] != 1 || [get_nets -of_objects [lindex $feed_pins 1]] ne $feed_net} {
  error "scan_clk feed: the two multiplexers' A1 pins do not share one driven net"
}
replace_cell $feed_driver sg13g2_buf_16
set driver_box [[sta::sta_to_db_inst $feed_driver] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set from_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu}]
set from_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
set to_x 0.0
set to_y 0.0
foreach pin $feed_pins {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set to_x [expr {$to_x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
  set to_y [expr {$to_y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
}
set feed_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $feed_pins \
  -location [list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]] \
  -buffer_name scan_clk_feed -net_name scan_clk_feed]
foreach cell [list $feed_driver $feed_buffer] {
  [sta::sta_to_db_inst $cell] setDoNotTouch 1
  [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] setDoNotTouch 1
}
utl::info FLW 762 [format "scan_clk feed: %s from (%.1f, %.1f) to the multiplexers at (%.1f, %.1f) um, buffer halfway" \
  [get_full_name $feed_driver] $from_x $from_y $to_x $to_y]

# port budgets against the built tree
# the constraints place each port delay at the mean clock arrival of its registers, which
# exists only now, so they are read again before any timing repair
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# port buffers
# every input port is to drive one buffer alone; on release 2.2 the repairs took core_rst_n's
# buffer away and hung two synchronizer resets on the port, so such a port gets a buffer
# again here, and every input port's net is held through the later repairs
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects [lindex $loads 0]]]
  if {[llength $loads] != 1 || ![get_property $cell is_buffer]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
  }
  [sta::sta_to_db_net $net] setDoNotTouch 1
}
utl::info FLW 763 "port buffers: $port_buffers added"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
