foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# changed nets and used spares
set whole_nets {}
set branch_nets {}
set used {}
set handle [open $::env(CHANGES)]
foreach line [split [read $handle] "\n"] {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    gate { lappend used [lindex $words 3] }
    whole { lappend whole_nets [lindex $words 1] }
    branch { lappend branch_nets [lindex $words 1] }
  }
}
close $handle

# held wires
# every other net is made special, with its wires as special shapes, so that the router
# neither moves nor crosses them; a branch net keeps its own wires in the same way and is
# left with its driver and the new loads, so that only the branch is routed
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]

proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  [$via getTopLayer] getRoutingLevel
}

# the shapes above the top layer of a branch net go to a special net of their own, since
# the router leaves a net with special shapes there unrouted
proc hold_wires {net {upper_net ""}} {
  global top_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set held [odb::dbSWire_create $net ROUTED]
  set upper $held
  if {$upper_net ne ""} {
    set upper [odb::dbSWire_create $upper_net ROUTED]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    set target $held
    if {[shape_level $shape] > $top_level} {
      set target $upper
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $target $via $x $y NONE
    } else {
      odb::dbSBox_create $target [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [lsearch -exact $whole_nets $name] >= 0} {
    continue
  }
  if {[lsearch -exact $branch_nets $name] >= 0} {
    set upper_net [odb::dbNet_create $block held_upper_$name]
    $upper_net setSpecial
    $upper_net setSigType SIGNAL
    incr held_shapes [hold_wires $net $upper_net]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && [lsearch -exact $used [[$term getInst] getName]] < 0} {
        $term disconnect
      }
    }
    continue
  }
  set count [hold_wires $net]
  if {$count > 0} {
    $net setSpecial
    incr held_nets
    incr held_shapes $count
  }
}
puts "held $held_nets nets with $held_shapes shapes, routing [llength $whole_nets] whole nets and [llength $branch_nets] branches"

# routing on the lower layers alone
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -congestion_report_file $::env(CONGESTION_REPORT) -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
check_antennas -report_file $::env(ANTENNA_REPORT)

# only the new wires are written
foreach net [$block getNets] {
  foreach held [$net getSWires] {
    if {[$net getSigType] ni {POWER GROUND}} {
      odb::dbSWire_destroy $held
    }
  }
}
write_def $::env(ROUTED_DEF)
