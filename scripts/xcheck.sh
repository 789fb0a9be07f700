#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${OUT:-$root/build/checks/xcheck}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
kit=$root/build/kit/lib

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

[ -e "$kit/.unpacked" ] || fail "no unpacked Liberty in $kit (make build/kit/lib/.unpacked)"
[ -s "$rtl/kvc_pkg.sv" ] || fail "no kvc_pkg.sv in $rtl"
rm -rf "$out"
mkdir -p "$out"

# NETLIST
# Icarus 13 cannot read the RTL itself (unpacked array parameters, assignment
# patterns), so Yosys reads it as synthesis does and writes a flat netlist of
# processes and operators. The clock gates and macros stay black boxes.
sources=("$rtl/kvc_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/kvc_pkg.sv" ] || sources+=("$file")
done
libraries=""
for lib in "$kit"/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_*.lib "$FLOW_HOME"/platforms/asap7/lib/NLDM/{fakeram_256x128,fakeram7_2048x39}.lib; do
  libraries+="read_liberty -lib $lib; "
done
# Registers must start unknown, so any initial value from the reader is dropped.
if ! yosys -q -l "$out/yosys.log" -p "$libraries
    read_slang --top kvc_engine --ignore-assertions ${sources[*]};
    hierarchy -check -top kvc_engine;
    proc;
    flatten;
    setattr -unset init;
    opt_clean;
    write_verilog -noattr $out/kvc_engine.v" > /dev/null 2>&1; then
  grep -i error "$out/yosys.log" | head -20 || true
  fail "yosys could not read the engine RTL, see $out/yosys.log"
fi

# SIMULATION
# The platform models hold timing paths that Icarus rejects. Their specify
# blocks are dropped, since no delays are annotated here.
for model in fakeram_256x128.v fakeram7_2048x39.v stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  sed '/^ *specify/,/^ *endspecify/d' "$models/$model" > "$out/$(basename "$model")"
done
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
    "$rtl/kvc_pkg.sv" "$out/kvc_engine.v" "$root/tests/xcheck_tb.sv" \
    "$out/fakeram_256x128.v" "$out/fakeram7_2048x39.v" "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/iverilog.log" 2>&1; then
  cat "$out/iverilog.log"
  fail "iverilog could not build the netlist, see $out/iverilog.log"
fi

status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
grep -vx 'XCHECK PASS' "$out/xcheck.log" || true
if [ "$status" -ne 0 ] || ! grep -qx 'XCHECK PASS' "$out/xcheck.log" || grep -q 'XCHECK FAIL' "$out/xcheck.log"; then
  fail "vvp exit status $status, see $out/xcheck.log"
fi
echo "XCHECK PASS"
