#!/bin/sh
# ==============================================================================
# run_scan_shift.sh    scan shift simulation of a netlist
# ==============================================================================
# Usage: run_scan_shift.sh NETLIST.v [OUTPUT_DIR]
set -e
cd "$(dirname "$0")/.."

netlist=$1
out=${2:-build/scan_shift}
if [ ! -f "$netlist" ]; then
  echo "FAIL: scan shift: no netlist $netlist"
  exit 1
fi
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/shift_netlist.v" "$out/sim" "$out/sim.log"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

# ------------------------------------------------------------------------------
# Chain lengths from the netlist
# ------------------------------------------------------------------------------

if ! python3 tests/scan_chains.py "$netlist" > "$out/chains.txt"; then
  cat "$out/chains.txt"
  exit 1
fi
lengths=$(awk '/^chain/ { printf " +chain%d=%d", $2, $3 }' "$out/chains.txt")

# ------------------------------------------------------------------------------
# Netlist with the shift-mode pins held
# ------------------------------------------------------------------------------

# Cells take their function from the kit's Liberty. Holding test_mode,
# scan_en and rst_n lets Yosys drop the functional cones behind the scan
# multiplexers and the resets, because Icarus takes minutes to build the full
# netlist.
cat > "$out/reduce.ys" <<YOSYS
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $kit/sg13g2_io/verilog/sg13g2_io.v
read_verilog tests/scan_cells.v
read_verilog $netlist
read_verilog tests/scan_shift_top.v
hierarchy -check -top scan_shift_top
delete t:bondpad_70x70
proc
flatten -noscopeinfo
opt_expr
opt_clean -purge
opt_dff -nodffe -nosdff
opt_clean
stat
write_verilog -noattr $out/shift_netlist.v
YOSYS
if ! yosys -q -l "$out/reduce.log" "$out/reduce.ys" > /dev/null 2>&1; then
  grep -i error "$out/reduce.log" | tail -n 5
  echo "FAIL: scan shift: Yosys stopped on $netlist (see $out/reduce.log)"
  exit 1
fi

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------

iverilog -g2012 -o "$out/sim" -s scan_shift_tb "$out/shift_netlist.v" tests/scan_shift_tb.sv
# shellcheck disable=SC2086
vvp -n "$out/sim" $lengths | tee "$out/sim.log"

# vvp prints its own line after the verdict
grep -q '^SCAN PASS$' "$out/sim.log"
