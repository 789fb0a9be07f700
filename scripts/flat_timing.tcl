set top [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "kvc_engine"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set engine_dir [expr {[info exists ::env(ENGINE_OUT)] ? $::env(ENGINE_OUT) : "build/kvc_engine"}]
set shard_dir [expr {[info exists ::env(SHARD_OUT)] ? $::env(SHARD_OUT) : "build/kvc_shard"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/flat_timing"}]
# Timing reads SS and FF in one session. A clock report (CLOCKS=1) reads one
# corner, since a pin's arrival property is the worst over the corners loaded.
set clocks_only [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS)}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
if {$clocks_only && [llength $corners] != 1} {
  puts "FAIL  a clock report reads one corner, not $corners"
  exit 1
}
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc finish {} {
  if {$::failures} {
    puts "flat_timing $::top $::mode: $::failures failures"
    exit 1
  }
  puts "flat_timing $::top $::mode: all passed"
  exit 0
}

# INPUTS
set sdc constraints/${top}_$mode.sdc
set inputs [list $sdc $shard_dir/6_final.v $shard_dir/6_final.spef]
if {$top eq "kvc_engine"} {
  lappend inputs $engine_dir/6_final.v $engine_dir/6_final.spef
} elseif {$top ne "kvc_shard"} {
  fail "no such block $top"
  finish
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file missing or empty"
  }
}
if {$failures} {
  finish
}
file mkdir $out

# DESIGN
# The shard's own netlist stands in for its abstract, so no shard Liberty is
# read. The kit's output-pin timing groups and the SRAM views read for a second
# corner give a warning a cell, which are left out.
suppress_msg 1212 1140
source flow/lib/kit.tcl
if {[llength $corners] == 1} {
  define_corners {*}$corners
}
read_kit_libs $corners
read_verilog $shard_dir/6_final.v
if {$top eq "kvc_engine"} {
  read_verilog $engine_dir/6_final.v
}
link_design $top

# PARASITICS
# One extraction serves both corners. The level's own file opens the corner's
# parasitics, which take the corner's name, and each shard instance adds the
# shard's extraction under its path. A shard file read with -corner alone would
# replace the top's, and one read without -corner gives the FF corner the wrong
# wire loads. A SPEF node that the netlist lacks only warns, so the warnings
# are counted.
proc read_parasitics {corner file {path {}}} {
  set args [list -corner $corner]
  if {$path ne ""} {
    lappend args -name $corner -path $path
  }
  sta::redirect_string_begin
  read_spef {*}$args $file
  set messages [sta::redirect_string_end]
  foreach line [regexp -all -inline -line {^Warning.*$} $messages] {
    lappend ::spef_warnings [string trim "$path [regsub {^Warning \d+: \S+ (line \d+, )?(.*?)\.?$} $line {\2}]"]
  }
}

set spef_warnings {}
foreach corner $corners {
  if {$top eq "kvc_engine"} {
    read_parasitics $corner $engine_dir/6_final.spef
    foreach shard $shards {
      if {[get_cells -quiet $shard] eq ""} {
        fail "no instance $shard in the engine netlist"
        finish
      }
      read_parasitics $corner $shard_dir/6_final.spef $shard
    }
  } else {
    read_parasitics $corner $shard_dir/6_final.spef
  }
}
if {[llength $spef_warnings]} {
  set distinct [lsort -unique $spef_warnings]
  fail "[llength $spef_warnings] SPEF warnings, [llength $distinct] distinct, first [join [lrange $distinct 0 2] {, }]"
}

# Drivers without parasitics pass only when they drive nothing, as the outputs
# of the clock tree's dummy loads and the reserved request bits do.
foreach corner $corners {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set listing [sta::redirect_string_end]
  set unannotated 0
  set partial 0
  set first ""
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
      set section [expr {$partially ne "" ? "partial" : "unannotated"}]
      continue
    }
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set loads [expr {[$pin net] ne "NULL"}]
    } else {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    }
    if {$section eq "unannotated" && !$loads} continue
    incr $section
    if {$first eq ""} {
      set first $name
    }
  }
  set line "$corner parasitics: $unannotated driven nets without, $partial partially annotated"
  if {$unannotated || $partial} {
    fail "$line, first $first"
  } else {
    puts "ok    $line"
  }
}

# CONSTRAINTS
# The port budgets are taken from the mean clock arrival of the routed tree. A
# constraint that matches nothing only warns, so warnings fail the check.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $sdc_warnings]} {
  fail "[llength $sdc_warnings] warnings reading $sdc, first [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

# DERATES
# Each level's constraints derate only its own macros, so the flat view sets
# both kinds again.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach master $sram_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# SCAN INPUTS
# The functional constraints make the scan ports false paths, which holds only
# while every scan input reaches nothing but SI pins, whose flops load D with
# scan_en low. The search follows nets through buffers, inverters and the
# shards' boundaries.
set scan_ends 0
set functional_ends {}
set nets {}
foreach port [get_ports scan_in*] {
  lappend nets [get_nets [get_full_name $port]]
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name] || [get_property $pin direction] ne "input"} continue
    dict set seen $name 1
    if {[get_property $pin is_hierarchical]} {
      lappend nets [get_nets $name]
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      incr scan_ends
    } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    } else {
      lappend functional_ends $name
    }
  }
}
set line "$scan_ends SI pins reached from the scan inputs"
if {!$scan_ends} {
  fail "no SI pin reached from the scan inputs"
} elseif {[llength $functional_ends]} {
  fail "$line, and [llength $functional_ends] pins that are not SI, first [join [lrange $functional_ends 0 2] {, }]"
} else {
  puts "ok    $line, and no other pin"
}

# CLOCK LATENCY
# Rise arrivals at every register's clock pin across both levels, grouped by
# level: the top's own registers and macros, and each shard's registers seen
# through the top's tree. The skew is the latest late arrival less the earliest
# early one, over all groups.
if {$clocks_only} {
  set corner [lindex $corners 0]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach shard $shards {
      if {[string match $shard/* $name]} {
        set group $shard
      }
    }
    dict lappend groups $group $pin
  }
  set levels [expr {$top eq "kvc_engine" ? [concat top $shards] : "top"}]
  foreach group $levels {
    if {![dict exists $groups $group]} {
      fail "no register clock pins in $group"
    }
  }
  set report $out/${top}_clocks_$corner.txt
  set channel [open $report w]
  puts $channel "flat clock latency of $top at $corner, mode $mode (ps)"
  puts $channel [format "%-10s %6s %9s %9s %9s %9s" group pins min_early mean_late max_late spread]
  set all_late {}
  set all_early {}
  dict for {group pins} $groups {
    set late {}
    set early {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![llength [get_property $pin clocks]] || $arrival eq "" || abs($arrival) > 1e6} {
        fail "[get_full_name $pin] has no clock arrival"
        continue
      }
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} continue
    lappend all_late {*}$late
    lappend all_early {*}$early
    puts $channel [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $late] \
      [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  }
  if {[llength $all_late]} {
    set skew [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]
    puts $channel [format "skew over all groups at %s: %.1f ps" $corner $skew]
    puts "ok    [llength $all_late] register clock pins, skew over all register clock pins [format %.1f $skew] ps at $corner"
  }
  close $channel
  puts "clocks: $report"
  finish
}

# SLACK
set report $out/${top}_$mode.txt
file delete $report
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -corner $corner]
    if {$slack > 1e20} {
      fail [format "%s %s %s %-5s no timed path" $top $mode $corner $check]
      continue
    }
    set line [format "%s %s %s %-5s worst slack %8.1f ps" $top $mode $corner $check $slack]
    if {$slack < 0} {
      fail $line
    } else {
      puts "ok    $line"
    }
    set channel [open $report a]
    puts $channel "\n$top $mode $corner $check"
    close $channel
    report_checks -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts "paths: $report"
finish
