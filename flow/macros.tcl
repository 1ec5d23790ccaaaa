source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# memories
# each lane memory belongs to its lane's instance, the two spine memories are found by master
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  foreach entry $plan_macros {
    lassign $entry kind key orientation x y
    if {($kind eq "unit" && [string first "$key." $plain] == 0) || ($kind eq "master" && [$master getName] eq $key)} {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      incr placed
      break
    }
  }
}
if {$placed != [llength $plan_macros]} {
  utl::error FLW 701 "placed $placed memories, and the plan has [llength $plan_macros]"
}
