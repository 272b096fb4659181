# ------------------------------------------------------------------------------
# metal_eco.tcl
# Metal-only change through spare cells on a released database
# ------------------------------------------------------------------------------

set results_root   [file dirname $::env(RESULTS_DIR)]
set input_dir      $::env(METAL_ECO_INPUT_DIR)
set output_variant $::env(METAL_ECO_OUTPUT_VARIANT)
set output_dir     $results_root/$output_variant
set patch          $::env(METAL_ECO_PATCH)
set difference     $::env(METAL_ECO_DIFFERENCE)
set fault          [expr {[info exists ::env(METAL_ECO_FAULT)] ? $::env(METAL_ECO_FAULT) : ""}]
if {[file normalize $input_dir] eq [file normalize $output_dir]} {
  error "metal_eco: the input and output folders are both $input_dir"
}
if {$patch ni {revision hold}} {
  error "metal_eco: unknown patch $patch (revision or hold)"
}
file mkdir $output_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_dir/6_final.odb
read_sdc $input_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::load_limit 7

# Planted faults, each of which one check of this stage must stop
if {$fault ni {"" register fanout tie gate difference unchanged state loads moved fill}} {
  error "metal_eco: unknown planted fault $fault"
}
if {$fault eq "fanout"} {
  set ::load_limit 1
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# A register goes by its RTL name, as synthesis writes it ahead of the
# flip-flop kind: registers/request_addr[9] is registers/request_addr\[9\]$_DFF_P_
proc ::register_inst {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$_"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: [llength $found] flip-flops for register $name"
  }
  return [lindex $found 0]
}

proc ::instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

proc ::pin_net {inst_name pin_name} {
  set iterm [[::instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal_eco: no net at $inst_name/$pin_name"
  }
  return [$iterm getNet]
}

proc ::is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc ::loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets that carry a register's value: its Q net and the nets below it
# through buffers, first the Q net
proc ::value_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [::is_buffer $inst] && [::output_net $inst] ne "NULL"} {
        lappend nets [::output_net $inst]
      }
    }
  }
  return $nets
}

# A tap takes the first net of the register's value with room for its loads
set ::taps {}
proc ::tap {register count {feeds {}}} {
  set q [[[::register_inst $register] findITerm Q] getNet]
  foreach net [::value_nets $q] {
    if {[::loads $net] + $count <= $::load_limit} {
      lappend ::taps [list $register [$net getName] $count $feeds]
      return $net
    }
  }
  error "metal_eco: every net of register $register would pass $::load_limit loads with $count more"
}

# A register whose nets are all too full is tapped once through the nearest
# free spare buffer to a reference cell, whose output then takes the loads
proc ::spare_nearest {pattern reference} {
  lassign [[::instance $reference] getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || $name in $::used_spares} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free spare matches $pattern"
  }
  return $best
}

proc ::tap_buffered {register count reference feeds} {
  set q [[[::register_inst $register] findITerm Q] getNet]
  foreach net [::value_nets $q] {
    if {[::loads $net] + $count <= $::load_limit} {
      return [::tap $register $count $feeds]
    }
  }
  set buffer [::spare_nearest spare_*_buf $reference]
  ::eco_connect $buffer A [::tap $register 1 $feeds]
  set name [string map {/ _ [ _ ] {}} $register]
  return [::eco_output $buffer X eco_${name}_buffered]
}

# ------------------------------------------------------------------------------
# Synthesized difference
# ------------------------------------------------------------------------------

# Written by scripts/synth_difference.py from both RTL trees: "changed",
# "added" or "removed" with a register whose next state differs, "gate" with
# a clock gate whose enable differs, "port" with a port of one tree alone,
# and "support" with each register that feeds a difference
foreach kind {changed added removed gate port support} {
  set ::synth_difference($kind) {}
}
set ::feeds [dict create]
set handle [open $difference]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name source
  if {$kind eq "feeds" && [llength $line] == 3} {
    dict lappend ::feeds $name $source
    continue
  }
  if {![info exists ::synth_difference($kind)] || [llength $line] != 2} {
    error "metal_eco: unread line in $difference: $line"
  }
  lappend ::synth_difference($kind) $name
}
close $handle
if {$fault eq "unchanged"} {
  set ::synth_difference(changed) [lsearch -all -inline -not -exact $::synth_difference(changed) "registers/xrdata\[8\]"]
}
if {$fault eq "difference"} {
  dict set ::feeds registers/hold [lsearch -all -inline -not -exact [dict get $::feeds registers/hold] registers/stat_write]
}

# ------------------------------------------------------------------------------
# Connection edits
# ------------------------------------------------------------------------------

# Every edit moves one pin to another net. Spares are dont_touch, which odb
# enforces on reconnection (ODB-0370), so the flag is lifted around the edit.
set ::touched_nets {}
set ::moved_pins   0
set ::used_spares  {}
set ::rewired      {}

proc ::eco_touch {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

proc ::eco_connect {inst_name pin_name net} {
  set inst [::instance $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin_name"
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_protected [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_protected
    ::eco_touch $old
  }
  set new_protected [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_protected
  $inst setDoNotTouch $protected
  ::eco_touch $net
  incr ::moved_pins
  if {[string match spare_* $inst_name] && $inst_name ni $::used_spares} {
    lappend ::used_spares $inst_name
  }
  puts "metal_eco: $inst_name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# A new net driven by a spare's output
proc ::eco_output {inst_name pin_name net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  ::eco_connect $inst_name $pin_name $net
  return $net
}

# A register's D pin moves behind a spare; the old D net feeds the spare
proc ::eco_cut_d {register} {
  set inst [::register_inst $register]
  lappend ::rewired $register
  return [list [$inst getName] [[$inst findITerm D] getNet]]
}

proc ::placement_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  return [lsort $cells]
}

proc ::eco_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  return [lsort $fill]
}

proc ::check_cells {before when} {
  set after [::placement_record]
  if {$after ne $before} {
    set added   [llength [lindex [::list_diff $after $before] 0]]
    set removed [llength [lindex [::list_diff $before $after] 0]]
    error "metal_eco: cells differ from the released database $when ($added records only after, $removed only before: a cell was added, moved, resized or removed)"
  }
}

proc ::list_diff {first second} {
  set only {}
  foreach item $first {
    if {[lsearch -sorted -exact $second $item] < 0} {
      lappend only $item
    }
  }
  return [list $only]
}

# Edits come after the start of the incremental global route, which then
# gives guides to new nets and to nets whose pins changed. No cell is added,
# moved or resized. Fill is taken out for routing, as in the ECO stage, and
# placed again on the unchanged placement, which must give the same cells in
# the same places.
set cells_before [::placement_record]
set fill_before  [::eco_fill]
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# ID select and revision
# ------------------------------------------------------------------------------

# The select cluster decodes the control group from the request address: bits
# 8:4 low and bit 9 high give an active-low control select, and bits 2:0 low
# the ID word. Bit 3 is left out, as in the read decode.
set select   spare_regs_select
set revision spare_regs_revision

# Each address bit is tapped once for all its loads in this patch
set uses [dict create 9 1 8 1 7 1 6 1 5 1 4 1 2 1 1 1 0 1]
if {$patch eq "hold"} {
  foreach bit {2 1 0} {
    dict incr uses $bit
  }
}
set address_feeds [list "registers/xrdata\[8\]"]
if {$patch eq "hold"} {
  lappend address_feeds "registers/xrdata\[16\]" registers/hold
}
dict for {bit count} $uses {
  set ::address_net($bit) [::tap_buffered "registers/request_addr\[$bit\]" $count ${select}_nand_0 $address_feeds]
}
proc ::address {bit} {
  return $::address_net($bit)
}

::eco_connect ${select}_nor_0 A [::address 8]
::eco_connect ${select}_nor_0 B [::address 7]
::eco_connect ${select}_nor_1 A [::address 6]
::eco_connect ${select}_nor_1 B [::address 5]
::eco_connect ${select}_nand_0 A [::eco_output ${select}_nor_0 Y eco_address_8_7_low]
::eco_connect ${select}_nand_0 B [::eco_output ${select}_nor_1 Y eco_address_6_5_low]
::eco_connect ${select}_nor_2 A [::eco_output ${select}_nand_0 Y eco_address_8_5_high]
::eco_connect ${select}_nor_2 B [::address 4]
::eco_connect ${select}_nand_1 A [::eco_output ${select}_nor_2 Y eco_group_control]
::eco_connect ${select}_nand_1 B [::address 9]
set control_n [::eco_output ${select}_nand_1 Y eco_control_n]
::eco_connect ${select}_nor_3 A [::address 1]
::eco_connect ${select}_nor_3 B [::address 0]
::eco_connect ${select}_nor_4 A [::address 2]
::eco_connect ${select}_nor_4 B $control_n
::eco_connect ${select}_nand_2 A [::eco_output ${select}_nor_4 Y eco_id_control]
::eco_connect ${select}_nand_2 B [::eco_output ${select}_nor_3 Y eco_address_1_0_low]
set id_select_n [::eco_output ${select}_nand_2 Y eco_id_select_n]

# Each revision bit set to 1 takes one multiplexer between the read value and
# the read data register's D pin, whose A0 is tied high. The register is
# clock-gated, so its D pin matters only on a load.
set revision_bits $::env(METAL_ECO_REVISION_BITS)
set mux 0
foreach bit $revision_bits {
  lassign [::eco_cut_d "registers/xrdata\[$bit\]"] flop value
  ::eco_connect ${revision}_mux_$mux A1 $value
  ::eco_connect ${revision}_mux_$mux S $id_select_n
  ::eco_connect $flop D [::eco_output ${revision}_mux_$mux X eco_id_revision_$bit]
  incr mux
}

# ------------------------------------------------------------------------------
# Adaptation hold
# ------------------------------------------------------------------------------

if {$patch eq "hold"} {
  # The multiplexers' A1 and S pins are on the cluster's low ties
  set low [::pin_net ${revision}_mux_7 A1]
  if {$fault eq "tie"} {
    set low [::pin_net ${revision}_mux_7 A0]
  }
  foreach net [list $low [::pin_net ${revision}_mux_3 A1]] {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}] 0]
    if {$driver ne "sg13g2_tielo"} {
      error "metal_eco: [$net getName] is driven by $driver, not a low tie"
    }
  }

  # FROZEN select from the same control select and bits 2:0 high, built from
  # multiplexers as AND gates
  ::eco_connect ${revision}_mux_1 S  [::address 1]
  ::eco_connect ${revision}_mux_1 A1 [::address 0]
  ::eco_connect ${revision}_mux_1 A0 $low
  ::eco_connect ${revision}_mux_2 S  [::address 2]
  ::eco_connect ${revision}_mux_2 A1 [::eco_output ${revision}_mux_1 X eco_address_1_0_high]
  ::eco_connect ${revision}_mux_2 A0 $low
  ::eco_connect ${revision}_mux_3 S  $control_n
  ::eco_connect ${revision}_mux_3 A0 [::eco_output ${revision}_mux_2 X eco_address_2_0_high]
  set frozen_select [::eco_output ${revision}_mux_3 X eco_frozen_select]

  # HOLD register: the select cluster's flip-flop, already on clk and the
  # core reset, with three multiplexers as its load enable
  set hold_flop ${select}_flop
  # The net takes the RTL register's name, so that the proofs pair them
  set hold [::eco_output $hold_flop Q registers/hold]

  # Synthesis recodes the request state machine one-hot. The bit of state
  # EXECUTE is the one that loads the net take (IDLE, request, core ready).
  set execute {}
  foreach inst [$block getInsts] {
    if {[string match "registers/state*" [$inst getName]] && [[[$inst findITerm D] getNet] getName] eq "registers/take"} {
      regexp {^(registers/state)\\?\[(\d+)\\?\]} [$inst getName] -> base bit
      lappend execute "$base\[$bit\]"
    }
  }
  if {[llength $execute] != 1} {
    error "metal_eco: [llength $execute] state bits load registers/take, one expected"
  }
  if {$fault eq "state"} {
    set execute "registers/state\[1\]"
  }
  ::eco_connect ${revision}_mux_5 S  [::tap registers/stat_write 1 registers/hold]
  ::eco_connect ${revision}_mux_5 A1 [::tap "registers/stat_wdata\[16\]" 1 registers/hold]
  ::eco_connect ${revision}_mux_5 A0 $hold
  ::eco_connect ${revision}_mux_6 S  [::tap [lindex $execute 0] 1 registers/hold]
  ::eco_connect ${revision}_mux_6 A1 [::eco_output ${revision}_mux_5 X eco_hold_write_data]
  ::eco_connect ${revision}_mux_6 A0 $hold
  ::eco_connect ${revision}_mux_7 S  $frozen_select
  ::eco_connect ${revision}_mux_7 A1 [::eco_output ${revision}_mux_6 X eco_hold_execute]
  ::eco_connect ${revision}_mux_7 A0 $hold
  ::eco_connect $hold_flop D [::eco_output ${revision}_mux_7 X eco_hold_next]

  # Read-back on bit 16 of the read data register
  lassign [::eco_cut_d "registers/xrdata\[16\]"] flop value
  ::eco_connect ${revision}_mux_4 A0 $value
  ::eco_connect ${revision}_mux_4 A1 $hold
  ::eco_connect ${revision}_mux_4 S  $frozen_select
  ::eco_connect $flop D [::eco_output ${revision}_mux_4 X eco_hold_read]

  # Update-term gate in ec_sched. The pass's adapt flag feeds the bc_delta
  # gates through a buffer tree that also reaches other loads. The gate
  # drives the tree, and every other load moves to the flag's own net.
  set adapt_register scheduler/rec_adapt
  if {$fault eq "register"} {
    set adapt_register scheduler/pass_adapt
  }
  set adapt [[[::register_inst $adapt_register] findITerm Q] getNet]
  lappend ::taps [list $adapt_register [$adapt getName] 1 "scheduler/bc_delta\[0\]"]

  # HOLD crosses about 650 um to the cluster, so its only load there is the
  # inverter, whose input gate allows the longest wire under the antenna
  # rule. The gate is NAND2 and NOR2 with its B tied low as an inverter.
  set sched_low [::pin_net spare_sched_nor B]
  set driver [lindex [lmap iterm [$sched_low getITerms] {expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}] 0]
  if {$driver ne "sg13g2_tielo"} {
    error "metal_eco: [$sched_low getName] is driven by $driver, not a low tie"
  }
  ::eco_connect spare_sched_inv A $hold
  set hold_n [::eco_output spare_sched_inv Y eco_hold_n]
  ::eco_connect spare_sched_nand A $adapt
  ::eco_connect spare_sched_nand B $hold_n
  ::eco_connect spare_sched_nor A [::eco_output spare_sched_nand Y eco_adapt_held_n]
  set gated [::eco_output spare_sched_nor Y eco_adapt_gated]

  # A leaf is a delta load if every endpoint within three cells of it is a
  # D pin of bc_delta. The flip-flops reached are collected.
  proc ::delta_leaf {iterm} {
    set frontier [list [$iterm getInst]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach inst $frontier {
        if {[[$inst getMaster] isSequential]} {
          return 0
        }
        set net [::output_net $inst]
        if {$net eq "NULL"} {
          return 0
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set sink [$load getInst]
          if {[[$sink getMaster] isSequential]} {
            if {![string match "scheduler/bc_delta*" [$sink getName]] || [[$load getMTerm] getName] ne "D"} {
              return 0
            }
            dict set ::delta_flops [$sink getName] 1
          } else {
            lappend next $sink
          }
        }
      }
      set frontier $next
    }
    return [expr {[llength $frontier] == 0}]
  }

  # Leaves below a net through buffers
  proc ::leaves {net} {
    set leaves {}
    foreach value [::value_nets $net] {
      foreach load [$value getITerms] {
        if {[$load isInputSignal] && ![::is_buffer [$load getInst]]} {
          lappend leaves $load
        }
      }
    }
    return $leaves
  }

  # Pins of a net by their subtree: delta leaves and buffers with only delta
  # leaves below them, and buffers whose subtree also holds other loads
  proc ::partition {net skip} {
    set delta {}
    set mixed {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getName] in $skip} {
        continue
      }
      if {![::is_buffer $inst]} {
        if {[::delta_leaf $iterm]} {
          lappend delta $iterm
        }
        continue
      }
      set kinds {}
      foreach leaf [::leaves [::output_net $inst]] {
        lappend kinds [::delta_leaf $leaf]
      }
      if {1 in $kinds && 0 in $kinds} {
        lappend mixed $inst
      } elseif {1 in $kinds} {
        lappend delta $iterm
      }
    }
    return [list $delta $mixed]
  }

  # The pure delta pins of the flag's net move behind the gate. A buffer
  # whose subtree also reaches other loads stays, and its own delta pins move
  # behind a second gate, the cluster's multiplexer with A1 low, so that no
  # other load moves.
  set gate_skip {spare_sched_nand spare_sched_mux}
  lassign [::partition $adapt $gate_skip] to_gate mixed
  if {$fault eq "gate"} {
    set to_gate [lrange $to_gate 1 end]
  }
  foreach iterm $to_gate {
    ::eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $gated
  }
  set gates [list $gated]
  if {[llength $mixed] > 1} {
    error "metal_eco: [llength $mixed] buffers below $adapt_register reach both bc_delta and other loads, one gate is left"
  }
  foreach buffer $mixed {
    set branch [::output_net $buffer]
    lassign [::partition $branch $gate_skip] branch_delta branch_mixed
    if {[llength $branch_mixed]} {
      error "metal_eco: [$buffer getName] has buffers below it that reach both bc_delta and other loads"
    }
    ::eco_connect spare_sched_mux A1 $branch
    ::eco_connect spare_sched_mux A0 $sched_low
    ::eco_connect spare_sched_mux S $hold_n
    set branch_gated [::eco_output spare_sched_mux X eco_adapt_gated_branch]
    foreach iterm $branch_delta {
      ::eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $branch_gated
    }
    lappend gates $branch_gated
  }

  # Afterwards every leaf below a gate is a delta load, no leaf below the
  # flag's net is, and the gates reach all 24 bits
  set ::delta_flops [dict create]
  foreach gate $gates {
    foreach leaf [::leaves $gate] {
      if {![::delta_leaf $leaf]} {
        error "metal_eco: [[$leaf getInst] getName] below [$gate getName] reaches more than bc_delta"
      }
    }
  }
  if {[dict size $::delta_flops] != 24} {
    error "metal_eco: the gates reach [dict size $::delta_flops] bits of bc_delta, not 24"
  }
  set ::delta_flops [dict create]
  foreach leaf [::leaves $adapt] {
    if {[[$leaf getInst] getName] ni $gate_skip && [::delta_leaf $leaf]} {
      error "metal_eco: [[$leaf getInst] getName] still takes the ungated flag to bc_delta"
    }
  }
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend ::rewired "scheduler/bc_delta\[$bit\]"
  }
}

if {$fault eq "moved"} {
  set victim [::instance ${select}_nand_0]
  $victim setPlacementStatus PLACED
  $victim setLocation {*}[lmap value [$victim getLocation] {expr {$value + 480}}]
}
puts "metal_eco: $::moved_pins pins moved, [llength $::touched_nets] nets to route, [llength $::used_spares] spares used"

# ------------------------------------------------------------------------------
# Checks of the edits
# ------------------------------------------------------------------------------

# Every rewired register is one whose next state the RTL change alters, the
# patch alters every such register and builds every added one, and every tap
# is the value of a register that feeds a difference
set built [expr {$patch eq "hold" ? "registers/hold" : ""}]
foreach register $::rewired {
  if {$register ni $::synth_difference(changed)} {
    error "metal_eco: the patch changes the next state of $register, which the synthesized difference leaves alone"
  }
}
foreach register $::synth_difference(changed) {
  if {$register ni $::rewired} {
    error "metal_eco: the synthesized difference changes $register, which the patch leaves alone"
  }
}
if {[lsort $::synth_difference(added)] ne [lsort $built] || [llength $::synth_difference(removed)] || [llength $::synth_difference(gate)]} {
  error "metal_eco: the synthesized difference adds {$::synth_difference(added)}, removes {$::synth_difference(removed)} and changes the clock gates {$::synth_difference(gate)}; the patch builds {$built} alone"
}
foreach tap $::taps {
  lassign $tap register net count targets
  if {$register ni $::synth_difference(support)} {
    error "metal_eco: the patch taps $register ($net), which feeds no difference in the synthesized trees"
  }
  foreach target $targets {
    if {![dict exists $::feeds $target] || $register ni [dict get $::feeds $target]} {
      error "metal_eco: the patch feeds $register ($net) to $target, whose next state does not read it in the synthesized tree"
    }
  }
}
puts "metal_eco: [llength $::rewired] registers rewired and [llength $built] built, as the synthesized difference gives; [llength $::taps] taps on its support"

# A tie whose loads have all moved is left with an open output, because the
# router cannot route a net of one pin (DRT-0222)
foreach net $::touched_nets {
  if {![::loads $net] && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $protected
    }
    puts "metal_eco: [$net getName] has no load left and is removed"
    set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $net]
    odb::dbNet_destroy $net
  }
}

# No buffer can be added, so a touched net must stay within the load limit
if {$fault eq "loads"} {
  set ::load_limit 3
}
foreach net $::touched_nets {
  set loads [::loads $net]
  puts [format "metal_eco: %-44s %d loads" [$net getName] $loads]
  if {$loads > $::load_limit && ![string match spare_*_tie_net_* [$net getName]]} {
    error "metal_eco: [$net getName] has $loads loads, over the limit of $::load_limit"
  }
  if {$loads > 8} {
    error "metal_eco: [$net getName] has $loads loads, over the fanout limit of 8"
  }
}
::check_cells $cells_before "after the edits"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach net $::touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The planted fault of the fill check needs no routing
if {$fault ne "fill"} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args

  # A metal-only change cannot add diodes, and jumpers placed after detailed
  # routing changed nothing here. A rerouted net that breaks the antenna rule
  # gets the input of the nearest free spare inverter, multiplexer select or
  # buffer beside each failing pin, whose gate area shares the charge of the
  # wire, and is routed again. The spare's output stays open, as every
  # spare's does.
  set report $::env(REPORTS_DIR)/6_0_metal_eco_antenna_first.rpt
  if {[check_antennas -report_violating_nets -report_file $report]} {
    set failing {}
    set net_name ""
    set pin_name ""
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^Net: (\S+)} $line -> net_name]} {
        continue
      }
      if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
        continue
      }
      if {[string match "*VIOLATED*" $line] && [list $net_name $inst_name] ni $failing} {
        lappend failing [list $net_name $inst_name]
      }
    }
    close $handle
    global_route -start_incremental
    foreach item $failing {
      lassign $item net_name inst_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "metal_eco: no net $net_name from the antenna report"
      }
      set best ""
      foreach pattern {spare_*_inv spare_*_mux spare_*_buf} {
        set candidate [::spare_nearest $pattern $inst_name]
        lassign [[::instance $candidate] getLocation] cx cy
        lassign [[::instance $inst_name] getLocation] ix iy
        set distance [expr {abs($cx - $ix) + abs($cy - $iy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set pin [expr {[string match *_mux $best] ? "S" : "A"}]
      puts "metal_eco: [$net getName] breaks the antenna rule at $inst_name, so $best/$pin joins it [expr {$best_distance / 1000.0}] um away"
      ::eco_connect $best $pin $net
      if {[::loads $net] > $::load_limit} {
        error "metal_eco: [$net getName] has [::loads $net] loads with $best, over the limit of $::load_limit"
      }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  set antenna_nets [check_antennas -report_violating_nets -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antenna.rpt]
  if {$antenna_nets} {
    write_db $output_dir/6_0_metal_eco_antenna.odb
    error "metal_eco: $antenna_nets nets break the antenna rule, and no diode can be added (see 6_0_metal_eco_antenna.rpt)"
  }
  filler_placement $::env(FILL_CELLS)
} else {
  filler_placement $::env(FILL_CELLS)
  set victim [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}] 0]
  $victim setPlacementStatus PLACED
  $victim setLocation {*}[lmap value [$victim getLocation] {expr {$value + 480}}]
}
if {[::eco_fill] ne $fill_before} {
  error "metal_eco: fill differs from the released database ([llength $fill_before] cells before, [llength [::eco_fill]] after)"
}
check_placement
global_connect
::check_cells $cells_before "after routing"

# Spares used, by cell type
set report [open $::env(REPORTS_DIR)/6_0_metal_eco_spares.txt w]
foreach name [lsort $::used_spares] {
  set inst [::instance $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report "$name [[$inst getMaster] getName] [join $pins { }]"
}
close $report

write_db $output_dir/6_1_fill.odb
file copy -force $input_dir/6_final.sdc $output_dir/6_1_fill.sdc
file copy -force $input_dir/6_final.sdc $output_dir/6_final.sdc
