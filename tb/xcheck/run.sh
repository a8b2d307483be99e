#!/bin/sh
# Four-state run in Icarus: no control output may be unknown after reset.
# Extra arguments go to iverilog, for example -DXCHECK_WITHOUT_RESET, which must fail.
# XCHECK_RTL names another copy of the RTL, for example one built with another NUM_WARPS default.
cd "$(dirname "$0")/../.." || exit 1
out=${XCHECK_DIR:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done
if [ -z "$FLOW_HOME" ] || [ ! -f "$cells" ]; then
  echo "XCHECK FAIL: no cell models at $cells"
  exit 1
fi
if [ ! -f "$rtl/rcu.sv" ]; then
  echo "XCHECK FAIL: no RTL in $rtl"
  exit 1
fi
mkdir -p "$out" || exit 1

# the kit's ICG model is read in place; its other cells only draw warnings about their timing checks
if ! iverilog -g2012 "$@" -o "$out/xcheck.vvp" -s rcu_xcheck_tb "$rtl"/*.sv tb/macros/*.sv "$cells" \
    tb/xcheck/rcu_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "XCHECK FAIL: the four-state bench does not compile"
  exit 1
fi
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^error|groups" "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "XCHECK PASS" "$out/run.log" || grep -q "XCHECK FAIL" "$out/run.log"; then
  echo "XCHECK FAIL: see $out/run.log"
  exit 1
fi
echo "XCHECK PASS"
