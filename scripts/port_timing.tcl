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

# func mode on the routed database, with the model's parasitics
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

set table [open $::env(OUTPUT) w]
set data [open $::env(OUTPUT_TCL) w]
puts $table "corner $corner"
puts $data "set input_bounds {}"
puts $data "set output_bounds {}"

# reference registers of the port budgets
# the constraints count each budget from one register's clock pin, as written out here
set constraints $::env(OUTPUT_TCL).sdc
write_sdc $constraints
set references {}
set file [open $constraints]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line \
      -> direction clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$clock counts port budgets from two registers, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
}
close $file
dict for {clock name} $references {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $table "reference $clock $late $early"
  puts $data "set reference($clock,late) $late"
  puts $data "set reference($clock,early) $early"
}

# slack of each port
# as constrained, then without the credit for the clock path that a port register shares with
# its reference register, and then without clock uncertainty too; the model carries neither,
# since it has no clock tree outside and one clock pin for clk_core and both divided clocks
set data_inputs [all_inputs -no_clocks]
set ports {}
foreach port [all_inputs] {
  lappend ports $port [expr {$port in $data_inputs ? "in" : "clock"}]
}
foreach port [all_outputs] {
  lappend ports $port out
}
proc measure {ports name} {
  upvar $name slack
  foreach {port direction} $ports {
    lappend slack($port) [get_property $port slack_max] [get_property $port slack_min]
  }
}
measure $ports slack
sta::set_crpr_enabled 0
measure $ports slack
set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty 0 -from $from -to $to
  }
}
measure $ports slack
foreach {port direction} $ports {
  puts $table "port [get_full_name $port] $direction [join $slack($port)]"
}

# bounds without clock latency
# the model's arcs count from its clock pins and so hold the clock latency of the register at
# the far end of such a bound, whose clock arrival is written out for the top
set model_clocks {clk_core {clk_core clk_div2 clk_div4} clk_hk clk_hk}
foreach port $data_inputs {
  foreach {model_clock clocks} $model_clocks {
    foreach end [find_timing_paths -from $port -to [get_clocks $clocks] -path_delay max -group_path_count 1] {
      if {[$end is_path_delay] && [$end target_clk_delay] == 0} {
        set register [get_pins -of_objects [[get_property $end endpoint] instance] -filter "is_register_clock == 1"]
        set arrival [get_property $register arrival_min_rise]
        puts $table "bound [get_full_name $port] $model_clock $arrival"
        puts $data "dict set input_bounds [get_full_name $port] $model_clock $arrival"
      }
    }
  }
}
foreach port [all_outputs] {
  foreach {model_clock clocks} $model_clocks {
    foreach end [find_timing_paths -from [get_clocks $clocks] -to $port -path_delay max -group_path_count 1] {
      if {[$end is_path_delay] && [$end source_clk_latency] == 0} {
        set register [get_pins -of_objects [[get_property $end startpoint] instance] -filter "is_register_clock == 1"]
        set arrival [get_property $register arrival_max_rise]
        puts $table "bound [get_full_name $port] $model_clock $arrival"
        puts $data "dict set output_bounds [get_full_name $port] $model_clock $arrival"
      }
    }
  }
}
close $table
close $data
