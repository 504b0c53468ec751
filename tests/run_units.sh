#!/bin/sh
# =============================================================================
# run_units.sh        Builds and runs the DPLL, echo and controller unit benches
# =============================================================================
# Extra Verilator arguments, such as +define+BREAK_BOUND, pass through.
set -e
cd "$(dirname "$0")/.."

out=build/units
mkdir -p "$out"
failures=0

run() {
  name=$1
  shift
  rm -rf "$out/$name"
  if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" -Mdir "$out/$name" -o "$name" "$@" $EXTRA \
      > "$out/$name.build.log" 2>&1; then
    tail -n 20 "$out/$name.build.log"
    echo "FAIL $name: build"
    failures=$((failures + 1))
    return
  fi
  "$out/$name/$name" > "$out/$name.log" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -n 3
  if ! tail -n 5 "$out/$name.log" | grep -q "^PASS $name"; then
    failures=$((failures + 1))
  fi
}

run sru_dpll_tb rtl/sru_pkg.sv rtl/sru_dpll.sv tests/unit/sru_dpll_tb.sv

run sru_echo_tb rtl/sru_pkg.sv rtl/sru_echo_engine.sv rtl/sru_echo.sv tests/unit/sru_echo_tb.sv

run sru_ctrl_tb rtl/sru_pkg.sv rtl/sru_sync.sv rtl/sru_reset_sync.sv rtl/sru_clock_mux.sv \
  rtl/sru_clk_rst.sv rtl/sru_spi.sv rtl/sru_ctrl.sv tests/unit/cell_models.sv \
  tests/unit/sru_ctrl_tb.sv

if [ "$failures" -ne 0 ]; then
  echo "FAIL units: $failures"
  exit 1
fi
echo "PASS units"
