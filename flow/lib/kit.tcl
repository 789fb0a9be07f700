set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/kit/lib

# Threshold flavours, the first giving the flops and ties
set vt_flavours {L R SL}

# Cells the flow must not pick. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan
# twin, and the xp and x1p cells are barred as in the platform, to ease
# congestion. Synthesis also leaves scan flops and clock gates alone, since they
# come only from the scan pass and the RTL.
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set synth_dont_use_cells [concat $dont_use_cells SDF* ICG*]

set sram_masters {fakeram_256x128 fakeram7_2048x39}

# Tie cells and their output pins, for synthesis and for the floorplans.
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

proc cell_libs {corner {flavours {}}} {
  global kit_lib_dir vt_flavours
  if {![llength $flavours]} {
    set flavours $vt_flavours
  }
  set files {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
    }
  }
  return $files
}

proc sram_libs {} {
  global platform_dir sram_masters
  set files {}
  foreach master $sram_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

proc read_kit_lefs {{extra_lefs {}}} {
  global platform_dir vt_flavours sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Liberty for one corner or several. The SRAMs have a typical view only, which
# serves every corner.
proc read_kit_libs {corners {extra_libs {}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set flags {}
    if {[llength $corners] > 1} {
      set flags [list -corner $corner]
    }
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
      read_liberty {*}$flags $lib
    }
    foreach {lib_corner lib} $extra_libs {
      if {$lib_corner eq $corner} {
        read_liberty {*}$flags $lib
      }
    }
  }
}

proc set_dont_use_cells {} {
  global dont_use_cells
  foreach pattern [concat $dont_use_cells DFFHQNx* DFFLQNx*] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
