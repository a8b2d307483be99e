#!/bin/sh
# Usage: checks/scan_shift/run.sh DB.odb
# SCAN_SHIFT_DIR names another build folder, for example for a damaged database.
cd "$(dirname "$0")/../.." || exit 1
db=$1
out=${SCAN_SHIFT_DIR:-build/scan_shift}
here=checks/scan_shift
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

for tool in openroad yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$db" ] && [ -f "$db" ] || fail "no database '$db'"
mkdir -p "$out" || fail "cannot write $out"
rm -f "$out/netlist.v" "$out/cells.v" "$out/chains.svh" "$out/obj/scan_shift"

# netlist and cell models
SCAN_DB=$db SCAN_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -threads 4 -exit $here/write_netlist.tcl > "$out/netlist.log" 2>&1
[ $? -eq 0 ] && [ -s "$out/netlist.v" ] || fail "netlist not written, see $out/netlist.log"

SCAN_CELLS=$out/cells.v yosys -q -l "$out/cells.log" -c $here/cells.tcl > /dev/null 2>&1
[ $? -eq 0 ] && [ -s "$out/cells.v" ] || fail "cell models not written, see $out/cells.log"

# chains
python3 $here/trace_chains.py "$out/netlist.v" --cells "$out/cells.v" \
  --models $here/ICGx1_ASAP7_75t_R.sv tb/macros/*.sv \
  --header "$out/chains.svh" --list "$out/chains.txt" > "$out/trace.log" 2>&1
traced=$?
cat "$out/trace.log"
grep -q "^trace: chain" "$out/trace.log" && [ -s "$out/chains.svh" ] || fail "chains not traced"

# Verilator's dataflow optimisation is turned off, as it took a third of the verilation time on the flat netlist.
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -j 4 --verilate-jobs 4 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --Mdir "$out/obj" -I"$out" -o scan_shift \
  "$out/cells.v" $here/ICGx1_ASAP7_75t_R.sv tb/macros/*.sv "$out/netlist.v" $here/scan_shift_tb.sv \
  > "$out/verilate.log" 2>&1
[ $? -eq 0 ] && [ -x "$out/obj/scan_shift" ] || fail "testbench not built, see $out/verilate.log"

timeout 600 "$out/obj/scan_shift" > "$out/shift.log" 2>&1
shifted=$?
grep -E "^chain|^SHIFT" "$out/shift.log"

# the simulation runs on whatever chains were found, so a structural fault is reported after it
verdict=PASS
if [ $shifted -ne 0 ] || ! grep -qx "SHIFT PASS" "$out/shift.log"; then
  echo "shift simulation failed, see $out/shift.log"
  verdict=FAIL
fi
if [ $traced -ne 0 ]; then
  echo "chain structure failed, see $out/trace.log"
  verdict=FAIL
fi
echo "SCAN SHIFT $verdict"
[ $verdict = PASS ]
