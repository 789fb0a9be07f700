set block $::env(BLOCK)
# A trial can build into a folder of its own.
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
} else {
  set out build/$block
}
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

source flow/lib/kit.tcl
source flow/$block/setup.tcl

# WIRE MODELS
# The late kit update's stages get its own extraction rules and layer RC from
# make.
set extraction_rules [expr {[info exists ::env(EXTRACTION_RULES)] ? $::env(EXTRACTION_RULES) : "$platform_dir/rcx_patterns.rules"}]
set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "$platform_dir/setRC.tcl"}]
set_thread_count $thread_count
# A block may ask repair_design for a margin below the slew and capacitance
# limits, since routed wires come out longer than the estimates.
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
file mkdir $out/reports

# A constraint that matches nothing only warns in OpenSTA, so any warning while
# the SDC is read stops the stage.
proc read_constraints {sdc} {
  tee -variable messages "source $sdc"
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc: [join $warnings {; }]"
  }
}

# Stops the stage on an unconstrained endpoint. OpenSTA also lists endpoints
# that only a set_max_delay bounds (the reset synchronizers), so those with a
# path to report pass. Scan outputs pass until the chains are stitched, because
# a shard's abstract has no arc to its scan_out pins before that.
proc check_constraints {} {
  tee -variable listing -quiet {check_setup -verbose -unconstrained_endpoints}
  set unconstrained {}
  foreach endpoint [lrange [split [string trim $listing] \n] 1 end] {
    set endpoint [string trim $endpoint]
    if {[string match {scan_out\[*} $endpoint]} continue
    tee -variable path -quiet "report_checks -to {$endpoint} -format end"
    if {![regexp {\((MET|VIOLATED)\)} $path]} {
      lappend unconstrained $endpoint
    }
  }
  if {[llength $unconstrained]} {
    utl::error FLW 5 "[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] {, }]"
  }
}

# The modes hold scan_en constant, so the resizer would leave its net unbuffered
# and OpenSTA would leave the registers behind the clock gates untimed. The flow
# lifts the case analysis for that. Paths from scan_en itself get one shift
# period, because the pin is static in both modes and its tree would otherwise
# count as a 943 ps path to every flop.
proc read_flow_constraints {sdc} {
  read_constraints $sdc
  unset_case_analysis [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  check_constraints
}

# Loads a saved stage with the Liberty of both timing corners (or of those
# given), the wire model and the functional constraints.
proc open_stage {odb {corners {SS FF}}} {
  global layer_rc sdc_func abstract_lefs abstract_libs
  read_kit_lefs $abstract_lefs
  read_kit_libs $corners $abstract_libs
  read_db $odb
  read_flow_constraints $sdc_func
  source $layer_rc
  scale_wire_capacitance $layer_rc
  set_dont_use_cells
}

# A block may scale the wire capacitance of its estimates by layer
# (wire_cap_scale), where its extracted wires carry more coupling than the
# platform's layer RC assumes. The signal wire model takes the scale of all
# layers together (signal).
proc scale_wire_capacitance {file} {
  global wire_cap_scale
  if {![info exists wire_cap_scale]} {
    return
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set scaled 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) (.*)-capacitance (\S+)(.*)$} $line -> layer head capacitance tail]
        && [dict exists $wire_cap_scale $layer]} {
      set_layer_rc -layer $layer {*}$head -capacitance [expr {$capacitance * [dict get $wire_cap_scale $layer]}] {*}$tail
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal (.*)-capacitance (\S+)(.*)$} $line -> head capacitance tail]
        && [dict exists $wire_cap_scale signal]} {
      set_wire_rc -signal {*}$head -capacitance [expr {$capacitance * [dict get $wire_cap_scale signal]}] {*}$tail
      incr scaled
    }
  }
  if {$scaled != [dict size $wire_cap_scale]} {
    utl::error FLW 12 "wire_cap_scale names [dict size $wire_cap_scale] layers, $scaled found in $file"
  }
  utl::info FLW 13 "wire capacitance scaled: $wire_cap_scale"
}

# A net named like an instance has its SPEF nodes read as that instance's
# pins, and is no legal Verilog, so the stage stops on one.
proc check_net_names {} {
  set block [ord::get_db_block]
  set clashes [lmap net [$block getNets] {
    expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
  }]
  if {[llength $clashes]} {
    utl::error FLW 43 "[llength $clashes] nets named like instances: [join [lrange $clashes 0 9] {, }]"
  }
}

proc place_far_port_buffers {distance_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [ord::microns_to_dbu $distance_um]
  set rows [lmap row [$block getRows] {$row getBBox}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach box $rows {
      set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set y [$box yMin]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    if {$distance <= $limit} continue
    $buffer swapMaster $master
    $buffer setLocation $x $y
    incr moved
  }
  utl::info FLW 11 "$moved port buffers put on the rows nearest their pins, as $master_name"
}

# Options of every global_route call. The command sets what a call leaves out
# back to its defaults (50 congestion iterations, no congestion allowed), the
# incremental calls too. With the block's own options the post-route repair's
# incremental route of 4,576 nets ended in 13 minutes (eco-engine-4).
proc route_options {} {
  global congestion_iterations route_keep_congested route_critical_nets
  set options [list -congestion_iterations $congestion_iterations]
  if {[info exists route_keep_congested] && $route_keep_congested} {
    lappend options -allow_congestion
  }
  if {[info exists route_critical_nets]} {
    lappend options -critical_nets_percentage $route_critical_nets
  }
  return $options
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

proc report_stage {name} {
  global out
  set report $out/reports/$name.txt
  tee -file $report -quiet {report_worst_slack -max -digits 1}
  tee -file $report -append -quiet {report_worst_slack -min -digits 1}
  tee -file $report -append -quiet {report_tns -digits 1}
  tee -file $report -append -quiet {report_design_area}
  tee -file $report -append -quiet {report_vt_share}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
  tee -file $report -append -quiet {check_setup -verbose}
  puts "$name: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  puts "standard cells $cells, SLVT $slvt ([format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]%)"
}

# Every free site gets a decap or a filler. The placer takes the flavour of
# the neighbours' implant, so all three flavours are offered. Stages call this
# ahead of a detailed route, because the decaps carry M1 shapes.
proc place_fill {} {
  global vt_flavours
  set fillers {}
  foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
}

# Synthesis maps every constant to one tie cell of each kind (hilomap
# -singleton). This gives each load a tie cell of its own, before placement.
proc split_tie_cells {} {
  foreach tie [list $::tie_lo $::tie_hi] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $lib/$cell/$port
  }
}

# Under congestion the router takes the tree's double-spacing rule off one net
# at a time and repeats all its iterations after each, which never ended on the
# engine. A block that sets clock_default_rule routes its clock nets at default
# width and spacing from the start.
proc release_clock_rules {} {
  global clock_default_rule
  if {![info exists clock_default_rule] || !$clock_default_rule} {
    return
  }
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  utl::info FLW 44 "$released clock nets routed at default width and spacing"
}

# Writes base with the parasitics of the named nets (a dict by name) taken
# from extra. Both files come from estimate_parasitics, which writes the same
# header and no name map.
proc merge_spef {base extra names merged} {
  set blocks [dict create]
  set source [open $extra]
  set name ""
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      if {![dict exists $names $name]} {
        set name ""
      }
    }
    if {$name ne ""} {
      dict append blocks $name $line\n
    }
    if {$line eq "*END"} {
      set name ""
    }
  }
  close $source
  if {[dict size $blocks] != [dict size $names]} {
    utl::error FLW 80 "[dict size $blocks] of [dict size $names] nets found in $extra"
  }

  set source [open $base]
  set target [open $merged w]
  set skip 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      set skip [dict exists $blocks $name]
      if {$skip} {
        puts -nonewline $target [dict get $blocks $name]
        set written($name) 1
      }
    }
    if {!$skip} {
      puts $target $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $source

  # A net that has no route in base may have no parasitics there at all.
  foreach name [dict keys $blocks] {
    if {![info exists written($name)]} {
      puts -nonewline $target [dict get $blocks $name]
    }
  }
  close $target
}

# Extracts the routed wires into a SPEF file and reads it for each corner.
# One extraction serves every corner.
proc extract_for_corners {spef corners} {
  global extraction_rules
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
