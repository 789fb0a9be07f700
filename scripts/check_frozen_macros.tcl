# Holds the macros and hardened blocks of an ECO database to their places in
# the frozen one: the same instances, origins and orientations.
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc macro_places {label path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read the $label database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set places [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

set frozen [macro_places frozen $::env(FROZEN)]
set eco [macro_places ECO $::env(ECO)]
if {![dict size $frozen]} {
  fail "the frozen database $::env(FROZEN) holds no macro"
}
dict for {name place} $frozen {
  if {![dict exists $eco $name]} {
    fail "$name is missing from the ECO database"
  } elseif {[dict get $eco $name] ne $place} {
    fail "$name moved from {$place} to {[dict get $eco $name]}"
  }
}
dict for {name place} $eco {
  if {![dict exists $frozen $name]} {
    fail "$name is new in the ECO database"
  }
}

if {$failures} {
  puts "check_frozen_macros $::env(ECO): $failures failures"
  exit 1
}
puts "ok    [dict size $frozen] macros in their frozen places"
puts "check_frozen_macros $::env(ECO): all passed"
