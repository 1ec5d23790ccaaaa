set platform $::env(PLATFORM_DIR)

# the block as one cell of its model, and the cells that drive its pins
if {$::env(CORNER) eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
}
read_liberty $::env(MODEL)
read_verilog $::env(NETLIST)
link_design model_top

# port budgets against the block's reference registers
source $::env(BLOCK_DATA)
read_sdc $::env(SDC)
set_propagated_clock [get_clocks {clk_core clk_hk}]

# the block's bounds without clock latency
# they hold the reset inputs and the paths between clk_hk and the core clocks to one clk_core
# period; the model's arcs hold the latency from its clock pin to the register at the far
# end, which is the block's clock arrival there less the arrival at the model's pin
set core_period [get_property [get_clocks clk_core] period]
dict for {port bounds} $input_bounds {
  dict for {clock arrival} $bounds {
    set latency [expr {$arrival - [get_property [get_pins u_block/$clock] arrival_min_rise]}]
    set_max_delay -ignore_clock_latency [expr {$core_period - $latency}] -from [get_ports $port] -to [get_clocks $clock]
  }
}
dict for {port bounds} $output_bounds {
  dict for {clock arrival} $bounds {
    set latency [expr {$arrival - [get_property [get_pins u_block/$clock] arrival_max_rise]}]
    set_max_delay -ignore_clock_latency [expr {$core_period + $latency}] -from [get_clocks $clock] -to [get_ports $port]
  }
}

# slack of each port, as constrained and without clock uncertainty
set ports {}
foreach port [all_inputs] {
  lappend ports $port in
}
foreach port [all_outputs] {
  lappend ports $port out
}
foreach {port direction} $ports {
  set slack($port) [list [get_property $port slack_max] [get_property $port slack_min]]
}
set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty 0 -from $from -to $to
  }
}
set table [open $::env(OUTPUT) w]
puts $table "corner $::env(CORNER)"
foreach {port direction} $ports {
  puts $table "port [get_full_name $port] $direction [join $slack($port)] [get_property $port slack_max] [get_property $port slack_min]"
}
close $table
