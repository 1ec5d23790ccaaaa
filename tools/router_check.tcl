# routed layout, from the database or from a DEF with the kit's LEF
if {[info exists ::env(DEF)]} {
  foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
  set layout $::env(DEF)
} else {
  read_db $::env(DATABASE)
  set layout $::env(DATABASE)
}

set report {}
set unread {}

# rule check
# the count in the log must match the entries of the report file, each a type line with
# its sources and box
set drc_file $::env(ROUTE_DRC_REPORT)
file delete -force $drc_file
with_output_to_variable route_log {
  detailed_route -check_only -output_drc $drc_file
}
set logged {}
foreach line [split $route_log \n] {
  if {[regexp {\[INFO DRT-0199\]\s+Number of violations = (\d+)\.} $line -> count]} {
    lappend logged $count
  }
}
if {[llength $logged] != 1} {
  lappend unread "router log: [llength $logged] violation counts, one expected"
}

set types {}
set entries 0
if {![file exists $drc_file]} {
  if {$logged ne "0"} {
    lappend unread "router report $drc_file not written"
  }
} else {
  set channel [open $drc_file]
  set expect type
  while {[gets $channel line] >= 0} {
    if {$expect eq "type" && [regexp {^violation type: (.+)$} $line -> type]} {
      dict incr types $type
      incr entries
      set expect srcs
    } elseif {$expect eq "srcs" && [regexp {^\tsrcs:} $line]} {
      set expect bbox
    } elseif {$expect eq "bbox" && [regexp {^\tbbox = \(\s*[-\d.]+,\s*[-\d.]+\s*\) - \(\s*[-\d.]+,\s*[-\d.]+\s*\) on Layer \S+$} $line]} {
      set expect type
    } else {
      lappend unread "router report: $line"
    }
  }
  close $channel
  if {$expect ne "type"} {
    lappend unread "router report: last entry cut off"
  }
}
if {[llength $logged] == 1 && $entries != [lindex $logged 0]} {
  lappend unread "router report: $entries entries, the log counts [lindex $logged 0]"
}

lappend report "layout: $layout"
set line "router violations: $entries"
if {$entries > 0} {
  set by_type {}
  dict for {type count} $types {
    lappend by_type "$count $type"
  }
  append line " ([join $by_type {, }])"
}
lappend report $line

# wiring check
# every fault line names its kind, net, layer and place
with_output_to_variable wiring_log {
  set faults [check_wiring -verbose]
}
puts "wiring faults: $faults"
set kinds {Loop rings Tie joints Open opens DeadEnd {dead ends}}
set found [dict create Loop 0 Tie 0 Open 0 DeadEnd 0]
set listed {}
set summary {}
foreach line [split $wiring_log \n] {
  if {[regexp {^(\S+) \S+ \S+ \([-\d.]+, [-\d.]+\)$} $line -> kind] && [dict exists $found $kind]} {
    dict incr found $kind
    lappend listed $line
  } elseif {[regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults\.$} $line -> count]} {
    lappend summary $count
  } elseif {$line eq "" || [string match {\[INFO LPN-0001\] check_wiring:*} $line]} {
    continue
  } else {
    lappend unread "wiring check: $line"
  }
}
set total [tcl::mathop::+ {*}[dict values $found]]
if {$summary ne $faults || $total != $faults} {
  lappend unread "wiring check: $total fault lines, the check counts $faults and reports $summary"
}

lappend report "wiring faults: $faults"
foreach {kind name} $kinds {
  lappend report [format "  %-10s %d (%s)" $name: [dict get $found $kind] $kind]
}
lappend report {*}$listed

# verdict
foreach line $unread {
  lappend report "not read: $line"
}
if {[llength $unread] > 0 || $entries > 0 || $faults > 0} {
  lappend report "router check: FAIL"
} else {
  lappend report "router check: PASS"
}
set channel [open $::env(OUTPUT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[lindex $report end] ne "router check: PASS"} {
  exit 1
}
