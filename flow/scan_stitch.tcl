set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set band 60.0
set dbu [$block getDbUnitsPerMicron]

# scan flops by shift clock
# the clk_hk registers shift on the other root multiplexer, so they go last in one chain,
# behind a lockup latch
set hk_flops {}
foreach pin [all_registers -clock clk_hk -clock_pins] {
  dict set hk_flops [string map {\\ {}} [get_full_name [$pin instance]]] 1
}
set core_flops {}
set hk_chain {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [expr {int($y / ($band * $dbu))}] $x $inst]
  if {[dict exists $hk_flops [string map {\\ {}} [$inst getName]]]} {
    lappend hk_chain $entry
  } else {
    lappend core_flops $entry
  }
}

# serpentine order over bands of rows, west to east and back
proc serpentine {entries} {
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lassign $entry row x inst
    dict lappend order $row [list $x $inst]
  }
  set flops {}
  dict for {row members} $order {
    if {$row % 2} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend flops [lindex $member 1]
    }
  }
  return $flops
}
set core_order [serpentine $core_flops]
set hk_order [serpentine $hk_chain]

# chain lengths
# the last chain carries the clk_hk registers and is shorter by as many core registers
set total [expr {[llength $core_order] + [llength $hk_order]}]
set lengths {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {round(double($total) * ($chain + 1) / $chains)}]
  lappend lengths [expr {$end - $start}]
  set start $end
}

# cells for the lockup latch and its reset tie
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# stitching
set next 0
set report {}
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $chains - 1} {
    set members [lrange $core_order $next end]
  } else {
    set members [lrange $core_order $next [expr {$next + $length - 1}]]
    incr next $length
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  if {$chain == $chains - 1} {
    lappend members {*}$hk_order
  }
  set last_clock NULL
  set last_flop NULL
  foreach flop $members {
    if {$last_flop ne "NULL" && $flop eq [lindex $hk_order 0]} {
      # a latch open while the core clock is low holds the last core bit over the skew
      # between the two shift roots
      set latch [odb::dbInst_create $block $latch_master scan_lockup]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_release]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect $last_clock
      set net [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$last_flop getLocation]
      $latch setPlacementStatus PLACED
      $tie setLocation {*}[$last_flop getLocation]
      $tie setPlacementStatus PLACED
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
    set last_clock [[$flop findITerm CLK] getNet]
    set last_flop $flop
  }

  # the scan output leaves its tie cell for the last flop of the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  lappend report [llength $members]
  lappend listing [lmap flop $members {string map {\\ {}} [$flop getName]}]
}

# the lockup latch and its tie cell are new since the grid was built
global_connect

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach members $listing {
  puts $file $members
}
close $file
utl::info FLW 741 "scan chains of $report registers, the last ending in [llength $hk_order] clk_hk registers behind a lockup latch"
