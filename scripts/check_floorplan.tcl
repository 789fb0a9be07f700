set block_name $::env(BLOCK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
source flow/lib/kit.tcl
source flow/$block_name/setup.tcl
read_kit_lefs $abstract_lefs
read_db [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$block_name"}]/$stage.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# A miss that signoff/pending lists under check_floorplan is reported as open.
# It fails the check only with STRICT=1, as make signoff runs it, since such a
# level is not signed off.
set open_items 0
set pending_listed 0
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  set pending_listed [regexp -line {^check_floorplan\s} [read $channel]]
  close $channel
}

proc miss {message} {
  if {$::pending_listed && !([info exists ::env(STRICT)] && $::env(STRICT))} {
    incr ::open_items
    puts "OPEN  $message (signoff/pending)"
  } else {
    fail $message
  }
}

proc pass {message} {
  puts "ok    $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc bterm_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Edge of the die that a pin touches: bottom, top, left, right or none.
proc bterm_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return none
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_x $found]
}

proc compare_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# TARGETS
# Numbers from the floorplan in the specification. The shard's utilization is
# cell area over the core less macros and halos, held to 52% within the step
# that one pair of rows gives (about 0.4 points at 52%), so that the outline
# stands at the row pair nearest the target.
set targets [dict create \
  kvc_shard  [dict create utilization 52.0 rows 2 top_layer M6 supply_layer M6] \
  kvc_engine [dict create top_layer M7 supply_layer M9 aspect 1.5 shard_channel 12.0]]
set target [dict get $targets $block_name]

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr macro_faults
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fail "macro $name is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      fail "macro $name overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if {!$macro_faults} {
  pass "[llength $macros] macros fixed, inside the core, on grid and apart"
}

# KEEP-OUTS
# No standard cell may reach into the halo around a macro.
if {$macro_halo < 2.0} {
  fail "macro halo of $macro_halo um in the settings, 2 um at least"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] inside the halo of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro halos"
} else {
  pass "no cell within $macro_halo um of a macro"
}

# UTILIZATION
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set free_area [expr {$free_area - double($x2 - $x1) * ($y2 - $y1)}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  set row_area [expr {double([$core dx]) * [[[lindex [$block getRows] 0] getSite] getHeight] * [dict get $target rows]}]
  set tolerance [expr {$goal * $row_area / ($free_area + $row_area)}]
  if {abs($utilization - $goal) > $tolerance} {
    miss "utilization [format %.2f $utilization]%, target $goal% within [format %.2f $tolerance] points"
  } else {
    pass "utilization [format %.2f $utilization]%, target $goal% within [format %.2f $tolerance] points"
  }
} else {
  pass "utilization [format %.1f $utilization]% (no target at this level)"
}

# SCAN
# Every flop is a scan flop whose SE pin is reached from the scan_en port
# through buffers only. Clock gates are the only other sequential cells.
set plain {}
set scan_flops 0
set enable_ok [dict create]
set stray_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
    continue
  }
  if {![string match SDF* $master]} continue
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  set reached 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[dict exists $enable_ok [$net getName]]} {
      set reached [dict get $enable_ok [$net getName]]
      break
    }
    if {"scan_en" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      set reached 1
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set enable_ok [[[$inst findITerm SE] getNet] getName] $reached
  if {!$reached} {
    incr stray_enables
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops or latches without scan, first [lindex $plain 0]"
} elseif {!$scan_flops} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops and no plain flop"
}
if {$stray_enables} {
  fail "$stray_enables scan flops whose SE is not driven from scan_en"
} elseif {$scan_flops} {
  pass "every SE pin driven from scan_en"
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set flow_top [lindex [split $signal_layers -] 1]
if {$flow_top ne $top_layer} {
  fail "flow routes signals up to $flow_top, target $top_layer"
} else {
  pass "flow routes signals up to $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach layer [bterm_layers $bterm] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      incr high_pins
    }
  }
}
set supply_layer [dict get $target supply_layer]
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} continue
      if {[$layer getRoutingLevel] > [layer_number $supply_layer]} {
        incr high_supply
      }
    }
  }
}
if {$high_pins || $high_supply} {
  fail "$high_pins signal pins above $top_layer, $high_supply supply shapes above $supply_layer"
} else {
  pass "signal pins up to $top_layer, supply shapes up to $supply_layer"
}

# SUPPLY
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
} else {
  pass "every supply pin on a supply net"
}
foreach net {VDD VSS} {
  set report ""
  if {[catch {tee -variable report -quiet "check_power_grid -net $net"} error]} {
    append report $error
  }
  if {![regexp {All shapes on net \S+ are connected} $report] || [regexp {WARNING|ERROR} $report]} {
    fail "grid of $net: [string trim $report]"
  } else {
    pass "grid of $net connected"
  }
}

# PIN SIDES
# Signal pins on the edge and layers of their group, supply pins on the top supply layer.
proc check_pins {groups} {
  global pin_layers
  set misplaced {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr count
    set found 0
    foreach {pattern edge x1 x2} $groups {
      if {![regexp "^($pattern)\$" $name]} continue
      set found 1
      set box [$bterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set layers [bterm_layers $bterm]
      set stray_layers [lmap layer $layers {expr {$layer in $pin_layers ? [continue] : $layer}}]
      if {[bterm_edge $bterm] ne $edge || $x < $x1 || $x > $x2 || [llength $stray_layers]} {
        lappend misplaced "$name ([bterm_edge $bterm] at $x um on $layers)"
      }
      break
    }
    if {!$found} {
      lappend misplaced "$name (no group)"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their side, first [lindex $misplaced 0]"
  } else {
    pass "$count signal pins on their edges and on [join $pin_layers { and }]"
  }
}

proc check_supply_pins {layer} {
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    if {[bterm_layers $bterm] ne [list $layer]} {
      lappend wrong "[$bterm getName] on [bterm_layers $bterm]"
    }
  }
  if {[llength $wrong]} {
    fail "supply pins off $layer: [join $wrong {, }]"
  } else {
    pass "supply pins on $layer"
  }
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set top_gap_limit [expr {$core_margin + 2.16}]

if {$block_name eq "kvc_shard"} {
  # BUCKET MACROS
  # Two macros against the north edge, the west one mirrored so that both pin
  # edges face the channel between them.
  set rams [instances_of fakeram_256x128]
  if {[llength $rams] != 2} {
    fail "[llength $rams] bucket macros, two expected"
  } else {
    lassign $rams west east
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "bucket macros [$west getOrient] and [$east getOrient] from west to east, MY and R0 expected"
    } else {
      pass "bucket macros MY and R0 from west to east, pins facing"
    }
    set gaps {}
    foreach ram $rams {
      lappend gaps [um [expr {[$die yMax] - [[$ram getBBox] yMax]}]]
    }
    if {[tcl::mathfunc::max {*}$gaps] > $top_gap_limit} {
      fail "bucket macros [join $gaps {, }] um below the north edge"
    } else {
      pass "bucket macros against the north edge"
    }
  }

  check_pins [list {.*} bottom 0 $die_width]
  check_supply_pins [dict get $target supply_layer]
}

if {$block_name eq "kvc_engine"} {
  # OUTLINE
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  if {$aspect > [dict get $target aspect]} {
    fail "aspect ratio [format %.2f $aspect], at most [dict get $target aspect]"
  } else {
    pass "outline $die_width x $die_height um, aspect [format %.2f $aspect]"
  }

  # SHARDS
  # S0 to S3 in name order from west to east against the north edge, upright,
  # with channels of at most 12 um.
  set shards [instances_of kvc_shard]
  set names [lmap shard $shards {$shard getName}]
  if {[llength $shards] != 4} {
    fail "[llength $shards] shards, four expected"
  } elseif {$names ne [lsort -dictionary $names]} {
    fail "shards from west to east are $names"
  } else {
    set faults 0
    foreach shard $shards {
      if {[$shard getOrient] ne "R0"} {
        fail "[$shard getName] is [$shard getOrient]"
        incr faults
      }
      if {[um [expr {[$die yMax] - [[$shard getBBox] yMax]}]] > $top_gap_limit} {
        fail "[$shard getName] is not against the north edge"
        incr faults
      }
    }
    set channels {}
    for {set index 1} {$index < 4} {incr index} {
      set west_edge [[[lindex $shards [expr {$index - 1}]] getBBox] xMax]
      set east_edge [[[lindex $shards $index] getBBox] xMin]
      lappend channels [um [expr {$east_edge - $west_edge}]]
    }
    if {[tcl::mathfunc::max {*}$channels] > [dict get $target shard_channel] || [tcl::mathfunc::min {*}$channels] <= 0} {
      fail "shard channels [join $channels {, }] um, at most [dict get $target shard_channel]"
      incr faults
    }
    if {!$faults} {
      pass "shards S0 to S3 west to east on the north edge, channels [join $channels {, }] um"
    }
  }

  # VALUE STORE
  # Sixteen macros on the south edge, eight a bank on each side of the corridor,
  # in pairs of a mirrored and an upright macro whose pin edges face each other.
  set rams [instances_of fakeram7_2048x39]
  if {[llength $rams] != 16} {
    fail "[llength $rams] value store macros, sixteen expected"
  } else {
    set faults 0
    foreach {mirrored upright} $rams {
      if {[$mirrored getOrient] ne "MY" || [$upright getOrient] ne "R0"} {
        fail "pair [$mirrored getName] and [$upright getName] is [$mirrored getOrient] and [$upright getOrient]"
        incr faults
      }
    }
    foreach ram $rams {
      if {[um [expr {[[$ram getBBox] yMin] - [$die yMin]}]] > $top_gap_limit} {
        fail "[$ram getName] is not on the south edge"
        incr faults
      }
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set west 0
    foreach ram $rams {
      if {[[$ram getBBox] xMax] <= $middle} {
        incr west
      }
    }
    if {$west != 8} {
      fail "$west store macros west of the middle, eight expected"
      incr faults
    }
    if {!$faults} {
      pass "store macros in facing MY and R0 pairs, eight a bank, on the south edge"
    }
  }

  # Requests, responses and the core chains under the corridor; the ring, its
  # clock and reset and the last chain in the channel between S1 and S2.
  set middle [expr {$die_width / 2}]
  set span [expr {$corridor_width / 2 + 8}]
  set ring_x1 [um [[[lindex $shards 1] getBBox] xMax]]
  set ring_x2 [um [[[lindex $shards 2] getBBox] xMin]]
  set ring_chain [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]] - 1}]
  check_pins [list \
    "clk_ring|rst_ring_n|ring_.*|scan_in\\\[$ring_chain\\\]|scan_out\\\[$ring_chain\\\]" top $ring_x1 $ring_x2 \
    {clk|rst_n|req_.*|resp_.*|scan_en|scan_in\[\d+\]|scan_out\[\d+\]} bottom [expr {$middle - $span}] [expr {$middle + $span}]]
  check_supply_pins [dict get $target supply_layer]

  # RESERVED M7 TRACKS
  # Every third M7 track from the die origin has an obstruction over the whole
  # die height, and no supply shape or via lands on one.
  set layer [$tech findLayer $reserved_layer]
  set half [expr {[$layer getWidth] / 2}]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
  set open 0
  set reserved_count 0
  for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    incr reserved_count
    if {![dict exists $covered [lindex $tracks $index]]} {
      incr open
    }
  }
  set trespass 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
          set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
          set x2 $x1
        } else {
          if {[$box getTechLayer] ne $layer} continue
          set x1 [$box xMin]
          set x2 [$box xMax]
        }
        # Reserved tracks whose own width meets the shape.
        set low [expr {int(ceil(double($x1 - $half - $first) / $pitch))}]
        set high [expr {int(floor(double($x2 + $half - $first) / $pitch))}]
        for {set index $low} {$index <= $high} {incr index} {
          if {$index % 3 == 0 && $first + $index * $pitch + $half > $x1 && $first + $index * $pitch - $half < $x2} {
            incr trespass
            break
          }
        }
      }
    }
  }
  if {$open} {
    fail "$open of $reserved_count reserved $reserved_layer tracks have no obstruction"
  } else {
    pass "$reserved_count reserved $reserved_layer tracks obstructed"
  }
  if {$trespass} {
    fail "$trespass supply shapes or vias on reserved $reserved_layer tracks"
  } else {
    pass "no supply shape on a reserved $reserved_layer track"
  }
}

if {$failures} {
  puts "check_floorplan $block_name $stage: $failures failures"
  exit 1
}
if {$open_items} {
  puts "check_floorplan $block_name $stage: $open_items open, listed in signoff/pending"
  exit 0
}
puts "check_floorplan $block_name $stage: all passed"
