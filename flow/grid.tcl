# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 straps lie halfway between two rails, so the rail vias to TopMetal1 pass beside them
# the block pins are the TopMetal1 straps, and TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 60.48 -offset 32.13
# a TopMetal1 strap of each net every 37.8 um feeds every rail within 19 um of its stack.
# the rail stacks keep six cuts a layer: with eight, the strap's full width, the global route
# kept a track of overflow on Metal2 east of the score table, and with four the rail ends
# beside the lane memories drooped 30 mV
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 37.8 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grids
# the memories bring their supplies up as Metal4 columns, so Metal5 straps cross them and
# join the columns to the TopMetal1 straps above
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.0

# lanes 1, 3, 5 and 7 have a TopMetal1 strap across or just past one side (x 817 and 2594),
# so their grids reach 5 um to the sides and take it in whole; at 2 um the core Metal5 straps
# ended under it in slivers too narrow for a via. the other memories keep 2 um, because a
# wider halo takes in straps that stand clear of them and cuts their core ties
define_pdn_grid -name memories_wide -voltage_domains CORE -macro -halo {5 2} \
  -instances {{g_lane\\\[[1357]\\\]\.u_lane\.u_state_memory\.u_macro$}}

foreach grid {memories memories_wide} {
  add_pdn_stripe -grid $grid -layer Metal5 -width 1.8 -pitch 15.12 -offset 9.45
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
