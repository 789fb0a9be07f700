# Every plain flop becomes the scan flop of the same drive, flavour and clock
# edge, under its own name. SI waits on the scan enable net until the chains are
# stitched, so shift mode loads a constant and no timing path is added.
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    utl::error FLW 2 "no net $scan_enable for the scan enables"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $enable_net
  }

  # Anything sequential left without a scan twin stops the flow.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      utl::error FLW 3 "[$inst getName] ($master) has no scan flop"
    }
  }
  utl::info FLW 4 "[llength $flops] flops replaced by scan flops"
}

# Builds one level of the scan enable tree from placed loads. The loads are
# split at the median of their wider side until a group holds at most
# max_loads, and each group gets a buffer at its centroid. Called twice, it
# gives two levels. Left to repair_design alone, the net of 50,000 pins made
# each timing update of the engine take minutes.
proc split_loads {iterms max_loads} {
  if {[llength $iterms] <= $max_loads} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [split_loads $low $max_loads] [split_loads $high $max_loads]]
}

proc buffer_by_clusters {net max_loads buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }

  set count 0
  foreach group [split_loads $loads $max_loads] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name "[$net getName]_tree[incr ::enable_tree_count]"
    set branch [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
set enable_tree_count 0
