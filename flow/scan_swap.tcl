set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# every flop but a synchronizer's first stage takes its scan twin with SCE on scan_en
# SCD holds the flop's own Q until the chains are stitched by location, so shift keeps
# every register and the Q load of the chain is there from the start
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
set first_stages 0
foreach inst $flops {
  set name [$inst getName]
  if {[string match *first_stage* $name]} {
    incr first_stages
    continue
  }
  set scan_master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
utl::info FLW 711 "scan swap: $swapped flops take a scan twin, $first_stages synchronizer first stages stay plain"
