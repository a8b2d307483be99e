#!/bin/bash
# tb/warps/run.sh WARPS [NAME...]: the bench on the RTL built with another NUM_WARPS default, against images
# generated for that count. NAME picks runs by their +test= image. WARPS_BENCH reuses a bench built for WARPS, and
# WARPS_GENERATE=no keeps the images that stand in WARPS_DIR/tb/vectors.
cd "$(dirname "$0")/../.." || exit 1
warps=$1
shift
out=${WARPS_DIR:-build/bench-$warps}
jobs=${WARPS_JOBS:-3}

fail() {
  echo "BENCH-$warps FAIL: $1"
  exit 1
}

case $warps in
  24|26|28|30|32) ;;
  *) fail "NUM_WARPS must be even and within 24 to 32" ;;
esac
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out/logs" || fail "cannot write $out"
rm -f "$out"/logs/*

# sources, bench and runs from design.json
python3 - "$out" "$@" << 'EOF' || fail "design.json does not give the bench"
import json, pathlib, shlex, sys
out = pathlib.Path(sys.argv[1])
design = json.load(open("design.json"))
bench = design["bench"]
runs = [entry for entry in bench["plusargs"]
        if not sys.argv[2:] or any(f"+test={name}" in entry.split() for name in sys.argv[2:])]
unknown = [name for name in sys.argv[2:] if not any(f"+test={name}" in entry.split() for entry in runs)]
if unknown:
    sys.exit(f"no bench run of {' '.join(unknown)}")
(out / "runs.txt").write_text("".join(entry + "\n" for entry in runs))
settings = {"bench_top": bench["top"], "timescale": bench.get("timescale") or "1ns/1ps",
            "period": design["clocks"][0]["period_ns"], "rtl": " ".join(design["files"]),
            "bench_files": " ".join(bench["files"]), "macros": " ".join(f"tb/macros/{name}.sv" for name in design["macros"])}
(out / "settings.sh").write_text("".join(f"{key}={shlex.quote(str(value))}\n" for key, value in settings.items()))
EOF
. "$out/settings.sh"
[ -s "$out/runs.txt" ] || fail "no bench run selected"

# RTL with the NUM_WARPS default changed
binary=${WARPS_BENCH:-$out/obj/bench}
if [ -z "$WARPS_BENCH" ]; then
  rm -rf "$out/rtl" "$out/obj/bench"
  mkdir -p "$out/rtl"
  copies=
  for file in $rtl; do
    [ -f "$file" ] || fail "no $file"
    cp "$file" "$out/rtl/" || fail "cannot copy $file"
    copies="$copies $out/rtl/$(basename "$file")"
  done
  sed -i -E "s/(parameter int NUM_WARPS = )[0-9]+/\1$warps/" $copies
  [ "$(cat $copies | grep -cE "parameter int NUM_WARPS = [0-9]+")" = 1 ] \
    && [ "$(cat $copies | grep -cE "parameter int NUM_WARPS = $warps\b")" = 1 ] \
    || fail "the RTL has no single NUM_WARPS default to set"
  for file in $macros; do
    [ -f "$file" ] || fail "no macro model $file"
  done

  # the kit's clock gate comes from the model of the scan shift check, since Verilator ignores the kit model's
  # delayed timing-check signals that drive its latch
  timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
    --top-module "$bench_top" -j "$jobs" --Mdir "$out/obj" -o bench \
    $copies checks/scan_shift/ICGx1_ASAP7_75t_R.sv $macros $bench_files > "$out/build.log" 2>&1
  [ $? -eq 0 ] && [ -x "$binary" ] || { grep -E "%Error" "$out/build.log" | head -10; fail "bench not built, see $out/build.log"; }
fi
[ -x "$binary" ] || fail "no bench at $binary"

# images at this count
names=$(sed -E 's/.*\+test=([^ ]*).*/\1/' "$out/runs.txt" | sort -u)
if [ "$WARPS_GENERATE" != no ]; then
  rm -rf "$out/tb/vectors"
  programs=
  for name in $names; do
    programs="$programs tests/cases/$name.prog"
  done
  python3 model/generate.py --warps "$warps" --out "$out/tb/vectors" $programs > "$out/generate.log" 2>&1 \
    || { grep -v "^ " "$out/generate.log" | grep -v "launches," | head -10; fail "images not generated, see $out/generate.log"; }
  echo "images: $(echo $names | wc -w) programs at $warps warps, $(grep -c "adapted at" "$out/generate.log") adaptations" \
    "listed in $out/generate.log"
fi

# runs, in parallel, each from the work folder so that the bench reads its images there
binary=$(realpath "$binary")
run() {
  local plusargs=$1 name start status
  name=$(echo "$plusargs" | tr -d + | tr ' ' ,)
  start=$(date +%s%N)
  if [ -f "$out/tb/vectors/$(echo "$plusargs" | sed -E 's/.*\+test=([^ ]*).*/\1/').hex" ]; then
    (cd "$out" && timeout 300 "$binary" $plusargs +period_ns=$period) > "$out/logs/$name.log" 2>&1
    status=$?
  else
    echo "no image" > "$out/logs/$name.log"
    status=1
  fi
  echo "$status $((($(date +%s%N) - start) / 1000000))" > "$out/logs/$name.status"
}
while read -r plusargs; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run "$plusargs" < /dev/null &
done < "$out/runs.txt"
wait

# verdicts in the order of design.json
failed=0
total=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d + | tr ' ' ,)
  log=$out/logs/$name.log
  status=1
  milliseconds=0
  [ -f "$out/logs/$name.status" ] && read -r status milliseconds < "$out/logs/$name.status"
  verdict=PASS
  note=
  if [ "$status" != 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -qE "^BENCH FAIL|^error|%Error|%Fatal" "$log"; then
    verdict=FAIL
    note=$(grep -m1 -E "^error|%Error|%Fatal|^no image" "$log")
    [ -n "$note" ] || note="no BENCH PASS line, status $status"
    failed=$((failed + 1))
  fi
  total=$((total + 1))
  printf "%-22s %s %3d.%02d s  %s\n" "$name" $verdict $((milliseconds / 1000)) $((milliseconds % 1000 / 10)) "$note"
done < "$out/runs.txt"
if [ $failed -ne 0 ]; then
  fail "$failed of $total runs at $warps warps, logs in $out/logs"
fi
echo "BENCH-$warps PASS: $total runs, $SECONDS s"
