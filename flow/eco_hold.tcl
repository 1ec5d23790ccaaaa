set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# corners
# shift runs at both corners. func runs at the fast corner alone, with the technology LEF's
# cut resistances, as the sign-off times it: with both corners in one session a divided clock
# takes the slow corner's latency up to its gate at the fast corner too, which hid a 15 ps
# hold miss from clk_div2 into clk_div4
set corners $::env(ECO_CORNERS)
set library_names {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set memory_suffixes {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/[dict get $library_names $corner].lib
  foreach memory $memories {
    read_liberty -corner $corner $memory_views/${memory}_[dict get $memory_suffixes $corner].lib
  }
}

read_db $::env(INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
source $::env(FASTROUTE_TCL)

# extracted wires
proc extract {} {
  set spef $::env(OUTPUT_SPEF)
  if {$::env(ECO_LEF_CUTS)} {
    source scripts/cut_resistance.tcl
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# one mode a run
# the flow repairs hold in func alone and on the global route's parasitics. In shift the paths
# between clk_hk and the core clocks, which func does not check, run on scan_clk through both
# trees, and in func the routed wires can still move a path below the margin
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract
puts [format "before: $mode hold wns %.3f ns, tns %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end

# repair
set margin $::env(ECO_HOLD_MARGIN)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
# fill cells only: the decap cells are spacers to the placer as well, and stay
proc decap_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set decap [decap_count $block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning

# new cells only
# the routed cells stay where they are, and only the hold buffers are legalized among them
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# rewire what changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
utl::info FLW 771 [format "hold repair: %d new cells, %d nets rewired" $added [dict size $changed]]
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[decap_count $block] != $decap} {
  utl::error FLW 772 "hold repair: [decap_count $block] decap cells left of $decap"
}
utl::info FLW 773 "hold repair: all $decap decap cells kept"

# result
# the database is written ahead of the extraction, which drops the router's patches
write_db $::env(OUTPUT)
extract
puts [format "after: $mode hold wns %.3f ns, tns %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
