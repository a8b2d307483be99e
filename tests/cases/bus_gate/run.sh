#!/bin/sh
# Proves the head file equal to that of BASE (default: the commit before the write-bus gates' change) at every
# output, with the result stage that drives its selects, by induction over one cycle. FAULT=hold plants a bus that
# holds warp 0's head in place of the held copy, and the run then passes only if the same proof fails. SCOPE=owned
# keeps only the equalities of the fields that only C1 writes, and SCOPE=rest only those of the other fields, each
# with the same invariants.
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)
here=$root/tests/cases/bus_gate
base=${BASE:-d605d7e}
out=$root/build/bus_gate/${FAULT:-proof}${SCOPE:+-$SCOPE}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

rm -rf "$out"
mkdir -p "$out"
git show "$base:rtl/rcu_head_file.sv" | sed 's/^module rcu_head_file /module rcu_head_file_before /' > "$out/rcu_head_file_before.sv"
cp rtl/rcu_head_file.sv "$out/rcu_head_file.sv"
cp "$here/bus_gate_proof.sv" "$out/bus_gate_proof.sv"
case "${SCOPE:-}" in
  "") ;;
  owned)
    grep -v -E "assert \(old_(head|held)_(second_|recon_arriving|recon_pc|recon_barrier|recon_kind|recon_mask|barrier_valid|level_)" \
      "$here/bus_gate_proof.sv" > "$out/bus_gate_proof.sv"
    ;;
  rest)
    grep -v -E "assert \(old_(head|held)_(top_|split_depth|recon_valid|recon_depth|wait_mask|exit_mask|active|retiring)" \
      "$here/bus_gate_proof.sv" > "$out/bus_gate_proof.sv"
    ;;
  *) echo "unknown scope ${SCOPE}"; exit 2 ;;
esac

check="sat -tempinduct -maxsteps 1 -prove-asserts -set-assumes -verify bus_gate_proof"
case "${FAULT:-}" in
  "") ;;
  hold)
    sed -i 's/assign c1_bus = bus_write ? head_bus : held;/assign c1_bus = bus_write ? head_bus : head_now[0];/' "$out/rcu_head_file.sv"
    check="sat -tempinduct -maxsteps 1 -prove-asserts -set-assumes -falsify -dump_vcd $out/trace.vcd bus_gate_proof"
    ;;
  *) echo "unknown fault ${FAULT}"; exit 2 ;;
esac
if [ -n "${FAULT:-}" ] && cmp -s rtl/rcu_head_file.sv "$out/rcu_head_file.sv"; then
  echo "fault ${FAULT} was not planted"
  exit 2
fi

cat > "$out/proof.ys" <<SCRIPT
read_liberty -lib $lib
read_slang --top bus_gate_proof $root/rtl/rcu_clock_gate.sv $root/rtl/rcu_result_stage.sv $out/rcu_head_file.sv $out/rcu_head_file_before.sv $out/bus_gate_proof.sv
hierarchy -top bus_gate_proof
flatten
dffunmap
opt_clean
tcl $here/ungate.tcl
prep -top bus_gate_proof
async2sync
chformal -lower
dffunmap
opt_clean
$check
SCRIPT

cd "$out"
yosys -l proof.log -q proof.ys
