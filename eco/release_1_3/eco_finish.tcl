foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# spares that stay free, and their tie cells and nets, are dont_touch again, as in the
# start database; the layout text keeps no such mark
set free 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set open 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match spare_*_tie_net_* [[$term getNet] getName]]} {
      set open 0
    }
  }
  if {$open} {
    $inst setDoNotTouch 1
    incr free
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells and ties left free: $free"

# router check of the whole layout
source $::env(ROUTER_CHECK)
check_antennas -report_file $::env(ANTENNA_REPORT)

write_db $::env(OUTPUT)
