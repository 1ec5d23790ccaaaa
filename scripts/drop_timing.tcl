# when each cell of the routed layout switches, for the dynamic drop analysis
# typical corner, one mode a session (MODE func or shift), propagated clocks and the typical
# parasitics of sign-off's extraction; one line a cell with a signal pin:
#   instance cell clocks clock_rise clock_fall clock_slew out_min out_max out_slew domains
# clocks are those at the cell's clock inputs (clock pins and the inputs of tree cells) with
# their rising and falling arrival; out_* are the earliest and latest arrival and worst slew
# of its outputs, and domains the clocks whose data reaches those outputs
# in shift mode it also writes each cell's power with half of the flip-flops toggling at a
# scan_clk edge, or the share that SHIFT_TOGGLES gives (POWER_OUTPUT)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory $memories {
  read_liberty $memory_views/${memory}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc number {value} {
  if {$value eq "" || [string match *INF* $value]} { return "-" }
  return [format %.4f $value]
}

proc span {values} {
  set known [lsearch -all -inline -not $values -]
  if {$known eq ""} { return {- -} }
  return [list [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known]]
}

set output [open $::env(OUTPUT) w]
puts $output "# mode $mode, database $::env(DATABASE), constraints $::env(SDC), parasitics $::env(SPEF)"
foreach clock [all_clocks] {
  puts $output "# clock [get_name $clock] period [get_property $clock period] waveform [$clock waveform]"
}
puts $output "instance\tcell\tclocks\tclock_rise\tclock_fall\tclock_slew\tout_min\tout_max\tout_slew\tdomains"
set count 0
set clock_outputs {}
foreach inst [sta::network_leaf_instances] {
  set clocks {}
  set rises {}
  set falls {}
  set clock_slews {}
  set lows {}
  set highs {}
  set slews {}
  set domains {}
  set signal 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set signal 1
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set here [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {$here eq ""} continue
      lappend clocks {*}$here
      lappend rises [number [get_property $pin arrival_max_rise]]
      lappend falls [number [get_property $pin arrival_max_fall]]
      lappend clock_slews [number [get_property $pin slew_max]]
    } elseif {$direction eq "output"} {
      if {[get_property $pin clocks] ne ""} { lappend clock_outputs $pin }
      lappend lows [number [get_property $pin arrival_min_rise]] [number [get_property $pin arrival_min_fall]]
      lappend highs [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_max_fall]]
      lappend slews [number [get_property $pin slew_max]]
      foreach domain [get_property $pin clock_domains] { lappend domains [get_name $domain] }
    }
  }
  if {!$signal} continue
  incr count
  set clocks [lsort -unique $clocks]
  set domains [lsort -unique $domains]
  set clock_rise [lindex [span $rises] 0]
  set clock_fall [lindex [span $falls] 0]
  set clock_slew [lindex [span $clock_slews] 1]
  set low [lindex [span $lows] 0]
  set high [lindex [span $highs] 1]
  set slew [lindex [span $slews] 1]
  puts $output [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [expr {$clocks eq "" ? "-" : [join $clocks ,]}] $clock_rise $clock_fall $clock_slew $low $high $slew \
    [expr {$domains eq "" ? "-" : [join $domains ,]}]] \t]
}
close $output
puts "cells with signal pins: $count"

if {$mode eq "shift"} {
  # half of the flip-flops toggle at each scan_clk edge (SHIFT_TOGGLES); the other inputs hold, and the logic,
  # the clock tree and the memories take what propagates from the flip-flops
  set held {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_hk scan_clk} && ![string match scan_in* [get_name $port]]} {
      lappend held $port
    }
  }
  # SHIFT_TOGGLES 1.0 is the bound of a pattern that toggles every flip-flop at every edge,
  # and 0 leaves the clock alone
  set flop_toggles [expr {[info exists ::env(SHIFT_TOGGLES)] ? $::env(SHIFT_TOGGLES) : 0.5}]

  # the timer's activities ignore the case analysis, so a held port takes the duty of its
  # case value; at a duty of 0.5 on scan_en the root multiplexers pass half of scan_clk
  foreach port $held {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    set value [expr {$loads eq "" ? "X" : [sta::pin_sim_logic_value [lindex $loads 0]]}]
    set duty [dict get {0 0.0 1 1.0 X 0.5} $value]
    set_power_activity -input_ports $port -activity 0.0 -duty $duty
  }

  # every clock gate is open in shift, but the timer scales a gated clock by the duty of the
  # functional enable, so each output that carries scan_clk is given two transitions a cycle
  foreach pin $clock_outputs {
    set gate [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $gate ref_name]]} {
      set test [get_pins -quiet -of_objects $gate -filter "name == SCE"]
      if {$test eq "" || [sta::pin_sim_logic_value $test] ne "1"} {
        error "clock gate [get_full_name $gate] is not held open in shift"
      }
    }
  }
  set_power_activity -pins $clock_outputs -activity 2 -duty 0.5 -clock scan_clk
  puts "clock network outputs at two transitions a cycle: [llength $clock_outputs]"
  set_power_activity -input_ports [get_ports {scan_in[*]}] -activity $flop_toggles -duty 0.5 -clock scan_clk
  set flops [get_cells -quiet [all_registers -cells] -filter "ref_name !~ RM_IHPSG13_*"]
  set outputs [get_pins -of_objects $flops -filter "direction == output"]
  set_power_activity -pins $outputs -activity $flop_toggles -duty 0.5 -clock scan_clk
  puts "flip-flop outputs at $flop_toggles toggles a cycle: [llength $outputs]"
  # the analysis bounds each logic output to the flip-flops' rate (no glitches), so the table
  # gives the highest toggle rate of each cell's outputs, in toggles a scan_clk cycle
  set period [expr {[get_property [get_clocks scan_clk] period] * 1e-9}]
  set table [open $::env(POWER_OUTPUT) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\ttoggles"
  foreach inst [sta::network_leaf_instances] {
    set toggles 0.0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set toggles [expr {max($toggles, [lindex [get_property $pin activity] 0] * $period)}]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]] [format %.4f $toggles]] \t]
  }
  close $table
  report_power
}
