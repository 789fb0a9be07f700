#!/usr/bin/env bash
# Shows that the project's own checks fail on bad inputs.
set -euo pipefail
cd "$(dirname "$0")/../.."

# With the argument "placed", only the cases whose inputs CI builds are run.
scope=${1:-all}
out=build/checks/faults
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

# A bad input that could not be made is a failure of its own, not a pass.
missing_input() {
  echo "FAIL  $1: $2"
  status=1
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
write_db build/checks/faults/kvc_shard/bad_macro.odb
TCL
mkdir -p "$out/kvc_shard"
openroad -no_init -no_splash -exit "$out/flip_macro.tcl" > "$out/flip_macro.log" 2>&1
expect_failure floorplan_flipped_macro env BLOCK=kvc_shard STAGE=../checks/faults/kvc_shard/bad_macro \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Floorplan check on a placed shard with every twentieth logic cell removed,
# about 2.6 points of utilization under the outline's.
cat > "$out/thin_cells.tcl" <<'TCL'
source flow/lib/kit.tcl
read_kit_lefs
read_db build/kvc_shard/3_place.odb
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[incr index] % 20 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db build/checks/faults/kvc_shard/thin_cells.odb
TCL
openroad -no_init -no_splash -exit "$out/thin_cells.tcl" > "$out/thin_cells.log" 2>&1
expect_failure floorplan_utilization env STRICT=1 BLOCK=kvc_shard STAGE=../checks/faults/kvc_shard/thin_cells \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
if ! grep -q '^FAIL  utilization' "$out/floorplan_utilization.log"; then
  echo "FAIL  floorplan_utilization: the check failed for another reason"
  status=1
fi

# Constraint reading on an SDC with a line that names a missing port.
sed 's/^create_clock .*/&\nset_input_delay 10 -clock clk [get_ports no_such_port]/' constraints/kvc_shard_func.sdc > "$out/missing_port.sdc"
cat > "$out/missing_port.tcl" <<'TCL'
set ::env(BLOCK) kvc_shard
source flow/lib/stage.tcl
read_kit_lefs
read_kit_libs SS
read_db build/kvc_shard/3_place.odb
read_constraints build/checks/faults/missing_port.sdc
TCL
expect_failure sdc_missing_port openroad -no_init -no_splash -exit "$out/missing_port.tcl"

# Kit update check on rules and layer RC in which M4 took the factor of M1 to
# M3, 1.10 in place of 1.06.
KIT_UPDATE_DIR="$out/kit_update" python3 scripts/kit_cells.py > "$out/kit_cells.log" 2>&1 || true
KIT_UPDATE_DIR="$out/kit_update" tclsh scripts/kit_wires.tcl > "$out/kit_wires.log" 2>&1 || true
mkdir -p "$out/kit_update_m4"
for corner in SS TT FF; do
  awk '/^Metal / { wrong = ($2 == 4 && $3 != "RESOVER") }
    wrong && NF == 4 && $1 ~ /^[0-9.]/ { printf "%s %.9g %.9g %s\n", $1, $2 * 1.10 / 1.06, $3 * 1.10 / 1.06, $4; next }
    { print }' "$out/kit_update/rcx_$corner.rules" > "$out/kit_update_m4/rcx_$corner.rules" || true
done
awk '$2 == "-layer" && $3 == "M4" { $7 = sprintf("%.9g", $7 * 1.10 / 1.06) } { print }' \
  "$out/kit_update/setRC.tcl" > "$out/kit_update_m4/setRC.tcl" || true
expect_failure kit_update_m4_factor env KIT_UPDATE_DIR="$out/kit_update_m4" tclsh scripts/check_kit_wires.tcl
if [ "$(grep -c '^FAIL  .* M4 capacitance' "$out/kit_update_m4_factor.log")" != 4 ] \
  || grep '^FAIL' "$out/kit_update_m4_factor.log" | grep -qv ' M4 capacitance'; then
  echo "FAIL  kit_update_m4_factor: the check did not name the M4 capacitance of the three rules files and setRC.tcl alone"
  status=1
fi

# Banned-cell generator on cell netlists in which both pull-down stacks of
# AOI33xp33_ASAP7_75t_R are cut to two, against three in its Liberty.
kit_netlists=${PDK_ROOT:-/opt/pdk}/asap7/netlist
mkdir -p "$out/kit_netlist_stack" "$out/kit_netlist_unreadable"
for flavour in L SL; do
  ln -sf "$kit_netlists/asap7sc7p5t_28_$flavour.cdl" "$out/kit_netlist_stack/"
  ln -sf "$kit_netlists/asap7sc7p5t_28_$flavour.cdl" "$out/kit_netlist_unreadable/"
done
sed -E '/^\.SUBCKT AOI33xp33_ASAP7_75t_R /,/^\.ENDS/{s/^(MM45 net52 B2) net51/\1 VSS/;s/^(MM46 net54 A2) net53/\1 VSS/}' \
  "$kit_netlists/asap7sc7p5t_28_R.cdl" > "$out/kit_netlist_stack/asap7sc7p5t_28_R.cdl" || true
if cmp -s "$kit_netlists/asap7sc7p5t_28_R.cdl" "$out/kit_netlist_stack/asap7sc7p5t_28_R.cdl"; then
  missing_input kit_cells_stack_mismatch "the pull-down devices of AOI33xp33_ASAP7_75t_R were not found"
else
  expect_failure kit_cells_stack_mismatch env KIT_NETLIST_DIR="$out/kit_netlist_stack" KIT_UPDATE_DIR="$out/kit_cells_stack" \
    python3 scripts/kit_cells.py
  if ! grep -q '^kit_cells: AOI33xp33_ASAP7_75t_R: the netlist gives a pull-down stack of 2 and a pull-up stack of 2, Liberty 3 and 2' "$out/kit_cells_stack_mismatch.log"; then
    echo "FAIL  kit_cells_stack_mismatch: the generator stopped for another reason"
    status=1
  fi
fi

# Banned-cell generator on a cell netlist with a device line cut short.
sed -E '/^\.SUBCKT AOI33xp33_ASAP7_75t_R /,/^\.ENDS/s/^(MM44 Y B1) .*/\1/' \
  "$kit_netlists/asap7sc7p5t_28_R.cdl" > "$out/kit_netlist_unreadable/asap7sc7p5t_28_R.cdl" || true
if cmp -s "$kit_netlists/asap7sc7p5t_28_R.cdl" "$out/kit_netlist_unreadable/asap7sc7p5t_28_R.cdl"; then
  missing_input kit_cells_unreadable "the first device of AOI33xp33_ASAP7_75t_R was not found"
else
  expect_failure kit_cells_unreadable env KIT_NETLIST_DIR="$out/kit_netlist_unreadable" KIT_UPDATE_DIR="$out/kit_cells_unreadable" \
    python3 scripts/kit_cells.py
  if ! grep -q 'cannot read device line in AOI33xp33_ASAP7_75t_R' "$out/kit_cells_unreadable.log"; then
    echo "FAIL  kit_cells_unreadable: the generator stopped for another reason"
    status=1
  fi
fi

if [ "$scope" = placed ]; then
  exit $status
fi

# Frozen macro check on a copy of the routed shard with one bucket macro moved
# up by one row pair.
if [ -s build/kvc_shard/6_final.odb ]; then
  cat > "$out/move_macro.tcl" <<'TCL'
source flow/lib/kit.tcl
read_kit_lefs
read_db build/kvc_shard/6_final.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 540}]
    $inst setPlacementStatus FIRM
    break
  }
}
write_db build/checks/faults/kvc_shard/moved_macro.odb
TCL
  openroad -no_init -no_splash -exit "$out/move_macro.tcl" > "$out/move_macro.log" 2>&1
  expect_failure frozen_macro_moved env FROZEN=build/kvc_shard/6_final.odb ECO=build/checks/faults/kvc_shard/moved_macro.odb \
    openroad -no_init -no_splash -exit scripts/check_frozen_macros.tcl
  if ! grep -q '^FAIL  .* moved from' "$out/frozen_macro_moved.log"; then
    echo "FAIL  frozen_macro_moved: the check failed for another reason"
    status=1
  fi
else
  missing_input frozen_macro_moved "no routed shard database"
fi

# Final-stage net names on a routed shard with one clock net renamed after the
# buffer that drives it.
if [ -s build/kvc_shard/6_final.odb ]; then
  cat > "$out/net_name.tcl" <<'TCL'
set ::env(BLOCK) kvc_shard
source flow/lib/stage.tcl
read_kit_lefs
read_db build/kvc_shard/6_final.odb
set block [ord::get_db_block]
[$block findNet u_ram_low.u_ram_clock_net] rename u_ram_low.u_ram_clock
check_net_names
TCL
  expect_failure net_named_like_instance openroad -no_init -no_splash -exit "$out/net_name.tcl"
  if ! grep -q 'FLW-0043' "$out/net_named_like_instance.log"; then
    echo "FAIL  net_named_like_instance: the stage stopped for another reason"
    status=1
  fi
else
  missing_input net_named_like_instance "no final shard database"
fi

# Scan shift on a final shard netlist in which two flops of chain 0 have their
# SI nets swapped. The flops between them close into a loop, so the chain is
# shorter than the report says. The trace and the simulation must both see it.
if [ -s build/kvc_shard/6_final.v ] && [ -s build/kvc_shard/reports/scan_chains.txt ]; then
  python3 - build/kvc_shard/6_final.v build/kvc_shard/reports/scan_chains.txt "$out/swapped_si.v" <<'PYTHON'
import re
import sys

netlist, report, result = sys.argv[1:]
names = [line.split()[1].replace("\\[", "[").replace("\\]", "]") for line in open(report) if line.split()[0] == "0"]
text = open(netlist).read()
matches = []
for name in (names[10], names[20]):
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    matches.append(re.search(r" " + re.escape(written) + r" +\([^;]*?\.SI\(([^)]*)\)", text))
first, second = matches
for match, net in sorted([(first, second.group(1)), (second, first.group(1))], key=lambda pair: -pair[0].start(1)):
    text = text[:match.start(1)] + net + text[match.end(1):]
open(result, "w").write(text)
PYTHON
  expect_failure scan_shift_swapped_si env NETLIST="$out/swapped_si.v" OUT="$out/scan_shift" scripts/scan_shift.sh kvc_shard
  if grep -q '^MISMATCH chain 0 ' "$out/scan_shift_swapped_si.log"; then
    echo "ok    scan_shift_swapped_si: the simulation shows mismatches on chain 0"
  else
    echo "FAIL  scan_shift_swapped_si: the simulation shows no mismatch on chain 0"
    status=1
  fi
else
  missing_input scan_shift_swapped_si "no final shard netlist or chain report"
fi

# Level check on a final shard with every third standard cell swapped to SLVT.
if [ -s build/kvc_shard/6_final.odb ]; then
  cat > "$out/slvt.tcl" <<'TCL'
read_db build/kvc_shard/6_final.odb
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster [regsub {_(L|R)$} [$master getName] _SL]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst swapMaster $twin
  }
}
write_db build/checks/faults/kvc_shard/slvt.odb
TCL
  openroad -no_init -no_splash -exit "$out/slvt.tcl" > "$out/slvt.log" 2>&1
  expect_failure levels_slvt_share env BLOCK=kvc_shard FLOW_OUT="$out/kvc_shard" STAGE=slvt \
    openroad -no_init -no_splash -exit scripts/check_levels.tcl
else
  missing_input levels_slvt_share "no final shard database"
fi

# Four-state check on RTL in which the ingress buffer count has no reset, so
# req_ready turns unknown once the core is ready.
rm -rf "$out/xcheck_rtl"
cp -r rtl "$out/xcheck_rtl"
sed -i "/^      count <= 2'd0;/d" "$out/xcheck_rtl/kvc_ingress.sv"
if cmp -s rtl/kvc_ingress.sv "$out/xcheck_rtl/kvc_ingress.sv"; then
  missing_input xcheck_unreset_count "the reset of count in kvc_ingress.sv was not found"
else
  expect_failure xcheck_unreset_count env OUT="$out/xcheck" scripts/xcheck.sh "$out/xcheck_rtl"
fi

# Flat timing of the shard with its netlist but no SPEF.
if [ -s build/kvc_shard/6_final.v ]; then
  mkdir -p "$out/no_spef"
  rm -f "$out/no_spef/6_final.spef"
  cp build/kvc_shard/6_final.v "$out/no_spef/"
  expect_failure flat_timing_missing_spef env BLOCK=kvc_shard SHARD_OUT="$out/no_spef" OUT="$out/flat_timing" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
else
  missing_input flat_timing_missing_spef "no final shard netlist"
fi

# Flat timing of the shard with one flop's D pin moved onto a scan input, which
# the false paths of the functional constraints do not allow.
if [ -s build/kvc_shard/6_final.v ] && [ -s build/kvc_shard/6_final.spef ]; then
  mkdir -p "$out/scan_to_d"
  cp build/kvc_shard/6_final.spef "$out/scan_to_d/"
  sed '0,/\.D([^)]*)/s//.D(scan_in[0])/' build/kvc_shard/6_final.v > "$out/scan_to_d/6_final.v"
  expect_failure flat_timing_scan_to_d env BLOCK=kvc_shard SHARD_OUT="$out/scan_to_d" OUT="$out/flat_timing" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
  if grep -q 'SI pins reached from the scan inputs, and 1 pins that are not SI' "$out/flat_timing_scan_to_d.log"; then
    echo "ok    flat_timing_scan_to_d: the scan input check names the D pin"
  else
    echo "FAIL  flat_timing_scan_to_d: the scan input check did not name the D pin"
    status=1
  fi
else
  missing_input flat_timing_scan_to_d "no final shard netlist or SPEF"
fi

# Flat clock report of the shard with one register's clock pin left open.
if [ -s build/kvc_shard/6_final.v ] && [ -s build/kvc_shard/6_final.spef ]; then
  mkdir -p "$out/open_clock"
  cp build/kvc_shard/6_final.spef "$out/open_clock/"
  sed '0,/\.CLK([^)]*)/s//.CLK()/' build/kvc_shard/6_final.v > "$out/open_clock/6_final.v"
  expect_failure flat_clocks_open_clock_pin env BLOCK=kvc_shard SHARD_OUT="$out/open_clock" OUT="$out/flat_timing" \
    CLOCKS=1 CORNERS=SS sta -no_init -no_splash -exit scripts/flat_timing.tcl
  if grep -q 'has no clock arrival' "$out/flat_clocks_open_clock_pin.log"; then
    echo "ok    flat_clocks_open_clock_pin: the clock report names the open pin"
  else
    echo "FAIL  flat_clocks_open_clock_pin: the clock report did not name the open pin"
    status=1
  fi
else
  missing_input flat_clocks_open_clock_pin "no final shard netlist or SPEF"
fi

# Banned-instance count over the engine, with one AOI21x1 instance of the shard
# netlist changed to AOI31xp33 (its A3 stays open). Each of the four shard
# instances counts it.
if [ -s build/kvc_shard/6_final.v ] && [ -s build/kvc_engine/6_final.v ] && [ -s "$out/kit_update/banned_cells.txt" ]; then
  sed -E '0,/^( *)AOI21x1_ASAP7_75t_R /s//\1AOI31xp33_ASAP7_75t_R /' build/kvc_shard/6_final.v > "$out/banned_shard.v"
  expect_failure count_banned_shard_cell python3 scripts/count_banned.py --banned "$out/kit_update/banned_cells.txt" \
    build/kvc_engine/6_final.v "$out/banned_shard.v"
  if ! grep -q '^count_banned kvc_engine: 4 banned instances' "$out/count_banned_shard_cell.log"; then
    echo "FAIL  count_banned_shard_cell: the count did not find the cell once in each shard"
    status=1
  fi
else
  missing_input count_banned_shard_cell "no final netlist of both levels, or no banned list"
fi

exit $status
