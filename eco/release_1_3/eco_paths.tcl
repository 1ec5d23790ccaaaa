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

# func mode on the routed layout, extracted
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source scripts/cut_resistance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)

# the read data bit that the change alters, and every new net
set register {u_regs.u_file.file_read_data\[0\]$_DFFE_PP0P_}
set data [get_pins "$register/D"]
puts "paths $corner [file tail [file dirname $::env(DATABASE)]]"
foreach kind {max min} {
  set path [find_timing_paths -to $data -path_delay $kind]
  puts [format "%s into %s/D: slack %.3f ns from %s" $kind $register [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
foreach net [get_nets -quiet revision_*] {
  foreach kind {max min} {
    set path [find_timing_paths -through $net -path_delay $kind]
    if {$path eq ""} {
      puts "$kind through [get_full_name $net]: no path"
      continue
    }
    puts [format "%s through %s: slack %.3f ns from %s" $kind [get_full_name $net] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
report_checks -to $data -path_delay max -fields {fanout cap slew} -digits 3
report_checks -to $data -path_delay min -fields {fanout cap slew} -digits 3
if {[llength [get_nets -quiet revision_address]]} {
  report_checks -through [get_nets revision_address] -path_delay max -fields {fanout cap slew} -digits 3
  report_checks -through [get_nets revision_hit_n] -path_delay min -fields {fanout cap slew} -digits 3
}
