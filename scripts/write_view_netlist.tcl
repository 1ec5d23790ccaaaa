read_db $::env(DATABASE)

# fill cells
# they hold no devices and touch only the rails, so neither netlist lists them. Antenna
# diodes stay, because they load their nets and hold devices.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller]} {
      lappend fill [$master getName]
    }
  }
}

if {$::env(SUPPLIES)} {
  write_verilog -include_pwr_gnd -remove_cells $fill $::env(NETLIST)
} else {
  write_verilog -remove_cells $fill $::env(NETLIST)
}
