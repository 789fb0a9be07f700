#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
block=${1:?usage: scripts/scan_shift.sh kvc_shard|kvc_engine}
threads=${CHECK_THREADS:-4}
out=${OUT:-build/checks/scan_shift/$block}
netlist=${NETLIST:-build/$block/6_final.v}
report=${CHAIN_REPORT:-build/$block/reports/scan_chains.txt}
shard_netlist=${SHARD_NETLIST:-build/kvc_shard/6_final.v}
shard_report=${SHARD_CHAIN_REPORT:-build/kvc_shard/reports/scan_chains.txt}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
kit=build/kit/lib

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# INPUTS
case $block in
  kvc_shard) inputs=("$netlist" "$report") ;;
  kvc_engine) inputs=("$netlist" "$report" "$shard_netlist" "$shard_report") ;;
  *) fail "no such block $block" ;;
esac
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ -e "$kit/.unpacked" ] || fail "no unpacked Liberty in $kit (make $kit/.unpacked)"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# CHAINS
# The trace checks order and length against the report. Its parameters come
# from the report, so the simulation runs even when the trace disagrees.
trace_status=0
if [ "$block" = kvc_engine ]; then
  python3 tests/scan_shift/chains.py --top kvc_engine --netlist "$netlist" --report "$report" --chains 37 \
    --block kvc_shard --block-netlist "$shard_netlist" --block-report "$shard_report" --block-chains 6 \
    --out "$out/chains.svh" > "$out/trace.log" 2>&1 || trace_status=$?
else
  python3 tests/scan_shift/chains.py --top kvc_shard --netlist "$netlist" --report "$report" --chains 6 \
    --out "$out/chains.svh" > "$out/trace.log" 2>&1 || trace_status=$?
fi
cat "$out/trace.log"
[ -s "$out/chains.svh" ] || fail "no chain parameters written, see $out/trace.log"

# CELL MODELS
# read_liberty gives every cell with a function a model. It leaves out the
# clock gates, which are taken from one model under each of their names.
libs=$(ls $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib)
yosys -q -l "$out/cells.log" -p "$(for lib in $libs; do echo -n "read_liberty -ignore_miss_func $lib; "; done) write_verilog -noattr $out/cells.v"
for cell in $(grep -ho 'cell (ICG[A-Za-z0-9_]*)' $libs | sed 's/cell (\(.*\))/\1/' | sort -u); do
  sed "s/ICG_CELL/$cell/" tests/scan_shift/icg_cell.v
done > "$out/icg_cells.v"
for ram in fakeram_256x128 fakeram7_2048x39; do
  sed '/^ *specify/,/^ *endspecify/d' "$models/$ram.v" > "$out/$ram.v"
done

# BUILD
sources=("$out/cells.v" "$out/icg_cells.v" "$out/fakeram_256x128.v" "$out/fakeram7_2048x39.v" "$netlist")
defines=()
if [ "$block" = kvc_engine ]; then
  sources+=("$shard_netlist")
  defines+=(-DENGINE)
fi
if ! verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$out/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
    --x-assign unique --x-initial unique "+incdir+$out" "${defines[@]}" \
    "${sources[@]}" tests/scan_shift/scan_shift_tb.sv > "$out/verilator.log" 2>&1; then
  tail -20 "$out/verilator.log"
  fail "verilator could not build the bench, see $out/verilator.log"
fi

# SHIFT
# Verilator has two states, so every flop and every X assignment starts from a
# random value. An unknown that reaches a chain output shows as a mismatch.
seed=${SEED:-$RANDOM}
sim_status=0
"$out/obj/Vscan_shift_tb" "+verilator+seed+$seed" +verilator+rand+reset+2 > "$out/shift.log" 2>&1 || sim_status=$?
cat "$out/shift.log"
echo "seed $seed, $((SECONDS - start)) s"

if [ "$trace_status" -ne 0 ]; then
  fail "chains in the netlist differ from $report"
fi
if [ "$sim_status" -ne 0 ] || ! grep -qx 'shift: every chain matches' "$out/shift.log"; then
  fail "shift simulation exit status $sim_status, see $out/shift.log"
fi
echo "SCAN SHIFT PASS"
