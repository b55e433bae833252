#!/bin/bash
# Four-state reset simulation of ccx_top in Icarus Verilog, on the RTL or on the gate netlists

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL  four_state_sim: $*"
  exit 1
}

work=${FOUR_STATE_WORK:-build/four_state}
rtl=${FOUR_STATE_RTL:-rtl}
mkdir -p "$work" || fail "cannot create $work"

# Sources
# The RTL is read from design.json's list, with rtl/ replaced by FOUR_STATE_RTL. With
# FOUR_STATE_NETLIST set, the top's netlist and the tile's (FOUR_STATE_TILE_NETLIST) are read
# instead, with cells built from the platform's Liberty.
if [ -n "${FOUR_STATE_NETLIST:-}" ]; then
  tile_netlist=${FOUR_STATE_TILE_NETLIST:-}
  [ -s "$FOUR_STATE_NETLIST" ] || fail "missing or empty netlist $FOUR_STATE_NETLIST"
  [ -s "$tile_netlist" ] || fail "FOUR_STATE_TILE_NETLIST is not set or its file is empty"
  python3 scripts/scan_shift_sim.py cells "$work/cells" "$tile_netlist" "$FOUR_STATE_NETLIST" \
    || fail "no cell models"
  sources=("$work/cells/cells.v" "$work/cells/clock_gates.v" "$work/cells/physical_cells.v" \
    models/*.sv "$tile_netlist" "$FOUR_STATE_NETLIST")
  source_name="netlist $FOUR_STATE_NETLIST"
else
  [ -d "$rtl" ] || fail "missing RTL folder $rtl"
  python3 scripts/scan_shift_sim.py cells "$work/cells" || fail "no clock gate model"
  mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in design.json"
  sources=("$work/cells/clock_gates.v" models/*.sv)
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl/${file#rtl/}")
  done
  source_name="RTL in $rtl"
fi

# Build
echo "+timescale+1ns/1ps" > "$work/iverilog.cmd"
iverilog -g2012 -c "$work/iverilog.cmd" -s ccx_four_state_tb -o "$work/four_state.vvp" \
  "${sources[@]}" tb/ccx_four_state_tb.sv > "$work/iverilog.log" 2>&1 \
  || fail "iverilog failed, see $work/iverilog.log"

# Run
started=$SECONDS
timeout 3600 vvp -n "$work/four_state.vvp" > "$work/vvp.log" 2>&1 \
  || fail "vvp failed or timed out, see $work/vvp.log"
grep -v '\$finish called' "$work/vvp.log"
echo "four_state_sim: $source_name, $((SECONDS - started)) s of simulation"

# Verdict
if grep -q "FOUR-STATE FAIL" "$work/vvp.log" || ! grep -q "^FOUR-STATE PASS$" "$work/vvp.log"; then
  fail "a control output was unknown after reset, or the run did not finish"
fi
echo "PASS  four_state_sim"
