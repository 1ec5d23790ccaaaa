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

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics as far as the stage has them
set stage [file rootname [file tail $::env(DATABASE)]]
if {[string match 6_* $stage] || [string match 5_2* $stage] || [string match 5_3* $stage] || [string match 5_r* $stage]} {
  source scripts/cut_resistance.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUTPUT_SPEF)
  read_spef $::env(OUTPUT_SPEF)
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# every endpoint below the slack bound, with its worst path
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set bound $::env(SLACK_BOUND)
set output [open $::env(OUTPUT) w]
puts $output "stage $stage corner $corner delay $delay bound $bound"
foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $bound] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [expr {[get_property $start is_port] ? "port:[get_full_name $start]" : [get_full_name $start]}]
  set end_name [expr {[get_property $end is_port] ? "port:[get_full_name $end]" : [get_full_name $end]}]
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  set levels [llength [get_property $path points]]
  puts $output [format "%.3f %s %s %s %s %d" [get_property $path slack] $start_clock $end_clock $start_name $end_name $levels]
}
close $output

# recovery (slow) or removal (fast) of the reset pins, by domain, with the lanes apart
if {[info exists ::env(RECOVERY_OUTPUT)]} {
  set output [open $::env(RECOVERY_OUTPUT) w]
  puts $output "stage $stage corner $corner delay $delay"
  # registers of the divided clocks also count as clk_core's, so they are taken out there
  set divided [dict create]
  foreach register [all_registers -clock {clk_div2 clk_div4}] {
    dict set divided [get_full_name $register] 1
  }
  foreach clock {clk_core clk_div2 clk_div4 clk_hk} {
    set registers [all_registers -clock $clock]
    if {$clock eq "clk_core"} {
      set registers [lmap register $registers {
        expr {[dict exists $divided [get_full_name $register]] ? [continue] : $register}
      }]
    }
    foreach part {lanes spine} {
      set pattern [expr {$part eq "lanes" ? "g_lane*" : "*"}]
      set pins {}
      foreach pin [get_pins -quiet -of_objects $registers -filter "name == RESET_B"] {
        set name [get_full_name $pin]
        if {($part eq "lanes") == [string match g_lane* $name]} {
          lappend pins $pin
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $output [format "%s %s %d pins no path" $clock $part [llength $pins]]
        continue
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set depth 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          incr depth
        }
      }
      puts $output [format "%s %s %d pins slack %.3f cells %d %s -> %s" $clock $part [llength $pins] \
        [get_property $path slack] $depth $start $end]
    }
  }
  close $output
}
