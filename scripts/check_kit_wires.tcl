set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set out [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]
set failures 0

# Ratios are held to a relative tolerance of 1e-6. The generator writes nine
# significant digits, so only a wrong factor reaches it.
set tolerance 1e-6

# Expected ratios, stated here apart from the generator
set expected_capacitance [dict create M1 1.10 M2 1.10 M3 1.10 M4 1.06 M5 1.06 M6 1.06 M7 1.06 signal 1.10 clock 1.10]
set routing {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

proc capacitance_factor {name} {
  expr {[dict exists $::expected_capacitance $name] ? [dict get $::expected_capacitance $name] : 1.0}
}

# Adds one pair of values to a layer's tally. Two zeros give no ratio, and a
# zero against a non-zero value is a mismatch.
proc tally {key installed generated} {
  global ratios
  if {$installed == 0 && $generated == 0} {
    dict incr ratios $key,zeros
    return
  }
  if {$installed == 0 || $generated == 0} {
    dict incr ratios $key,mismatch
    return
  }
  dict lappend ratios $key [expr {double($generated) / $installed}]
}

# Prints the range of one quantity and judges it against its expected ratio.
proc judge {label key want} {
  global ratios tolerance
  set values [expr {[dict exists $ratios $key] ? [dict get $ratios $key] : {}}]
  set zeros [expr {[dict exists $ratios $key,zeros] ? [dict get $ratios $key,zeros] : 0}]
  set mismatch [expr {[dict exists $ratios $key,mismatch] ? [dict get $ratios $key,mismatch] : 0}]
  if {[llength $values] == 0 && $zeros == 0} {
    fail "$label: no value found"
    return
  }
  if {[llength $values]} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set range [format "%.6f to %.6f" $low $high]
    set ok [expr {abs($low / $want - 1) <= $tolerance && abs($high / $want - 1) <= $tolerance}]
  } else {
    set range "zero only"
    set ok [expr {$want == 1.0}]
  }
  if {$mismatch} {
    append range ", $mismatch values zero in one file only"
    set ok 0
  }
  set line [format "%-34s %-40s want %.2f" $label $range $want]
  if {$ok} {
    puts "ok    $line"
  } else {
    fail $line
  }
}

# EXTRACTION RULES
set installed_rules [read_lines $platform_dir/rcx_patterns.rules]
foreach corner {SS TT FF} {
  set ratios [dict create]
  set generated_rules [read_lines $out/rcx_$corner.rules]
  if {![llength $generated_rules]} continue
  if {[llength $generated_rules] != [llength $installed_rules]} {
    fail "rcx_$corner.rules has [llength $generated_rules] lines, the platform's rules [llength $installed_rules]"
    continue
  }
  set layer ""
  set table ""
  set number 0
  foreach installed $installed_rules generated $generated_rules {
    incr number
    if {[regexp {^Metal\s+(\d+)\s+(\S+)} $installed -> level table]} {
      set layer [lindex $routing [expr {$level - 1}]]
    }
    set numeric [expr {[llength $installed] == 4 && [string is double -strict [lindex $installed 0]]}]
    if {!$numeric || $layer eq ""} {
      if {$installed ne $generated} {
        fail "rcx_$corner.rules line $number differs from the platform's: $generated"
      }
      continue
    }
    if {[llength $generated] != 4 || [lsearch -not -regexp $generated {^[-+0-9.eE]+$}] >= 0} {
      fail "rcx_$corner.rules line $number cannot be read: $generated"
      continue
    }
    if {$table eq "RESOVER"} {
      foreach a $installed b $generated {
        tally $layer,resistance $a $b
      }
      continue
    }
    lassign $installed distance coupling fringe resistance
    lassign $generated new_distance new_coupling new_fringe new_resistance
    tally $layer,distance $distance $new_distance
    tally $layer,capacitance $coupling $new_coupling
    tally $layer,capacitance $fringe $new_fringe
    tally $layer,resistance $resistance $new_resistance
  }
  foreach layer $routing {
    judge "rcx_$corner.rules $layer capacitance" $layer,capacitance [capacitance_factor $layer]
    judge "rcx_$corner.rules $layer resistance" $layer,resistance 1.0
    judge "rcx_$corner.rules $layer spacing" $layer,distance 1.0
  }
}

# LAYER RC
# Every set_layer_rc and set_wire_rc setting, keyed by its layer, via or kind.
proc read_settings {path} {
  set settings [dict create]
  foreach line [read_lines $path] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^set_(layer|wire)_rc -(layer|via|signal|clock) ?(\S*)} $line -> command kind name]} {
      fail "cannot read $path: $line"
      continue
    }
    set key [expr {$command eq "wire" ? $kind : $name}]
    foreach quantity {resistance capacitance} {
      if {[regexp -- "-$quantity (\\S+)" $line -> value]} {
        dict set settings $key $quantity $value
      }
    }
  }
  return $settings
}

set ratios [dict create]
set installed_settings [read_settings $platform_dir/setRC.tcl]
set generated_settings [read_settings $out/setRC.tcl]
if {![dict size $installed_settings] || ![dict size $generated_settings]} {
  fail "no layer RC setting to compare in setRC.tcl"
  set installed_settings {}
} elseif {[lsort [dict keys $installed_settings]] ne [lsort [dict keys $generated_settings]]} {
  fail "setRC.tcl sets [lsort [dict keys $generated_settings]], the platform's [lsort [dict keys $installed_settings]]"
}
dict for {key values} $installed_settings {
  foreach quantity {resistance capacitance} {
    if {![dict exists $values $quantity]} continue
    if {![dict exists $generated_settings $key $quantity]} {
      fail "setRC.tcl gives $key no $quantity"
      continue
    }
    tally $key,$quantity [dict get $values $quantity] [dict get $generated_settings $key $quantity]
  }
}
dict for {key values} $installed_settings {
  if {[dict exists $values capacitance]} {
    judge "setRC.tcl $key capacitance" $key,capacitance [capacitance_factor $key]
  }
  judge "setRC.tcl $key resistance" $key,resistance 1.0
}

if {$failures} {
  puts "check_kit_wires $out: $failures failures"
  exit 1
}
puts "check_kit_wires $out: all passed"
