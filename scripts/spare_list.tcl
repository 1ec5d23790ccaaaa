read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells and their cluster ties, for metal-only fixes
set output [open $::env(OUTPUT) w]
puts $output "# spare cells of mulloway_acq, written by scripts/spare_list.tcl from the routed database"
puts $output "# location: lower left corner of the cell, um from the die's lower left corner"
puts $output "# use: free, tie for a cluster's tie cell, or the net that a used spare's output drives"
puts $output [format "%-36s %-16s %10s %10s %-6s %-7s %-10s %s" instance cell x y orient region dont_touch use]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
set listed 0
set used 0
foreach entry [lsort -index 0 $spares] {
  lassign $entry name inst
  regexp {^spare_([a-z]+[0-9]*)_} $name -> region
  lassign [$inst getLocation] x y

  # a spare whose outputs are all open is free; a flop may drive from both of its outputs
  set driven {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend driven [[$term getNet] getName]
    }
  }
  if {[regexp {_tie_[0-9]+$} $name]} {
    set use tie
  } elseif {[llength $driven]} {
    set use [join [lsort $driven] ,]
    incr used
  } else {
    set use free
  }

  puts $output [format "%-36s %-16s %10.3f %10.3f %-6s %-7s %-10s %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $region \
    [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $use]
  incr listed
}
close $output
if {!$listed} {
  utl::error FLW 951 "the database holds no spare cell"
}
utl::info FLW 952 "$listed spare cells and ties listed, $used of them used"
