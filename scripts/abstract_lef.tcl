read_db $::env(DATABASE)
set block [ord::get_db_block]

# antenna areas of the signal pins
set gate_area {}
set diffusion_area {}
set pin_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate [expr {$gate + [lindex $entry 0]}]
      }
    }
    foreach entry [$mterm getDiffArea] {
      set diffusion [expr {$diffusion + [lindex $entry 0]}]
    }
  }
  dict set gate_area $name $gate
  dict set diffusion_area $name $diffusion
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    utl::error FLW 911 "pin $name has shapes on [llength $layers] layers"
  }
  dict set pin_layer $name $layers
}

# abstract
# every layer that the block uses is blocked over the whole die, which leaves TopMetal2 to the chip
set raw $::env(LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# antenna lines
# the areas above replace those of the abstract writer, whose partial metal and cut areas and
# ratios stay as written
set input [open $raw]
set output [open $::env(LEF) w]
puts $output "# abstract of mulloway_acq, written by scripts/abstract_lef.tcl (make views) from the final database"
puts $output "# the antenna gate area of a signal pin is the sum over the cell and memory inputs on its net inside"
puts $output "# the block, and its diffusion area the sum over the drivers and antenna diodes there, from their LEF"
set pin ""
set written 0
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set keyword [lindex $fields 0]
  if {[string match "#*" $keyword]} {
    continue
  }
  if {$keyword eq "PIN" && [dict exists $gate_area [lindex $fields 1]]} {
    set pin [lindex $fields 1]
    set layer [dict get $pin_layer $pin]
    set gate_line [format "    ANTENNAGATEAREA %.5f LAYER %s ;" [dict get $gate_area $pin] $layer]
    set diffusion_line [format "    ANTENNADIFFAREA %.5f LAYER %s ;" [dict get $diffusion_area $pin] $layer]
    set gate_due [expr {[dict get $gate_area $pin] > 0}]
    set diffusion_due [expr {[dict get $diffusion_area $pin] > 0}]
    puts $output $line
    continue
  }
  if {$pin ne ""} {
    switch -- $keyword {
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        continue
      }
      ANTENNAMODEL {
        if {$diffusion_due} {
          puts $output $diffusion_line
          set diffusion_due 0
        }
        puts $output $line
        if {$gate_due} {
          puts $output $gate_line
          set gate_due 0
        }
        continue
      }
      PORT {
        if {$diffusion_due} {
          puts $output $diffusion_line
        }
        if {$gate_due} {
          puts $output "    ANTENNAMODEL OXIDE1 ;"
          puts $output $gate_line
        }
        set pin ""
        incr written
      }
    }
  }
  puts $output $line
}
close $input
close $output
file delete $raw

if {$written != [dict size $gate_area]} {
  utl::error FLW 912 "antenna areas written for $written of [dict size $gate_area] signal pins"
}
utl::info FLW 913 "antenna areas written for $written signal pins"
