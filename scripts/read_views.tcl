set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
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

# the hand-off views alone, without the database or sign-off's SDC procedures
read_verilog $::env(NETLIST)
link_design mulloway_acq
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# drivers without parasitics
# an output with nothing on its net has no wire to extract, so only loaded drivers count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 931 "report line not understood: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views %s %s: setup wns %.3f ns, hold wns %.3f ns, %d loaded drivers without parasitics, %d unloaded" \
  $mode $corner $setup $hold [llength $missing] $unloaded]
if {[llength $missing]} {
  utl::error FLW 932 "no parasitics on the nets of [lrange $missing 0 4]"
}
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay min_max -fields {slew cap} -digits 3
  utl::error FLW 933 "negative slack on the hand-off views"
}
