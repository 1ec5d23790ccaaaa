read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare kinds of the plan
set masters {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "kind"} {
    dict set masters [lindex $words 2] [lindex $words 3]
  }
}
close $handle

set input_pins {inverter {A} nand2 {A B} nor2 {A B} nand3 {A B C} nor3 {A B C} mux2 {A0 A1 S}}
set output_pin {inverter Y nand2 Y nor2 Y nand3 Y nor3 Y mux2 X}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc tie_net {net} {
  expr {$net ne "NULL" && [string match spare_*_tie_net_* [$net getName]]}
}

# a spare is free while its output is open and every input is on a tie net of its cluster
proc free_spare {inst kind} {
  global input_pins output_pin
  set output [$inst findITerm [dict get $output_pin $kind]]
  if {[$output getNet] ne "NULL"} {
    return 0
  }
  foreach pin [dict get $input_pins $kind] {
    if {![tie_net [[$inst findITerm $pin] getNet]]} {
      return 0
    }
  }
  return 1
}

# nearest free spare of a kind to the mean place of the cells that it will connect
proc nearest_spare {kind anchors} {
  global spine_spares masters
  set sum_x 0
  set sum_y 0
  foreach anchor $anchors {
    lassign [centre $anchor] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $anchors]}]
  set target_y [expr {$sum_y / [llength $anchors]}]
  set best NULL
  foreach inst $spine_spares {
    if {[[$inst getMaster] getName] ne [dict get $masters $kind] || ![free_spare $inst $kind]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind"
  }
  return $best
}

# the spine's spares, where the register file stands
set spine_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_spine_* [$inst getName]]} {
    lappend spine_spares $inst
  }
}

# changed nets: whole nets are routed again, branch nets keep their wires and gain a branch
set whole_nets {}
set branch_nets {}
set used {}

proc mark_whole {net} {
  global whole_nets branch_nets
  set branch_nets [lsearch -all -inline -not -exact $branch_nets [$net getName]]
  if {[lsearch -exact $whole_nets [$net getName]] < 0} {
    lappend whole_nets [$net getName]
  }
}

proc mark_branch {net} {
  global branch_nets whole_nets
  if {[lsearch -exact $branch_nets [$net getName]] < 0 && [lsearch -exact $whole_nets [$net getName]] < 0} {
    lappend branch_nets [$net getName]
  }
}

# one gate on a spare: its inputs are cut from their tie nets and joined to the given nets,
# and its output drives a new net
proc spare_gate {name kind inputs {loads {}}} {
  global block input_pins output_pin used dbu
  set nets {}
  set anchors $loads
  foreach input $inputs {
    set net [$block findNet $input]
    if {$net eq "NULL"} {
      error "no net $input"
    }
    lappend nets $net
    lappend anchors [driver_of $net]
  }
  set spare [nearest_spare $kind $anchors]
  $spare setDoNotTouch 0
  foreach pin [dict get $input_pins $kind] net $nets {
    set term [$spare findITerm $pin]
    set tie [$term getNet]
    $tie setDoNotTouch 0
    $term disconnect
    mark_whole $tie
    $term connect $net
    if {[string match revision_* [$net getName]]} {
      mark_whole $net
    } else {
      mark_branch $net
    }
  }
  set output [odb::dbNet_create $block $name]
  [$spare findITerm [dict get $output_pin $kind]] connect $output
  mark_whole $output
  set reach {}
  lassign [centre $spare] x y
  foreach anchor $anchors {
    lassign [centre $anchor] anchor_x anchor_y
    lappend reach [format %.1f [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]]
  }
  lappend used [list $name $kind [$spare getName] [[$spare getMaster] getName] $reach]
  return $spare
}

# revision decode
# hit is high in the PERFORM state of a read of 0x0009, the one address with bits 0 and 3
# set and every other bit clear; the file's own read enable (PERFORM, a read, no
# register-port reset and no score-table address) is the net that the and2 drives ahead of
# the enable inverter, and the read data register gets a 1 in bit 0 while hit is high
set address u_regs.u_file.access_address
set read_enable u_regs.u_file._0363_
set read_register {u_regs.u_file.file_read_data\[0\]$_DFFE_PP0P_}

spare_gate revision_zero_13_15 nor3 [list "$address\\\[13\\\]" "$address\\\[14\\\]" "$address\\\[15\\\]"]
spare_gate revision_zero_11_12 nor2 [list "$address\\\[11\\\]" "$address\\\[12\\\]"]
spare_gate revision_zero_9_10 nor2 [list "$address\\\[9\\\]" "$address\\\[10\\\]"]
spare_gate revision_zero_6_8 nor3 [list "$address\\\[6\\\]" "$address\\\[7\\\]" "$address\\\[8\\\]"]
spare_gate revision_zero_4_5 nor2 [list "$address\\\[4\\\]" "$address\\\[5\\\]"]
spare_gate revision_zero_1_2 nor2 [list "$address\\\[1\\\]" "$address\\\[2\\\]"]

spare_gate revision_upper_n nand3 {revision_zero_13_15 revision_zero_11_12 revision_zero_9_10}
spare_gate revision_middle_n nand2 {revision_zero_6_8 revision_zero_4_5}
spare_gate revision_lower_n nand3 [list revision_zero_1_2 "$address\\\[0\\\]" "$address\\\[3\\\]"]
spare_gate revision_address nor3 {revision_upper_n revision_middle_n revision_lower_n}
spare_gate revision_hit_n nand2 [list revision_address $read_enable]

# read data bit 0
# the register's old next state, inverted, and hit_n meet in a NAND, which passes the old
# next state while hit_n is high and gives a 1 while it is low; a spare tiehi would serve
# as the constant of a multiplexer too, but it has no connection in release 1.2, so it
# would count as a cell added to the netlist
set register [$block findInst $read_register]
set data_term [$register findITerm D]
set old_data [$data_term getNet]
spare_gate revision_old_data_n inverter [list [$old_data getName]] [list $register]
spare_gate revision_read_data nand2 {revision_old_data_n revision_hit_n} [list $register]
$data_term disconnect
$data_term connect [$block findNet revision_read_data]
mark_whole $old_data

# tie nets left without a load are removed, so that their tie cells stand open as before
foreach name $whole_nets {
  set net [$block findNet $name]
  if {[tie_net $net] && [llength [$net getITerms]] == 1} {
    set tie [lindex [$net getITerms] 0]
    [$tie getInst] setDoNotTouch 0
    $tie disconnect
    odb::dbNet_destroy $net
    set whole_nets [lsearch -all -inline -not -exact $whole_nets $name]
    lappend removed_nets $name
  }
}

# the wires of whole nets go; branch nets keep theirs
foreach name $whole_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set handle [open $::env(CHANGES) w]
foreach entry $used {
  puts $handle "gate [join $entry { }]"
}
foreach name $whole_nets {
  puts $handle "whole $name"
}
foreach name $branch_nets {
  puts $handle "branch $name"
}
if {[info exists removed_nets]} {
  foreach name $removed_nets {
    puts $handle "removed $name"
  }
}
close $handle

write_def $::env(PATCHED_DEF)
