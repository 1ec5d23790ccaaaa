set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# one corner a session
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set memory_suffix slow_1p08V_125C
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set memory_suffix fast_1p32V_m55C
}
foreach memory $memories {
  read_liberty $memory_views/${memory}_$memory_suffix.lib
}

# func mode on the built tree
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(ROUTED)} {
  # signal nets with two pins or more and no wire
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "unrouted nets $unrouted"

  # extraction reaches the timer only through a SPEF file
  set spef $::env(OUTPUT_SPEF)
  source scripts/cut_resistance.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "report $stage $corner"
report_design_area
puts [format "setup %s all       wns %.3f ns, tns %.3f ns" $corner [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold %s all       wns %.3f ns, tns %.3f ns" $corner [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 3
} else {
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min -fields {fanout cap slew} -digits 3
}
