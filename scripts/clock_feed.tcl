set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE is func or shift, not $mode"
}
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# one corner a session, with the clock report's views and extraction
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

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set spef $::env(OUTPUT_SPEF)
source scripts/cut_resistance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# the edge that reaches the sinks rising, as it passes each pin
proc arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}

proc slew {pin edge} {
  return [get_property [get_pins $pin] slew_max_$edge]
}

proc place {inst} {
  set box [$inst getBBox]
  return "[microns [$box xCenter]],[microns [$box yCenter]]"
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

set output [open $::env(OUTPUT) w]
puts $output "corner $corner"
puts $output "mode $mode"
puts $output "database $::env(DATABASE)"

# each clock port, through the buffers and inverters on its net, to the first other cells
# one line a stage: the driving cell's input and output, the wire to the next pins; times of
# the edge that reaches the sinks as a rising one, late, from the clock's edge at the pin
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    # a divided clock, whose source is a gate inside the block
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts $output "clock [get_name $clock] pin $name at [microns [$box xCenter]],[microns [$box yCenter]]"
  puts $output "stage\tcell\tplace_um\tsource\tin_ns\tout_ns\tcell_ns\tout_slew_ns\twire_um\tload_ff\tfanout\tnext_ns\twire_ns"
  set net [$bterm getNet]
  set driver $name
  set driver_cell port
  set driver_place "[microns [$box xCenter]],[microns [$box yCenter]]"
  set driver_source -
  set in_ns -
  set out_ns [get_property $port arrival_max_rise]
  set out_slew [get_property $port slew_max_rise]
  set edge rise
  while 1 {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    set load_ff [format %.1f [expr {[sta::Net_capacitance [get_nets [$net getName]] \
      [sta::cmd_corner] max] * 1e15}]]
    set next_ns [tcl::mathfunc::max {*}[lmap iterm $loads {arrival [$iterm getName /] $edge}]]
    puts $output [join [list $driver $driver_cell $driver_place $driver_source $in_ns \
      [format %.3f $out_ns] [expr {$in_ns eq "-" ? "-" : [format %.3f [expr {$out_ns - $in_ns}]]}] \
      [format %.3f $out_slew] [wire_um $net] $load_ff [llength $loads] [format %.3f $next_ns] \
      [format %.3f [expr {$next_ns - $out_ns}]]] \t]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set input [lindex $loads 0]
    set in_ns [format %.3f [arrival [$input getName /] $edge]]
    if {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set out [lsearch -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
    set driver [$inst getName]
    set driver_cell $master
    set driver_place [place $inst]
    set driver_source [$inst getSourceType]
    set out_ns [arrival [$out getName /] $edge]
    set out_slew [slew [$out getName /] $edge]
    set net [$out getNet]
  }

  # the cells where the feed ends, with their outputs
  foreach iterm $loads {
    set inst [$iterm getInst]
    set out [lsearch -inline -not [lmap item [$inst getITerms] {expr {[$item isOutputSignal] ? $item : ""}}] ""]
    set pin [$iterm getName /]
    set line "end [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] at [place $inst]:"
    append line [format " in %.3f ns, slew %.3f ns" [arrival $pin $edge] [slew $pin $edge]]
    if {$out ne ""} {
      set out_edge [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
      append line [format ", out %.3f ns, slew %.3f ns" [arrival [$out getName /] $out_edge] [slew [$out getName /] $out_edge]]
    }
    puts $output $line
  }

  # the sinks, for the share of the feed in the insertion delay
  set latest 0.0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts $output [format "sinks of %s: latest %.3f ns" [get_name $clock] $latest]
}

puts $output "end"
close $output
