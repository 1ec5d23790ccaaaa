set platform $::env(PLATFORM_DIR)
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# both corners in one session
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $memory_views/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $memory_views/${memory}_fast_1p32V_m55C.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# reference registers
# each port budget counts from the clock arrival at a register near the mean arrival of its
# clock, which sign-off's at_mean_arrival picks at both corners. The hand-off copy names
# that register, so it reads without sign-off's procedures.
set input [open $::env(SDC)]
set text [read $input]
close $input
set resolved {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
  if {[dict exists $resolved $call]} {
    continue
  }
  set words {}
  foreach {option value} [at_mean_arrival $clock] {
    if {$option eq "-reference_pin"} {
      lappend words -reference_pin "\[get_pins \{[get_full_name $value]\}\]"
      utl::info FLW 921 "$clock: reference pin [get_full_name $value]"
    } else {
      lappend words $option $value
    }
  }
  if {"-reference_pin" ni $words} {
    utl::error FLW 922 "no reference pin for $clock, so its port budgets would count from the ideal clock"
  }
  dict set resolved $call "\[list [join $words]\]"
}
if {![dict size $resolved]} {
  utl::error FLW 923 "$::env(SDC) has no at_mean_arrival call"
}

set procedures {source /opt/signoff/sdc.tcl}
if {[string first $procedures $text] < 0} {
  utl::error FLW 924 "$::env(SDC) does not source sign-off's SDC procedures as expected"
}
set note "# port delays count from the clock arrival at the register that -reference_pin names,\n"
append note "# one near the mean arrival of its clock on the routed block at both corners"
set text [string map [list $procedures $note] $text]
set text [string map $resolved $text]
if {[regexp {at_mean_arrival|/opt/signoff} $text]} {
  utl::error FLW 925 "the hand-off copy of $::env(SDC) still needs sign-off's SDC procedures"
}

# environment
# the hand-off copy holds the values that this session reads from the environment (clk_core's
# period of the speed grade), so it reads without them
set values {}
foreach {read name} [regexp -all -inline {\$::env\((\w+)\)} $text] {
  if {![info exists ::env($name)]} {
    utl::error FLW 926 "$::env(SDC) reads $name from the environment, where it is not set"
  }
  dict set values $name $::env($name)
}
set grade ""
dict for {name value} $values {
  regsub -all [format {if \{!\[info exists ::env\(%s\)\]\} \{[^{}]*\}\n} $name] $text {} text
  set text [string map [list "\$::env($name)" $value] $text]
  append grade " with $name=$value"
  utl::info FLW 927 "$name written in as $value"
}
if {[string first ::env $text] >= 0} {
  utl::error FLW 928 "the hand-off copy of $::env(SDC) still reads the environment"
}

set output [open $::env(OUTPUT) w]
puts $output "# [file tail $::env(SDC)] as the block is signed off$grade, written by scripts/handoff_sdc.tcl (make views)"
puts -nonewline $output $text
puts $output "\n# built clock tree"
puts $output {set_propagated_clock [all_clocks]}
close $output
