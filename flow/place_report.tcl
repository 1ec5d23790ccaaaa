set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# slow corner alone, where setup is judged
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# timing of one placement stage, func mode
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "report $stage"
puts [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
report_design_area
foreach clock {clk_core clk_div2 clk_div4 clk_hk} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
    lappend worst [get_property $path slack]
  }
  if {[llength $worst]} {
    puts [format "setup slow %-9s  worst %.3f ns" $clock [tcl::mathfunc::min {*}$worst]]
  }
}
puts [format "setup slow all       wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -to [get_clocks clk_core] -fields {fanout cap slew} -digits 3
