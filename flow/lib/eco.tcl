# The late kit update bans the xp33 drive of every AOI and OAI cell with a series
# stack of three or more transistors. An AOI's pull-down stack is its largest
# digit and its pull-up stack the number of digits, the other way round for an
# OAI, so AOI211, AOI31 and OAI222 are banned and AOI21 and OAI22 are not.
proc banned_master {name} {
  if {![regexp {^(AOI|OAI)(\d+)xp33_} $name -> kind digits]} {
    return 0
  }
  set stack [llength [split $digits {}]]
  foreach digit [split $digits {}] {
    set stack [expr {max($stack, $digit)}]
  }
  return [expr {$stack >= 3}]
}

proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[banned_master [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Each banned instance takes another drive of its own cell in its own flavour,
# where the kit has one that is not banned (AOI31xp67 for AOI31xp33). The
# others have no such drive, and one of them stops the stage.
proc swap_banned_cells {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach name [banned_instances] {
    set master [[$block findInst $name] getMaster]
    regexp {^(.*)xp33_(ASAP7_75t_\w+)$} [$master getName] -> base flavour
    set drives {}
    foreach cell [get_lib_cells "*/${base}x*_$flavour"] {
      set cell_name [get_name $cell]
      if {![banned_master $cell_name] && [[ord::get_db] findMaster $cell_name] ne "NULL"} {
        lappend drives $cell_name
      }
    }
    if {![llength $drives]} {
      utl::error FLW 32 "$name: no allowed drive of [$master getName]"
    }
    replace_cell $name [lindex [lsort $drives] 0]
    incr swapped
  }
  utl::info FLW 33 "$swapped banned instances swapped"
  return $swapped
}
