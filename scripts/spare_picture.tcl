#!/usr/bin/env -S openroad -exit -no_splash
# ------------------------------------------------------------------------------
# spare_picture.tcl
# Drawing commands for the spare cluster picture
# ------------------------------------------------------------------------------

# SPARE_ODB is the database, SPARE_DRAW the ImageMagick draw file, SPARE_WIDTH
# the picture's width in pixels
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double($::env(SPARE_WIDTH)) / [$die dx]}]

proc pixel {value} {
  return [expr {int(round($value * $::scale))}]
}

# Image rows count down from the top
proc box {box} {
  return [format "%d,%d %d,%d" [pixel [$box xMin]] [expr {[pixel [[[ord::get_db_block] getDieArea] dy]] - [pixel [$box yMax]]}] \
    [pixel [$box xMax]] [expr {[pixel [[[ord::get_db_block] getDieArea] dy]] - [pixel [$box yMin]]}]]
}

set draw [open $::env(SPARE_DRAW) w]
puts $draw "fill #f4f4f4 stroke #404040 rectangle [box $die]"

# Macros, then every standard cell as a point, then the clusters on top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $draw "fill #c8c8d8 stroke #606080 rectangle [box [$inst getBBox]]"
  }
}
puts $draw "fill #9fb8a0 stroke none"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  set x [pixel [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [expr {[pixel [$die dy]] - [pixel [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]}]
  puts $draw "point $x,$y"
}

# A spare is used once a data pin of it is on a net other than a tie's; the
# clock and reset pins of the spare flip-flops are on their trees from the start
proc used {inst} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] eq "SIGNAL" && $pin ni {CLK RESET_B} && $net ne "NULL" && ![string match spare_*_tie_net_* [$net getName]]} {
      return 1
    }
  }
  return 0
}

set clusters [dict create]
set used_count [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.*)_[a-z]+(_[0-9]+)?$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [$inst getBBox]
    dict incr used_count $cluster [used $inst]
  }
}
set count 0
dict for {cluster boxes} $clusters {
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  foreach bbox $boxes {
    set lx [expr {min($lx, [$bbox xMin])}]
    set ly [expr {min($ly, [$bbox yMin])}]
    set ux [expr {max($ux, [$bbox xMax])}]
    set uy [expr {max($uy, [$bbox yMax])}]
  }
  set x [pixel [expr {($lx + $ux) / 2}]]
  set y [expr {[pixel [$die dy]] - [pixel [expr {($ly + $uy) / 2}]]}]
  # Grid clusters red, unit clusters blue, a yellow ring where spares are used
  set colour [expr {[string match grid_* $cluster] ? "#d02020" : "#1040d0"}]
  set used [dict get $used_count $cluster]
  if {$used} {
    puts $draw "fill none stroke #e0b000 stroke-width 4 circle $x,$y [expr {$x + 13}],$y"
    puts $draw "stroke-width 1"
  }
  puts $draw "fill $colour stroke black circle $x,$y [expr {$x + 7}],$y"
  puts [format "spare cluster %-14s %9.2f %9.2f um, %d cells, %d used" $cluster [expr {($lx + $ux) / 2000.0}] [expr {($ly + $uy) / 2000.0}] [llength $boxes] $used]
  incr count
}
close $draw
puts "spare picture: $count clusters, [pixel [$die dx]] x [pixel [$die dy]] pixels"
