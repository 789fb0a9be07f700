source flow/lib/stage.tcl
source flow/lib/eco.tcl
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
read_kit_lefs $abstract_lefs
read_db $out/$start.odb

# BANNED CELLS
# Synthesis and repair never use xp cells, so the database should hold none of
# the banned masters and the cell part of the update needs no change.
set banned [banned_instances]
if {[llength $banned]} {
  utl::error FLW 30 "[llength $banned] instances of banned masters, first [lindex $banned 0]"
}
utl::info FLW 31 "$start holds no instance of a banned master"
