# Macro clock pins come off the clock net before the tree is built and go
# back on through hang_macro_clocks.
proc detach_macro_clocks {pin_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    lappend pins $iterm
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"}]
}

# The dummy loads that the tree builder adds for balance drive no net.
proc is_dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# Takes out the tree builder's delay buffers, which it puts in to balance the
# clock gates against the ungated flops as if nothing hung below the gates.
proc remove_delay_buffers {pattern} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr count
  }
  return $count
}

# 1 if every sink below the net, through buffers, is a flop.
proc flops_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      if {![flops_only [[$inst findITerm Y] getNet]]} {
        return 0
      }
    } elseif {![string match SDF* [[$inst getMaster] getName]] && ![is_dummy_load $inst]} {
      return 0
    }
  }
  return 1
}

# The clock groups: nets below which only flops hang, each the output of a
# clock gate or the highest such net of the ungated tree.
proc clock_groups {net} {
  if {[flops_only $net]} {
    return [list $net]
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend groups {*}[clock_groups [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups {*}[clock_groups [[$inst findITerm GCLK] getNet]]
    }
  }
  return $groups
}

proc group_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend flops {*}[group_flops [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Every net of a clock's network, from its port through buffers, inverters
# and clock gates down to the sinks.
proc clock_network {root_net} {
  set nets {}
  set seen [dict create]
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The nets of every clock's network in the constraints.
proc clock_network_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend nets {*}[clock_network [[ord::get_db_block] findNet [get_full_name $port]]]
    }
  }
  return $nets
}

# Mean late arrival at the flops' clock pins, in ps.
proc mean_latency {flops} {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Each group's mean late arrival at its flops, by group net.
proc group_latencies {groups} {
  set latencies [dict create]
  foreach net $groups {
    dict set latencies $net [mean_latency [group_flops $net]]
  }
  return $latencies
}

# Delays the early clock groups up to the latest one. A chain of buffers goes
# in at the root of each group that is more than one step early, and a second
# pass corrects the estimate of the step. With gate_side "input", a gated
# group's chain goes ahead of its clock gate, which is then clocked later and
# leaves its enable paths that much more time. With a displacement limit given,
# each pass ends with a legalization, so that the next pass measures the chains
# where they stand: on route-engine-4 the legalizer moved the three delay
# buffers of one gate 25 um apart each, which left that group 65 ps behind the
# others at the end of the stage, where no pass saw it.
proc balance_clock_groups {root_net buffer_master step_ps {gate_side output} {passes 2} {legalize {}}} {
  set groups [clock_groups $root_net]
  estimate_parasitics -placement
  for {set pass 0} {$pass < $passes} {incr pass} {
    set latencies [group_latencies $groups]

    # TARGET
    # The first pass sets it at the latest group, and later passes raise it only
    # for a group without a delay chain of its own. A group that a chain
    # overshoots loses buffers instead.
    if {$pass == 0} {
      set target [tcl::mathfunc::max {*}[dict values $latencies]]
    }
    dict for {net latency} $latencies {
      if {$latency > $target && ![string match clock_delay_* [[[driver_of $net] getInst] getName]]} {
        set target $latency
      }
    }

    set added 0
    set removed 0
    dict for {net latency} $latencies {
      set count [expr {int(($target - $latency) / $step_ps)}]
      for {set index 0} {$index < $count} {incr index} {
        set driver [driver_of $net]
        set gate [$driver getInst]
        lassign [$gate getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {$gate_side eq "input" && [string match ICG* [[$gate getMaster] getName]]} {
          insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $buffer_master \
            -location $location -buffer_name clock_delay_[incr ::clock_delay_count]
        } else {
          insert_buffer -net [$net getName] -buffer_cell $buffer_master \
            -location $location -buffer_name clock_delay_[incr ::clock_delay_count]
        }
        incr added
      }
      for {set index $count} {$index < 0 && [remove_last_delay $net]} {incr index} {
        incr removed
      }
    }
    utl::info FLW 20 "clock balance pass $pass: [llength $groups] groups, target [format %.1f $target] ps, $added delay buffers added, $removed removed"
    if {[llength $legalize]} {
      legalize_around_clock_tree $legalize
    }
    estimate_parasitics -placement
  }
}

# Legalizes with the clock tree's own buffers and gates held in place, so that
# the delay buffers and the logic make room around them. With every cell free
# to move up to 150 um, a group that got no delay buffers came out 76 ps later
# after the first pass's legalization (cts-engine-12, 844 delay buffers).
proc legalize_around_clock_tree {displacement} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match clock_delay_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement -max_displacement $displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Takes the delay buffer that drives a group net out of its chain. Returns 0
# where the net's driver is no delay buffer.
proc remove_last_delay {net} {
  set buffer [[driver_of $net] getInst]
  if {![string match clock_delay_* [$buffer getName]]} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  set previous [driver_of $input]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  $previous disconnect
  $previous connect $net
  odb::dbInst_destroy $buffer
  if {[llength [$input getITerms]] == 0} {
    odb::dbNet_destroy $input
  }
  return 1
}
set clock_delay_count 0

proc scan_flops {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
}

# The arrival that a pin clocked advance_ps ahead of the mean of the flops on
# the root net's clock port needs. Flops of another clock would pull the mean.
proc clock_target {root_net advance_ps} {
  set port [[lindex [$root_net getBTerms] 0] getName]
  return [expr {[mean_latency [scan_flops_of_clock $port]] - $advance_ps}]
}

# A buffer of its own at a macro clock pin, since the pin loads 25 fF. Its
# output net is named apart from it, so that SPEF readers and Verilog keep the
# two apart.
proc pin_clock_buffer {pin buffer_master} {
  set block [ord::get_db_block]
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name "[[$pin getInst] getName]_clock"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x [expr {$pin_y - 4 * $site_height}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hangs each macro clock pin on the ungated tree through a buffer at the pin.
# The buffer's input goes to the tree net whose arrival is nearest the flops'
# mean less the advance. A second pass moves it by the error that the first one
# leaves. With trunks_only, nets that drive flops are left out, since a group
# net that also drove a macro would no longer count as a group in the balance.
proc hang_macro_clocks {pins root_net buffer_master advance_ps {trunks_only 0}} {
  set block [ord::get_db_block]
  set target [clock_target $root_net $advance_ps]

  # UNGATED TREE NETS
  set candidates {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [driver_of $net]
    set flop_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_clock_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flop_loads
      }
    }
    if {$driver ne "NULL" && !($trunks_only && $flop_loads)} {
      lappend candidates [list $net [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]]
    }
  }

  # BUFFERS
  set hung {}
  foreach pin $pins {
    lappend hung [list $pin [pin_clock_buffer $pin $buffer_master] 25.0]
  }

  # SOURCE NETS
  for {set pass 0} {$pass < 2} {incr pass} {
    set next {}
    foreach entry $hung {
      lassign $entry pin buffer offset
      lassign [$pin getAvgXY] found pin_x pin_y
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate net arrival
        lassign [[[driver_of $net] getInst] getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set cost [expr {abs($arrival + $offset - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
      lappend next [list $pin $buffer $best_arrival]
    }
    estimate_parasitics -placement
    set hung {}
    foreach entry $next {
      lassign $entry pin buffer source_arrival
      set inst [$pin getInst]
      set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
      utl::info FLW 21 "[$inst getName] clock pass $pass from [[[$buffer findITerm A] getNet] getName] at [format %.1f $arrival] ps, target [format %.1f $target] ps"
      lappend hung [list $pin $buffer [expr {$arrival - $source_arrival}]]
    }
  }
}

# The clock gate above a flop's clock pin, or "ungated".
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ungated
}

# The root net's driver, or four rows inside its port, in dbu.
proc root_location {root_net} {
  set root_driver [driver_of $root_net]
  if {$root_driver ne "NULL"} {
    return [[$root_driver getInst] getLocation]
  }
  set site_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set pin_box [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$pin_box xMin] [expr {[$pin_box yMax] + 4 * $site_height}]]
}

# Feeds each pin from the root net through a chain of its own: repeaters from
# the root that carry the long wire and a buffer at the pin. Used for the
# shards' clock pins, whose targets lie far above the tree's root and far below
# its leaves near them.
proc feed_from_root {pins root_net buffer_master} {
  set block [ord::get_db_block]
  lassign [root_location $root_net] root_x root_y

  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [pin_clock_buffer $pin $buffer_master]
    set name [$buffer getName]

    # Repeaters about every 80 um along the way carry the long wire.
    set distance [ord::dbu_to_microns [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]]
    set stages [expr {max(1, int(ceil($distance / 80.0)))}]
    set source $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${name}_feed_$stage"]
      set chain_net [odb::dbNet_create $block "${name}_chain_$stage"]
      $chain_net setSigType CLOCK
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $chain_net
      set fraction [expr {double($stage) / $stages}]
      $repeater setLocation [expr {int($root_x + $fraction * ($pin_x - $root_x))}] [expr {int($root_y + $fraction * ($pin_y - $root_y))}]
      $repeater setPlacementStatus PLACED
      set source $chain_net
    }
    [$buffer findITerm A] connect $chain_net
  }
}

# The latest arrival among the pins, in ps.
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}

# Delays every load of the root net except the pins' own feeds by a chain of
# buffers next to the root, until the latest pin is clocked no later than its
# advance ahead of the flops' mean. A pin fed from the root cannot be clocked
# earlier than its wire allows, so the rest of the tree comes later instead.
# A buffer here moved the tree by 22.6 ps in tree-engine-1, not by the step of
# a delay buffer at a group (18 ps), so that tree stands 29.6 ps later than
# its shards need, and they take delay buffers for it.
proc delay_tree_root {root_net pins buffer_master advance_ps step_ps} {
  set feeds {}
  foreach pin $pins {
    set net [$pin getNet]
    while {$net ne $root_net} {
      set driver [driver_of $net]
      dict set feeds [[$driver getInst] getName] 1
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $feeds [[$iterm getInst] getName]]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set location [lmap value [root_location $root_net] {ord::dbu_to_microns $value}]
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set late [expr {[latest_arrival $pins] - [clock_target $root_net $advance_ps]}]
    set count [expr {int(round($late / $step_ps))}]
    utl::info FLW 89 "tree root pass $pass: latest fed pin [format %.1f $late] ps behind its target, $count delay buffers to add"
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $loads -buffer_cell $buffer_master -location $location \
        -buffer_name clock_delay_[incr ::clock_delay_count] -net_name clock_delay_net_$::clock_delay_count
    }
  }
}

# Delays each pin's clock, at the buffer that drives the pin, until it is
# clocked advance_ps ahead of the flops' mean. Each pass adds delay buffers for
# what is still early.
proc advance_clock_pins {pins root_net delay_master advance_ps step_ps {passes 3}} {
  set block [ord::get_db_block]
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set target [clock_target $root_net $advance_ps]
    foreach pin $pins {
      set name [[$pin getInst] getName]
      set arrival [get_property [get_pins $name/[[$pin getMTerm] getName]] arrival_max_rise]
      set count [expr {int(round(($target - $arrival) / $step_ps))}]
      utl::info FLW 23 "$name clock pass $pass at [format %.1f $arrival] ps, target [format %.1f $target] ps, $count delay buffers to add"
      set buffer [[driver_of [$pin getNet]] getInst]
      lassign [$buffer getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 2 * $site_height}]]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell $delay_master -location $location \
          -buffer_name clock_delay_[incr ::clock_delay_count] -net_name clock_delay_net_$::clock_delay_count
      }
    }
  }
}

# Registers on the paths of the ports named: the flops that an input reaches
# through logic alone, at D, and those that reach an output through logic alone.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set registers [dict create]
  set forward {}
  set backward {}
  foreach port [get_ports $ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] $inst
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set registers [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![$input isClocked]} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

# Puts the port registers' clock within tolerance_ps of the mean arrival at the
# flops of the clock, since their port budgets count from that mean. Early
# registers get delay buffers at their clock pins, grouped by leaf net and by
# the number of steps they need. A late register cannot be moved up without
# leaving its clock gate, and is reported.
proc align_port_registers {ports clock_port buffer_master step_ps tolerance_ps} {
  set target [mean_latency [scan_flops_of_clock $clock_port]]
  set registers [port_registers $ports]
  set added 0
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set buckets [dict create]
    set late 0
    foreach inst $registers {
      set clock_pin [get_pins [$inst getName]/CLK]
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival > $target + $tolerance_ps} {
        incr late
      } elseif {$arrival < $target - $tolerance_ps} {
        set steps [expr {max(1, int(round(($target - $arrival) / $step_ps)))}]
        dict lappend buckets [list [[[$inst findITerm CLK] getNet] getName] $steps] $clock_pin
      }
    }
    set early 0
    dict for {key pins} $buckets {
      lassign $key net steps
      incr early [llength $pins]
      for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -load_pins $pins -buffer_cell $buffer_master \
          -buffer_name clock_delay_[incr ::clock_delay_count] -net_name clock_delay_net_$::clock_delay_count
        incr added
      }
    }
    utl::info FLW 24 "port registers pass $pass: [llength $registers] on $ports, target [format %.1f $target] ps, $early early, $late late, $added delay buffers in all"
  }
  estimate_parasitics -placement
  return $late
}
