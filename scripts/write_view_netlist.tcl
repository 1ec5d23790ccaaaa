read_db $::env(DATABASE)

# fill cells
# they hold no devices and touch only the rails, so neither netlist lists them. Antenna
# diodes and decap cells stay, because they hold devices, although the placer counts decap
# cells as fill too.
set fill $::env(FILL_CELLS)

if {$::env(SUPPLIES)} {
  write_verilog -include_pwr_gnd -remove_cells $fill $::env(NETLIST)
} else {
  write_verilog -remove_cells $fill $::env(NETLIST)
}
