# Stitches the scan flops into chains after the clock tree is built. The
# flops of one clock leaf net stay together in a chain, so that neighbours
# share their clock path and the shift needs few hold buffers. The leaf groups
# are dealt out to the chains in columns of about equal flop count from west
# to east. Each chain runs north through the west half of its column and back
# south through the east half, so that both of its ends lie near the scan
# pins on the south edge. Flops whose names match first_stages (the first
# stage of a synchronizer) are kept off the chain ends, since a chain end
# drives a port. The order is appended to a report, one line a flop.
proc stitch_scan_chains {flops chains in_port out_port buffer_master first_stages report} {
  set block [ord::get_db_block]
  set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain_count [llength $chains]

  # LEAF GROUPS
  set groups [dict create]
  set flop_count [llength $flops]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $x $y]
  }
  set clusters {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend clusters [list [snake_order $members $band 0] [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  set clusters [lsort -integer -index 1 $clusters]

  # COLUMNS
  set columns {}
  set column {}
  set filled 0
  foreach cluster $clusters {
    lappend column $cluster
    incr filled [lindex $cluster 3]
    if {$filled >= $flop_count * ([llength $columns] + 1) / $chain_count && [llength $columns] < $chain_count - 1} {
      lappend columns $column
      set column {}
    }
  }
  lappend columns $column

  set channel [open $report a]
  foreach chain $chains column $columns {
    set half [expr {[llength $column] / 2}]
    set west [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order {}
    foreach cluster [concat $west $east] {
      lappend order {*}[lindex $cluster 0]
    }

    # SYNCHRONIZER STAGES
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![matches_any [[lindex $order $index] getName] $first_stages]} break
    }
    if {$index != $last} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }

    # SCAN INPUT
    set in_bterm [$block findBTerm "$in_port\[$chain\]"]
    set in_name "scan_input_$chain"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $in_name]
    [$buffer findITerm A] connect [$in_bterm getNet]
    set previous [odb::dbNet_create $block ${in_name}_net]
    [$buffer findITerm Y] connect $previous
    # The buffer goes a band inside the core from the pin, which is on the
    # south edge or, for the ring chain, on the north edge.
    set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    if {[$pin_box yMax] >= [$core yMax]} {
      $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - 2 * $band}]
    } else {
      $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + $band}]
    }
    $buffer setPlacementStatus PLACED

    # CHAIN
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
      puts $channel "$chain [$inst getName]"
    }

    # SCAN OUTPUT
    # The port's driver is the buffer that synthesis put between the tie cell
    # and the port. It keeps its place and takes the last flop instead.
    set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    set driver_input NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_input [[$iterm getInst] findITerm A]
      }
    }
    if {$driver_input eq "NULL"} {
      utl::error FLW 8 "$out_port\[$chain\] has no buffer to take the chain"
    }
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    remove_dead_tie $tie_net
    utl::info FLW 7 "scan chain $chain: [llength $order] flops"
  }
  close $channel
}

# Scan flops whose clock comes from the port named, through buffers and clock
# gates.
proc scan_flops_of_clock {port} {
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_source [$inst findITerm CLK]] eq $port} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc snake_order {flops band flip} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {($key + $flip) % 2} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A tie cell left with no load goes, with its net.
proc remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} return
  set iterm [lindex [$net getITerms] 0]
  if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} return
  odb::dbInst_destroy [$iterm getInst]
  odb::dbNet_destroy $net
}

# Hold misses that the resizer leaves on scan inputs get delay buffers at the
# SI pin, as many as the miss and the margin need. The SI pin is a scan path
# alone, so the delay costs no functional path anything.
proc pad_scan_hold {buffer_master step_ps margin_ps} {
  tee -variable listing -quiet [list report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max $margin_ps]
  set added 0
  set pins 0
  foreach line [split $listing \n] {
    if {![regexp {^(\S+/SI) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} continue
    set count [expr {int(ceil(($margin_ps - $slack) / $step_ps))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_master \
        -buffer_name scan_hold_[incr ::scan_hold_count] -net_name scan_hold_net_$::scan_hold_count
      incr added
    }
    incr pins
  }
  utl::info FLW 25 "scan hold: $added delay buffers at $pins SI pins"
  return $added
}
set scan_hold_count 0
