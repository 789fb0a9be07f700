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
