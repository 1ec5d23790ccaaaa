set threads $::env(SYNTH_THREADS)
set output $::env(SYNTH_OUTPUT)
set report_dir $::env(SYNTH_REPORTS)
set_thread_count $threads

# libraries, slow corner
# the standard cells come first, since the first library sets the units
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}

# cells left to later steps
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# design
# the hierarchy is kept with optimisation across it, so every cell name starts with its unit
set_keep_hierarchy -all -across
read_rtl -top mulloway_acq -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock cells as instantiated
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 && full_name =~ *_mux*"]

synthesize

# reports and netlists
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_estimate > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
write_netlist -flat -paths $output
write_netlist $::env(SYNTH_HIER_OUTPUT)
