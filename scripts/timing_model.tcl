set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# one corner a session
# with two corners loaded, a divided clock takes the slow latency up to its divider at the
# fast corner too, and the model would carry it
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

# func mode on the routed database
# the constraints are a copy without set_driving_cell, since a driver on the clock port
# would be counted into every arc of the model
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# the parasitics of the corner's SPEF view
read_spef $::env(SPEF)

puts [format "setup %s wns %.3f ns, hold wns %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name $::env(LIBRARY) -cell_name mulloway_acq $::env(OUTPUT)
