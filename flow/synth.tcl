yosys -import

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# A trial can build into a folder of its own.
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
} else {
  set out build/$block
}
file mkdir $out/reports

# LIBRARIES
set seq_lib [lsearch -inline [cell_libs SS] *SEQ_[lindex $vt_flavours 0]VT*]
set logic_libs [lsearch -all -inline -not [cell_libs SS $synth_vt_flavours] *_SEQ_*]
foreach lib [concat [cell_libs SS] [sram_libs]] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# read_slang passes a black box's local parameters on its instances, and the
# netlist readers of OpenROAD and sta reject them, so they are dropped.
foreach module $synth_blackboxes {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# read_slang gives registers an initial value, which synthesis must not keep.
setattr -unset init

# COARSE
# Macros and clock gates are kept even where their outputs are unread, so that a
# partial RTL still gives a floorplan.
setattr -set keep 1 t:fakeram* t:ICG*
foreach pattern $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
# Registers take their RTL names before mapping, so that equivalence and scan
# reports name them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]"
puts $channel "set_load 3.9"
close $channel

set abc_args [list -script $abc_script -D $clock_period_ps -constr $constraints]
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat [cell_libs SS] [sram_libs]] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top $design {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# Counts are of standard cells on the flattened level, macros and blocks aside.
proc count_cells {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}

flatten
set macros [count_cells t:fakeram* {*}[lmap module $synth_blackboxes {string cat t:$module}]]
set cells [expr {[count_cells t:*] - $macros}]
set buffers [count_cells t:BUF* t:HB* t:TIE*]
set slvt [count_cells t:*_SL]

set channel [open $out/reports/synth_cells.txt w]
puts $channel "cells $cells"
puts $channel "logic_cells [expr {$cells - $buffers}]"
puts $channel "flops [count_cells t:DFF* t:SDF*]"
puts $channel "clock_gates [count_cells t:ICG*]"
puts $channel "macros $macros"
puts $channel "slvt_cells $slvt"
puts $channel "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
close $channel
