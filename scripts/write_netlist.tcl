read_db $::env(DATABASE)
set block [ord::get_db_block]

# cells without logic
# fill, decap and tap cells carry no function, so they stay out of the netlist
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [lsearch -glob {CORE_SPACER CORE_WELLTAP ENDCAP*} [$master getType]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST)

# copy without the named outputs
# the scan outputs have no counterpart in the RTL's functional view, so the equivalence
# copy leaves them out and the buffers that drove them end unread
if {[info exists ::env(REMOVE_PORTS)] && [info exists ::env(TRIMMED_NETLIST)]} {
  set removed 0
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
        break
      }
    }
  }
  if {$removed == 0} {
    utl::error FLW 901 "no port matches $::env(REMOVE_PORTS)"
  }
  utl::info FLW 902 "$removed ports left out of $::env(TRIMMED_NETLIST)"
  write_verilog $::env(TRIMMED_NETLIST)
}
