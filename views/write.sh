#!/bin/sh
# usage: views/write.sh OUT DB SPEF|placement GDS FUNC_SDC SHIFT_SDC
cd "$(dirname "$0")/.." || exit 1
out=$1
db=$2
spef=$3
gds=$4
func_sdc=$5
shift_sdc=$6
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
work=${out}_work
export FLOW_BUILD=$out
export VIEWS_DB=$db
export VIEWS_WORK=$work

fail() {
  echo "views: $1"
  exit 1
}

for file in "$db" "$gds" "$func_sdc" "$shift_sdc"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "no input file '$file'"
done
[ "$spef" = placement ] || [ -f "$spef" ] || fail "no parasitics '$spef'"
rm -rf "$out" "$work"
mkdir -p "$out" "$work" || fail "cannot write $out"

run() {
  log=$work/$1.log
  shift
  if ! env "$@" > "$log" 2>&1; then
    tail -5 "$log"
    echo "views: $log failed"
    return 1
  fi
}

# abstract, netlists, layout
run abstract openroad -no_init -no_splash -threads 4 -exit views/abstract.tcl || fail "abstract or netlists not written"
cp "$gds" "$out/rcu.gds" || fail "cannot copy $gds"

# ASAP7 has one set of extraction rules, so the routed design's one extraction serves every corner. An unrouted
# database gets its placement estimate instead.
if [ "$spef" = placement ]; then
  run estimate openroad -no_init -no_splash -threads 4 -exit views/estimate.tcl || fail "no parasitic estimate"
  spef=$out/rcu_SS.spef
else
  cp "$spef" "$out/rcu_SS.spef" || fail "cannot copy $spef"
fi
for corner in TT FF; do
  ln "$out/rcu_SS.spef" "$out/rcu_$corner.spef" || fail "cannot link the parasitics for $corner"
done

# Timing models, one corner a session, since with several corners loaded the fast model gets the slow
# clock-to-output. Two sessions of two threads run at a time, and the SS session also writes the mode's SDC.
for mode in func shift; do
  eval sdc=\$${mode}_sdc
  status=0
  for pair in "slow typical" fast; do
    pids=
    for role in $pair; do
      corner=$(case $role in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac)
      sdc_view=
      [ $role = slow ] && sdc_view=VIEWS_WRITE_SDC=$out/rcu_$mode.sdc
      run model_${mode}_$corner VIEWS_MODE=$mode VIEWS_CORNER=$role VIEWS_SDC=$sdc VIEWS_SPEF=$out/rcu_$corner.spef \
        VIEWS_THREADS=2 $sdc_view openroad -no_init -no_splash -threads 2 -exit views/timing_model.tcl &
      pids="$pids $!"
    done
    for pid in $pids; do
      wait $pid || status=1
    done
  done
  [ $status -eq 0 ] || fail "timing models of mode $mode not written"
done

ls "$out"
echo "views: written to $out"
