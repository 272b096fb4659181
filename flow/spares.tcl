# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters, placed and fixed after global placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::spare_pitch     $::env(SPARE_PITCH)
set ::spare_min_cells $::env(SPARE_MIN_CELLS)
set ::spare_max_cells $::env(SPARE_MAX_CELLS)
set ::spare_tie_loads $::env(TIE_MAX_LOADS)

# ------------------------------------------------------------------------------
# Cluster kinds
# ------------------------------------------------------------------------------

# Each entry is a cell name within the cluster and its master. The base
# cluster alternates AOI21 and OAI21 so that both are in reach, and the one in
# ec_ahb has a second flip-flop for a synchronizer. The select cluster ANDs
# nine address terms (NOR2 pairs, NAND2, NOR2, NAND2) into an active-low ID
# select, and each revision multiplexer passes a read-data bit or its high A0.
proc ::spare_kind {kind index} {
  switch $kind {
    base - fabric {
      if {$index % 2} {
        set complex {oai sg13g2_o21ai_1}
      } else {
        set complex {aoi sg13g2_a21oi_1}
      }
      set cells [list nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_2 buf sg13g2_buf_4 \
                      delay sg13g2_dlygate4sd3_1 flop sg13g2_dfrbp_1 mux sg13g2_mux2_1 {*}$complex]
      if {$kind eq "fabric"} {
        lappend cells flop_1 sg13g2_dfrbp_1
      }
      return $cells
    }
    select {
      set cells {}
      for {set gate 0} {$gate < 5} {incr gate} {
        lappend cells nor_$gate sg13g2_nor2_1
      }
      for {set gate 0} {$gate < 3} {incr gate} {
        lappend cells nand_$gate sg13g2_nand2_1
      }
      return [concat $cells {flop sg13g2_dfrbp_1}]
    }
    revision {
      set cells {}
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend cells mux_$bit sg13g2_mux2_1
      }
      return $cells
    }
  }
  error "spares: unknown cluster kind $kind"
}

# ------------------------------------------------------------------------------
# Clock and reset nets
# ------------------------------------------------------------------------------

# Loads below a net through buffers, as the reset tree builder collects them
proc ::spare_tree_loads {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

# The core reset joins the synchronizer's output, the root of the reset tree
# that is built before repair. The fabric reset joins the net after the port
# buffer of ahb_hresetn, so that the port keeps its single load.
proc ::spare_core_reset {} {
  set best "NULL"
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match core_reset/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [::spare_tree_loads [$iterm getNet]]
        if {$loads > $most} {
          set best [$iterm getNet]
          set most $loads
        }
      }
    }
  }
  if {$most < 1000} {
    error "spares: no core reset net found"
  }
  return $best
}

proc ::spare_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

set clock_nets [dict create core [[$block findBTerm clk] getNet] fabric [[$block findBTerm ahb_hclk] getNet]]
set reset_nets [dict create core [::spare_core_reset] fabric [::spare_port_net ahb_hresetn]]
foreach domain {core fabric} {
  puts [format "Spares: %-6s clock %s, reset %s (%d loads)" $domain \
    [[dict get $clock_nets $domain] getName] [[dict get $reset_nets $domain] getName] \
    [::spare_tree_loads [dict get $reset_nets $domain]]]
}

# ------------------------------------------------------------------------------
# Free row spans
# ------------------------------------------------------------------------------

set ::spare_obstacles {}
foreach blockage [$block getBlockages] {
  lappend ::spare_obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_obstacles [$inst getBBox]
  }
}

proc ::spare_overlaps {lx ly ux uy} {
  foreach box $::spare_obstacles {
    if {$lx < [$box xMax] && $ux > [$box xMin] && $ly < [$box yMax] && $uy > [$box yMin]} {
      return 1
    }
  }
  foreach span $::spare_spans {
    lassign $span sx sy ex ey
    if {$lx < $ex && $ux > $sx && $ly < $ey && $uy > $sy} {
      return 1
    }
  }
  return 0
}

# The row nearest the point with a free span of the width, searched outwards
# in sites, as a lower-left corner and the row's orientation
set ::spare_spans {}
proc ::spare_find_span {x y width} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 40] {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set base [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set lx [expr {$base + $sign * $step * $site}]
        set ux [expr {$lx + $width}]
        if {$lx < [$box xMin] || $ux > [$box xMax]} {
          continue
        }
        if {![::spare_overlaps $lx [$box yMin] $ux [$box yMax]]} {
          lappend ::spare_spans [list $lx [$box yMin] $ux [$box yMax]]
          return [list $lx [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "spares: no free row span of [expr {$width / 1000.0}] um near ($x, $y)"
}

# ------------------------------------------------------------------------------
# Cluster builder
# ------------------------------------------------------------------------------

set ::spare_cells  0
set ::spare_report {}

# Tied inputs of a cluster, high ties first, and the tie levels in turn
proc ::spare_inputs {kind index} {
  set db [ord::get_db]
  set inputs {}
  foreach {cell master_name} [::spare_kind $kind $index] {
    set master [$db findMaster $master_name]
    if {![$master isSequential]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          lappend inputs [list $cell [$mterm getName]]
        }
      }
    } else {
      lappend inputs [list $cell D]
    }
  }

  # Revision multiplexers keep A0 high, so that a fix joins only A1 and S
  if {$kind ne "revision"} {
    return [list $inputs {lo hi}]
  }
  set high {}
  set low {}
  foreach input $inputs {
    if {[lindex $input 1] eq "A0"} {
      lappend high $input
    } else {
      lappend low $input
    }
  }
  return [list [concat $high $low] {hi lo lo}]
}

# Cells of a cluster with its ties
proc ::spare_size {kind index} {
  lassign [::spare_inputs $kind $index] inputs levels
  set ties [expr {([llength $inputs] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  return [expr {[llength [::spare_kind $kind $index]] / 2 + $ties}]
}

proc ::spare_cluster {name kind index x y unit domain} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set cells [::spare_kind $kind $index]

  set width 0
  set masters {}
  foreach {cell master_name} $cells {
    set master [$db findMaster $master_name]
    lappend masters $cell $master
    incr width [$master getWidth]
  }
  lassign [::spare_inputs $kind $index] inputs levels
  set tie_count [expr {([llength $inputs] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  set tie_width [$db findMaster sg13g2_tielo]
  incr width [expr {$tie_count * [$tie_width getWidth]}]
  lassign [::spare_find_span $x $y $width] cursor row_y orient

  # Cells side by side, ties at the end of the span
  set created [dict create]
  foreach {cell master} $masters {
    set inst [odb::dbInst_create $block $master spare_${name}_$cell]
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    dict set created $cell $inst
  }
  set ties {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set level [lindex $levels [expr {$tie % [llength $levels]}]]
    set master [$db findMaster sg13g2_tie$level]
    set inst [odb::dbInst_create $block $master spare_${name}_tie_$tie]
    set net  [odb::dbNet_create $block spare_${name}_tie_net_$tie]
    [$inst findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    lappend ties $inst $net
  }

  # Inputs in groups of at most the tie limit, in cell order
  set position 0
  foreach input $inputs {
    lassign $input cell pin
    set net [lindex $ties [expr {2 * ($position / $::spare_tie_loads) + 1}]]
    [[dict get $created $cell] findITerm $pin] connect $net
    incr position
  }

  dict for {cell inst} $created {
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect [dict get $::spare_clock_nets $domain]
      [$inst findITerm RESET_B] connect [dict get $::spare_reset_nets $domain]
    }
  }

  set count [expr {[dict size $created] + $tie_count}]
  incr ::spare_cells $count
  set dbu [$block getDbUnitsPerMicron]
  lappend ::spare_report [format "%-14s %-9s %-11s %9.2f %9.2f %4d %4d" $name $kind $unit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict size $created] $tie_count]
  return [concat [dict values $created] $ties]
}
set ::spare_clock_nets $clock_nets
set ::spare_reset_nets $reset_nets

# ------------------------------------------------------------------------------
# Base grid over the placed logic
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set pitch  [expr {int($::spare_pitch * $dbu)}]
set half   [expr {$pitch / 2}]
set grid_x [expr {[$core dx] / $pitch}]
set grid_y [expr {[$core dy] / $pitch}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Standard cells by grid square, as placed by global placement
set density [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(floor((([$box xMin] + [$box xMax]) / 2 - $centre_x) / double($pitch) + $grid_x / 2.0))}]
  set row    [expr {int(floor((([$box yMin] + [$box yMax]) / 2 - $centre_y) / double($pitch) + $grid_y / 2.0))}]
  dict incr density $column,$row
}

# Squares with enough cells, densest first, as many as the bound leaves
# after the unit clusters
set unit_cells [expr {[::spare_size select 0] + [::spare_size revision 0] + [::spare_size fabric 0] + 3 * [::spare_size base 0]}]
set grid_limit [expr {($::spare_max_cells - $unit_cells) / [::spare_size base 0]}]
set squares {}
dict for {square count} $density {
  lassign [split $square ,] column row
  if {$count >= $::spare_min_cells && $column >= 0 && $column < $grid_x && $row >= 0 && $row < $grid_y} {
    lappend squares [list $square $count]
  }
}
set squares [lsort -integer -decreasing -index 1 [lsort -index 0 $squares]]
set kept [dict create]
foreach entry [lrange $squares 0 [expr {$grid_limit - 1}]] {
  dict set kept [lindex $entry 0] 1
}
if {[llength $squares] > $grid_limit} {
  puts "Spares: [llength $squares] squares with at least $::spare_min_cells cells, the densest $grid_limit kept"
}

set spares {}
set index 0
for {set row 0} {$row < $grid_y} {incr row} {
  for {set column 0} {$column < $grid_x} {incr column} {
    if {![dict exists $kept $column,$row]} {
      continue
    }
    set x [expr {$centre_x + int(($column - $grid_x / 2.0) * $pitch) + $half}]
    set y [expr {$centre_y + int(($row - $grid_y / 2.0) * $pitch) + $half}]
    set name [format grid_%d_%d $column $row]
    lappend spares {*}[::spare_cluster $name base $index $x $y grid core]
    incr index
  }
}

# ------------------------------------------------------------------------------
# Extra clusters at the control units
# ------------------------------------------------------------------------------

proc ::spare_centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The ID select and the revision bits sit beside the read data register
lassign [::spare_centre registers/xrdata*] x y
lappend spares {*}[::spare_cluster regs_select select 0 $x $y ec_regs core]
lappend spares {*}[::spare_cluster regs_revision revision 0 $x $y ec_regs core]

foreach {unit pattern domain} {
  ec_ahb   fabric/*     fabric
  ec_guard guard/*      core
  ec_sched scheduler/*  core
  ec_stats statistics/* core
} {
  lassign [::spare_centre $pattern] x y
  set kind [expr {$domain eq "fabric" ? "fabric" : "base"}]
  lappend spares {*}[::spare_cluster [string range $unit 3 end] $kind $index $x $y $unit $domain]
  incr index
}

if {$::spare_cells > $::spare_max_cells} {
  error "spares: $::spare_cells cells with ties, over the bound of $::spare_max_cells"
}

# ------------------------------------------------------------------------------
# Supplies and protection
# ------------------------------------------------------------------------------

# Supplies first, because global_connect skips dont_touch cells. Flip-flops
# stay free, since the tree builder reconnects their clock pins.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set report_file $::env(REPORTS_DIR)/3_spares.rpt
set channel [open $report_file w]
puts $channel [format "%-14s %-9s %-11s %9s %9s %4s %4s" Cluster Kind Unit "x (um)" "y (um)" Gates Ties]
foreach line $::spare_report {
  puts $channel $line
}
close $channel
puts "Spares: [llength $::spare_report] clusters, $::spare_cells cells with ties (bound $::spare_max_cells), table in $report_file"
