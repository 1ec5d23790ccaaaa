# via resistance
# the flow's wire settings leave the cut layers at a tenth of the technology LEF's values,
# so extraction takes the LEF's values again
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    LAYER { set layer [lindex $fields 1]; set cut 0 }
    TYPE { set cut [expr {[lindex $fields 1] eq "CUT"}] }
    END { set cut 0 }
    RESISTANCE {
      if {$cut && [$tech findLayer $layer] ne "NULL"} {
        [$tech findLayer $layer] setResistance [lindex $fields 1]
        puts "via resistance $layer [lindex $fields 1] ohm"
      }
    }
  }
}
close $lef
