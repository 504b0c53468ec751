#!/bin/sh
# =============================================================================
# run_trainphase.sh    Bench build and trainphase run at one EQ_TAPS
# =============================================================================
# Usage: sh tests/run_trainphase.sh [EQ_TAPS]. Without an argument the RTL is
# built as it stands.
set -e
cd "$(dirname "$0")/.."

taps=${1:-}
out=build/trainphase${taps:+_eq$taps}
mkdir -p "$out"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# EQ_TAPS is a localparam of sru_pkg, so another size is built from a copy
# with that line changed. The RTL, and with it the flow's stage hashes, stay
# as they are.
if [ -n "$taps" ]; then
  if [ "$(grep -c '^ *localparam int *EQ_TAPS *= *[0-9]*;' rtl/sru_pkg.sv)" -ne 1 ]; then
    echo "FAIL trainphase: no single EQ_TAPS line in rtl/sru_pkg.sv"
    exit 1
  fi
  sed "s/^\( *localparam int *EQ_TAPS *= *\)[0-9]*;/\1$taps;/" rtl/sru_pkg.sv > "$out/sru_pkg.sv"
  files=$(echo "$files" | sed "s#rtl/sru_pkg.sv#$out/sru_pkg.sv#")
fi

if ! verilator --binary --timing --assert -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module arneb_sru_tb -Mdir "$out/obj" -o arneb_sru_tb \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $files > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL trainphase: build"
  exit 1
fi

start=$(date +%s)
"$out/obj/arneb_sru_tb" +test=trainphase +period_ns=7.5 > "$out/run.log" 2>&1 || true
grep -E '^BENCH|trainphase' "$out/run.log" || true
echo "trainphase${taps:+ at EQ_TAPS $taps}: $(( $(date +%s) - start )) s, log $out/run.log"
if grep -q 'BENCH FAIL' "$out/run.log" || ! grep -q '^BENCH PASS$' "$out/run.log"; then
  echo "FAIL trainphase"
  exit 1
fi
echo "PASS trainphase"
