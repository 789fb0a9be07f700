#!/usr/bin/env bash
# Shows that the project's own checks fail on bad inputs.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/faults
mkdir -p "$out"
status=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on a bad input"
    status=1
  else
    echo "ok    $name: the check failed as it should"
  fi
}

# Floorplan check on a placed shard with one bucket macro turned round.
cat > "$out/flip_macro.tcl" <<'TCL'
source flow/lib/kit.tcl
read_kit_lefs
read_db build/kvc_shard/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
write_db build/faults/kvc_shard/bad_macro.odb
TCL
mkdir -p "$out/kvc_shard"
openroad -no_init -no_splash -exit "$out/flip_macro.tcl" > "$out/flip_macro.log" 2>&1
expect_failure floorplan_flipped_macro env BLOCK=kvc_shard STAGE=../faults/kvc_shard/bad_macro \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Constraint reading on an SDC with a line that names a missing port.
sed 's/^create_clock .*/&\nset_input_delay 10 -clock clk [get_ports no_such_port]/' constraints/kvc_shard_func.sdc > "$out/missing_port.sdc"
cat > "$out/missing_port.tcl" <<'TCL'
set ::env(BLOCK) kvc_shard
source flow/lib/stage.tcl
read_kit_lefs
read_kit_libs SS
read_db build/kvc_shard/3_place.odb
read_constraints build/faults/missing_port.sdc
TCL
expect_failure sdc_missing_port openroad -no_init -no_splash -exit "$out/missing_port.tcl"

exit $status
