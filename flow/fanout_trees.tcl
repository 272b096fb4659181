# ------------------------------------------------------------------------------
# fanout_trees.tcl
# Buffer trees of the scan enable and the core reset
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Globals, because the flow sources this file inside a procedure
set ::galah_tree_max_loads    $::env(FANOUT_TREE_MAX_LOADS)
set ::galah_tree_leaf_master  [[ord::get_db] findMaster $::env(FANOUT_TREE_LEAF_BUFFER)]
set ::galah_tree_trunk_master [[ord::get_db] findMaster $::env(FANOUT_TREE_TRUNK_BUFFER)]

proc ::galah_item_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split along the longer side into parts of at most the limit, sized so that
# every part but one is nearly full
proc ::galah_tree_split {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [lindex $item 1] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $items]
  set parts [expr {($count + $limit - 1) / $limit}]
  set first [expr {$count * ($parts / 2) / $parts}]
  return [concat [::galah_tree_split [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [::galah_tree_split [lrange $sorted $first end] $limit]]
}

# Every load below a net, through any buffers that synthesis, port buffering
# or an earlier repair left on it, is taken off, and those buffers removed.
# A new tree of leaf and trunk buffers is grown from the loads up to a root
# buffer at the given point.
proc ::galah_build_tree {root_net root_x root_y prefix} {
  set block [ord::get_db_block]
  set loads {}
  set old_buffers {}
  set old_nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        lappend old_buffers $inst
        if {$output ne "NULL"} {
          lappend old_nets $output
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  set items {}
  foreach iterm $loads {
    lappend items [list $iterm [::galah_item_centre $iterm]]
  }

  set level 0
  set created 0
  while {[llength $items] > $::galah_tree_max_loads} {
    set master [expr {$level == 0 ? $::galah_tree_leaf_master : $::galah_tree_trunk_master}]
    set next {}
    set index 0
    foreach group [::galah_tree_split $items $::galah_tree_max_loads] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign [lindex $item 1] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
      set net    [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] [list $x $y]]
      incr index
    }
    puts "[string totitle $prefix] level $level: [llength $next] buffers for [llength $items] loads"
    incr created [llength $next]
    set items $next
    incr level
  }

  # Root buffer at the source, so that the source sees one load
  set root     [odb::dbInst_create $block $::galah_tree_trunk_master ${prefix}_root]
  set tree_net [odb::dbNet_create $block ${prefix}_net_root]
  [$root findITerm A] connect $root_net
  [$root findITerm X] connect $tree_net
  foreach item $items {
    [lindex $item 0] connect $tree_net
  }
  $root setLocation [expr {$root_x - [$::galah_tree_trunk_master getWidth] / 2}] $root_y
  $root setPlacementStatus PLACED
  incr created
  puts "[string totitle $prefix]: [llength $old_buffers] buffers replaced by $created for [llength $loads] loads"
}

# ------------------------------------------------------------------------------
# Scan enable, from its port
# ------------------------------------------------------------------------------

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_en is missing or unconnected"
}
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
::galah_build_tree [$port getNet] \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] scan_enable

# ------------------------------------------------------------------------------
# Core reset, from the synchronizer's output
# ------------------------------------------------------------------------------

# The reset net is the net with the most loads, through buffers, among those
# driven from inside core_reset. Its flip-flops also drive scan data out of it.
proc ::galah_tree_loads {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

set reset_net ""
set reset_loads 0
foreach inst [$block getInsts] {
  if {![string match core_reset/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [::galah_tree_loads [$iterm getNet]]
    if {$loads > $reset_loads} {
      set reset_net [$iterm getNet]
      set reset_loads $loads
      set reset_driver $inst
    }
  }
}
if {$reset_net eq "" || $reset_loads < 1000} {
  error "no core reset net found"
}
set driver_box [$reset_driver getBBox]
::galah_build_tree $reset_net \
  [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
  [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}] core_reset_tree

global_connect
