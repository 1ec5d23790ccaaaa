# reset release trees
# each release net (the spine's common release, the eight lane releases and the clk_hk
# side's) gets a tree of buffers by recursive bisection of its loads' places, at most
# eight loads a buffer and the same number of buffers to every load; the tree is then held,
# because the timing repairs otherwise string the release through chains of their own
# buffers (34 on release 1.2's worst path into a lane)
# the procedures read these, and a hook runs inside a procedure
set ::release_fanout 8
set ::release_leaf_cell sg13g2_buf_4
set ::release_trunk_cell sg13g2_buf_8
set ::release_dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc release_is_buffer {cell} {
  return [string match sg13g2_buf_* [get_property $cell ref_name]]
}

proc release_place {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {[$box xCenter] / double($::release_dbu)}] [expr {[$box yCenter] / double($::release_dbu)}]]
}

# the driver behind the buffers of a reset pin, and the buffers on the way
proc release_source {pin} {
  set buffers {}
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      # a port, whose own buffers stay
      return [list "" {}]
    }
    set cell [get_cells -of_objects $driver]
    if {![release_is_buffer $cell]} {
      return [list $driver $buffers]
    }
    lappend buffers $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# loads of a net, once the repairs' buffers are gone; a buffer that synthesis put on a
# release net for its logic loads is a load of its own, since the tree's buffers can only
# take pins of the net itself
proc release_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# groups of at most the fanout, split at the median of the longer side
proc release_bisect {items} {
  if {[llength $items] <= $::release_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [release_bisect [lrange $sorted 0 [expr {$half - 1}]]] [release_bisect [lrange $sorted $half end]]]
}

proc release_tree {name driver} {
  set net [get_nets -of_objects $driver]
  set items [lmap pin [release_loads $net] {list $pin {*}[release_place $pin]}]
  set loads [llength $items]
  set level 0
  set buffers 0
  while {[llength $items] > $::release_fanout} {
    incr level
    set cell [expr {$level == 1 ? $::release_leaf_cell : $::release_trunk_cell}]
    set next {}
    set group 0
    foreach cluster [release_bisect $items] {
      set pins [lmap item $cluster {lindex $item 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
      set tag ${name}_${level}_$group
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name release_$tag -net_name release_$tag]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      lappend next [list $input $x $y]
      incr group
      incr buffers
    }
    set items $next
  }
  return [list $loads $level $buffers]
}

# sources of every reset pin
set release_sources [dict create]
set release_repair {}
foreach pin [get_pins -of_objects [all_registers] -filter "name == RESET_B"] {
  lassign [release_source $pin] driver buffers
  lappend release_repair {*}$buffers
  if {$driver ne ""} {
    dict lappend release_sources [get_full_name $driver] $pin
  }
}

# the repairs' buffers go first, then each source with more loads than the fanout gets its tree,
# and the others are held as they stand; the loads count every pin of the net, since the
# phase counter's reset also drives the divider enables (nine loads, seven of them resets)
set release_unique [dict create]
foreach cell $release_repair {
  dict set release_unique [get_full_name $cell] $cell
}
if {[dict size $release_unique] > 0} {
  remove_buffers [dict values $release_unique]
}
utl::info FLW 781 "release trees: [dict size $release_unique] repair buffers removed"

set release_count 0
dict for {source pins} $release_sources {
  set driver [get_pins $source]
  set loads [llength [release_loads [get_nets -of_objects $driver]]]
  if {$loads <= $::release_fanout} {
    # a net of a few loads is held as it stands
    [sta::sta_to_db_net [get_nets -of_objects $driver]] setDoNotTouch 1
    utl::info FLW 783 "release net from $source: $loads loads, held without a tree"
    continue
  }
  lassign [release_tree $release_count $driver] loads levels buffers
  utl::info FLW 782 [format "release tree %d from %s: %d loads, %d levels, %d buffers" $release_count $source $loads \
    $levels $buffers]

  # the tree is held through placement repair, the clock tree and routing repairs
  set nets [list [get_nets -of_objects $driver]]
  set cells {}
  set frontier $nets
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[release_is_buffer $cell]} {
        lappend cells $cell
        set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        lappend nets $output
        lappend frontier $output
      }
    }
  }
  foreach net $nets {
    [sta::sta_to_db_net $net] setDoNotTouch 1
  }
  foreach cell $cells {
    [sta::sta_to_db_inst $cell] setDoNotTouch 1
  }
  incr release_count
}
