source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory rows by query
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[$box yMin] > $middle} {
    lappend north $span
  } else {
    lappend south $span
  }
}

# the gap between the two middle memories of a row, widened about its middle where the
# pins need more room at every second Metal2 track
proc centre_gap {row pins} {
  set row [lsort -real -index 0 $row]
  set half [expr {[llength $row] / 2}]
  set west [lindex $row [expr {$half - 1}] 1]
  set east [lindex $row $half 0]
  set middle [expr {($west + $east) / 2}]
  set width [expr {max($east - $west, 2 * 0.48 * [llength $pins] + 20)}]
  return "[expr {$middle - $width / 2}]-[expr {$middle + $width / 2}]"
}

# register port, north centre
set register_port [get_ports {hk_req hk_we hk_addr[*] hk_wdata[*] hk_ack hk_rdata[*]}]
set_io_pin_constraint -region top:[centre_gap $north $register_port] -pin_names $register_port

# clocks, resets and test, south centre
set control [get_ports {clk_core clk_hk scan_clk core_rst_n hk_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:[centre_gap $south $control] -pin_names $control

# timestamps west and handover east, beside the spine
# the event buffer fills the upper part of the spine's west end, so the timestamp pins go
# below it, where ingest is placed, and not behind the memory
lassign $plan_spine spine_left spine_bottom spine_right spine_top
set timestamp_top $spine_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set timestamp_top [expr {[[$inst getBBox] yMin] / double($dbu) - $plan_halo}]
  }
}
set_io_pin_constraint -region left:$spine_bottom-$timestamp_top \
  -pin_names [get_ports {ts_valid ts_data[*] ts_div2_phase}]
set_io_pin_constraint -region right:$spine_bottom-$spine_top \
  -pin_names [get_ports {ho_valid ho_phase[*] ho_freq[*] ho_sig_rate[*] ho_bkg_rate[*] ho_index[*] ho_ready ho_div4_phase}]
