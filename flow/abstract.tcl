source flow/lib/stage.tcl
set corner $::env(CORNER)
file mkdir $out/views

# One corner a session. With several loaded, every view would carry the slow
# clock to output, which hides hold at the top.
read_kit_lefs $abstract_lefs
read_kit_libs [list $corner] $abstract_libs
read_db $out/6_final.odb

# The views are written without the driving cell, which write_timing_model would
# otherwise add to every arc. Each corner writes its own copy of the SDC, since
# make may run the corners side by side.
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set abstract_sdc $out/views/abstract_$corner.sdc
set channel [open $abstract_sdc w]
puts $channel [join [lsearch -all -inline -not $lines set_driving_cell*] \n]
close $channel
set ::clock_tree_built 1
read_constraints $abstract_sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# ABSTRACT
set lef $out/views/$design.lef
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lef
}

# RESERVED TRACKS
# The bloated obstruction covers the whole layer, which would keep the chip's
# bus off the tracks reserved for it. The obstruction is cut into strips that
# leave every third track from the die origin free by the layer's spacing.
if {$corner eq "SS" && [info exists reserved_layer]} {
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set reserved [lmap {x next_1 next_2} [[[ord::get_db_block] findTrackGrid $layer] getGridX] {ord::dbu_to_microns $x}]
  set clearance [ord::dbu_to_microns [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]

  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set cut {}
  set strips 0
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set section [expr {$name eq $reserved_layer ? "reserved" : "obs"}]
    } elseif {$section eq "reserved" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set left $x1
      foreach x [concat $reserved [expr {$x2 + $clearance}]] {
        set right [expr {min($x - $clearance, $x2)}]
        if {$right > $left} {
          lappend cut [format "     RECT  %.3f %s %.3f %s ;" $left $y1 $right $y2]
          incr strips
        }
        set left [expr {max($left, $x + $clearance)}]
      }
      continue
    }
    lappend cut $line
  }
  if {!$strips} {
    utl::error FLW 70 "$lef has no obstruction on $reserved_layer to cut"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $cut \n]
  close $channel
  utl::info FLW 71 "$reserved_layer obstruction cut into $strips strips, [llength $reserved] tracks left free"
}
