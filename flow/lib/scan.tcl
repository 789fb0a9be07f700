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
