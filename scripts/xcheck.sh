#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
out=$root/build/xcheck
mkdir -p "$out"

# Icarus needs the packages ahead of the modules that import them
sources=("$rtl/kvc_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [ "$file" = "$rtl/kvc_pkg.sv" ] || sources+=("$file")
done
for file in "$rtl"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

# The fakeram models hold an edge path without a data source, which Icarus
# rejects. Their specify blocks are dropped as they are read, since no delays
# are annotated here anyway.
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
    "${sources[@]}" \
    "$root/tests/xcheck_tb.sv" \
    <(sed '/^ *specify/,/^ *endspecify/d' "$models/fakeram_256x128.v") \
    <(sed '/^ *specify/,/^ *endspecify/d' "$models/fakeram7_2048x39.v") \
    "$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/iverilog.log" 2>&1; then
  grep -v '^.*: sorry: constant selects' "$out/iverilog.log" || true
  echo "XCHECK FAIL: iverilog could not build the engine, see $out/iverilog.log"
  exit 1
fi

status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"
if [ "$status" -ne 0 ] || ! grep -qx 'XCHECK PASS' "$out/xcheck.log" || grep -q 'XCHECK FAIL' "$out/xcheck.log"; then
  echo "XCHECK FAIL: vvp exit status $status, see $out/xcheck.log"
  exit 1
fi
