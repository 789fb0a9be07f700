# Procedures of the post-route repair.

proc report_eco_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 63 "$label: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# For each signal net, the sorted names of the pins that it joins.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[is_supply $net]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# For each cell, its master, origin and orientation.
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [instance_place $inst]
  }
  return $places
}

proc instance_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc lock_unchanged_cells {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [instance_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 64 "[llength $locked] unchanged cells locked for the legalization"
  return $locked
}

proc unlock_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets that are new, whose pins changed, or that reach a cell that is
# new, moved or of another master. Fillers are left out, since the repair
# removed and placed them again and they have no signal pins.
proc changed_nets {signatures places} {
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [instance_place $inst]} {
      dict set moved $name 1
    }
  }
  set dirty {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_supply $net]} continue
    set name [$net getName]
    set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend dirty $net
    }
  }
  return $dirty
}

# Register clock pins whose slew at the corner exceeds the limit are taken off
# their leaf net, one buffer at the centroid of each cluster (pin_clusters). A pin within the limit at the
# slowest corner is within it at every corner, so only the others are read at
# the corner that the limit names.
proc fix_clock_pin_slew {corner limit_ps buffer_master {cluster_um 0}} {
  set far [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[sta::time_sta_ui [get_property $pin slew_max]] <= $limit_ps} continue
    tee -variable text -quiet [list report_slews -corner $corner $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      utl::error FLW 67 "cannot read the slew of [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) <= $limit_ps} continue
    set net [get_nets -of_objects $pin]
    dict lappend far [get_full_name $net] $pin
  }
  set added 0
  dict for {net_name pins} $far {
    foreach cluster [pin_clusters $pins $cluster_um] {
      set xs 0.0
      set ys 0.0
      foreach pin $cluster {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set count [llength $cluster]
      set x [ord::dbu_to_microns [expr {round($xs / $count)}]]
      set y [ord::dbu_to_microns [expr {round($ys / $count)}]]
      incr ::eco_clock_count
      insert_buffer -buffer_cell $buffer_master -load_pins $cluster -location [list $x $y] \
        -buffer_name eco_clock_$::eco_clock_count -net_name eco_clock_net_$::eco_clock_count
      incr added
      utl::info FLW 65 "clock net $net_name: buffer eco_clock_$::eco_clock_count at ($x, $y) for $count pins over $limit_ps ps at $corner"
    }
  }
  utl::info FLW 66 "[dict size $far] clock nets with pins over $limit_ps ps at $corner, $added buffers added"
  return $added
}

# Far pins of one net, in groups that lie within cluster_um of their first pin
# in x and in y. A single buffer at the centre of a long leaf net's far pins
# drove 55 fF and gave a pin 29 um from it 472 ps of slew (eco-engine-7).
# A cluster_um of 0 keeps every far pin of a net in one group.
proc pin_clusters {pins cluster_um} {
  if {$cluster_um <= 0} {
    return [list $pins]
  }
  set limit [ord::microns_to_dbu $cluster_um]
  set seeds {}
  set clusters {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index 0
    set placed 0
    foreach seed $seeds {
      lassign $seed seed_x seed_y
      if {abs($x - $seed_x) <= $limit && abs($y - $seed_y) <= $limit} {
        lset clusters $index [concat [lindex $clusters $index] [list $pin]]
        set placed 1
        break
      }
      incr index
    }
    if {!$placed} {
      lappend seeds [list $x $y]
      lappend clusters [list $pin]
    }
  }
  return $clusters
}
set eco_clock_count 0

# Post-route clock balance. The tree was balanced on estimated wires, and the
# routed groups drift apart: on route-engine-4 the groups' mean arrivals at SS
# spread from 530.6 to 613.3 ps (653.2 behind one displaced delay chain), where
# the tree had left them within 37 ps of each other, that chain aside (clock
# reports at 4_cts and 6_final, runs/engine_route3.rst). Each group more than a step
# behind the latest one gets delay buffers at its root for the difference,
# rounded down, since the new wires add delay of their own. The shards' and the
# store macros' clock pins keep their advance on the new mean: each gets delay
# buffers ahead of its pin buffer. Reads the arrivals of the extracted
# parasitics in memory, so it runs once.
proc balance_routed_clocks {root_net buffer_master step_ps shard_advance_ps macro_advance_ps} {
  set block [ord::get_db_block]
  set groups [clock_groups $root_net]
  set latencies [group_latencies $groups]
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set low [tcl::mathfunc::min {*}[dict values $latencies]]
  set added 0
  set padded 0
  dict for {net latency} $latencies {
    set count [expr {int(($target - $latency) / $step_ps)}]
    if {$count < 1} continue
    incr padded
    set gate [[driver_of $net] getInst]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_master -location $location \
        -buffer_name eco_clock_delay_[incr ::eco_clock_delay_count]
      incr added
    }
  }
  utl::info FLW 68 "routed clock balance: [llength $groups] groups from [format %.1f $low] to [format %.1f $target] ps at SS, $added delay buffers in $padded groups"

  # MACRO PINS
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set pin_buffer [[driver_of [$pin getNet]] getInst]
    set advance [expr {[[$inst getMaster] getName] eq "kvc_shard" ? $shard_advance_ps : $macro_advance_ps}]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set count [expr {int(($target - $advance - $arrival) / $step_ps)}]
    utl::info FLW 69 "[$inst getName] clock pin at [format %.1f $arrival] ps, target [format %.1f [expr {$target - $advance}]] ps, [expr {max($count, 0)}] delay buffers"
    lassign [$pin_buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins [$pin_buffer getName]/A] -buffer_cell $buffer_master \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_delay_[incr ::eco_clock_delay_count] -net_name eco_clock_delay_net_$::eco_clock_delay_count
      incr added
    }
  }
  return $added
}
set eco_clock_delay_count 0

# A guide file of write_guides by net: the net's name, then its boxes between
# parentheses.
proc read_guide_file {file} {
  set blocks [dict create]
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} {
      set name ""
    } elseif {$name eq ""} {
      set name $line
      dict set blocks $name {}
    } else {
      dict lappend blocks $name $line
    }
  }
  close $channel
  return $blocks
}

proc write_guide_file {file blocks} {
  set channel [open $file w]
  dict for {name lines} $blocks {
    puts $channel $name
    puts $channel "("
    foreach line $lines {
      puts $channel $line
    }
    puts $channel ")"
  }
  close $channel
}
