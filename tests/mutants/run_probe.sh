#!/bin/sh
# Builds the probe bench (hpce_probe_tb.sv) around the top bench as sign-off builds the bench, and
# runs the twelve runs of design.json four at a time.
#   tests/mutants/run_probe.sh [OUT]      (from the project's root; OUT defaults to build/probe)
# The probe passes when every run exits 0 with BENCH PASS and PROBE PASS, and every condition of the
# probe bench was met at least once over all runs. PROBE_TIMEOUT (seconds, default 600) bounds a run.
out=${1:-build/probe}
limit=${PROBE_TIMEOUT:-600}
bench=tests/mutants/hpce_probe_tb.sv
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# build
rm -rf "$out/obj"
if ! { verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
         -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
         --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" --cc --main --exe --prefix Vprobe \
         --top-module hpce_probe_tb -o probe -Itb \
         tests/mutants/probe_cells.sv tb/fakeram_256x128.sv $rtl \
         tb/hpce_ref_pkg.sv tb/hpce_tb.sv $bench > "$out/build.log" 2>&1 &&
       make -s -C "$out/obj" -f Vprobe.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; }; then
  tail -20 "$out/build.log"
  echo "probe: FAIL, the build failed"
  exit 1
fi

# runs
rm -f "$out"/*.log "$out"/*.exit
runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', '~') for a in json.load(open('design.json'))['bench']['plusargs']))")
for args in $runs; do echo "$args"; done | xargs -P 4 -I{} sh -c '
  args=$(echo "{}" | tr "~" " "); name=$(echo "{}" | tr -c "a-zA-Z0-9_\n" "_")
  timeout "$1" "$0/obj/probe" +verilator+seed+1 +verilator+rand+reset+1 $args +period_ns=0.64 > "$0/$name.log" 2>&1
  echo $? > "$0/$name.exit"' "$out" "$limit"

# verdict of each run
status=0
for args in $runs; do
  name=$(echo "$args" | tr -c "a-zA-Z0-9_\n" "_")
  log=$out/$name.log
  code=$(cat "$out/$name.exit" 2>/dev/null || echo none)
  bench_pass=$(grep -cx "BENCH PASS" "$log")
  probe=$(grep -h "^PROBE PASS\|^PROBE FAIL:" "$log")
  if [ "$code" = 0 ] && [ "$bench_pass" -eq 1 ] && ! grep -q "^BENCH FAIL" "$log" && [ "$probe" = "PROBE PASS" ]; then
    echo "$(echo "$args" | tr "~" " "): pass"
  else
    reason="exit $code"
    [ "$code" = 124 ] && reason="time-out after $limit s"
    echo "$(echo "$args" | tr "~" " "): FAIL, $reason, $bench_pass bench pass, ${probe:-no probe verdict}"
    grep -h "^PROBE FAIL \|^BENCH FAIL" "$log" | head -3 | sed 's/^/  /'
    status=1
  fi
done

# how often each condition was met, over all runs
grep -o 'seen("[^"]*")' $bench | sed 's/^seen("\(.*\)")$/\1/' | sort -u > "$out/conditions.txt"
cat "$out"/*.log | grep "^PROBE .*: met" | sed 's/^PROBE \(.*\): met \([0-9]*\) times, \([0-9]*\) failures$/\1\t\2\t\3/' \
  > "$out/met.txt"
while read -r condition; do
  totals=$(awk -F'\t' -v c="$condition" '$1 == c {met += $2; bad += $3} END {printf "%d %d", met, bad}' "$out/met.txt")
  met=${totals% *}; bad=${totals#* }
  if [ "$met" -eq 0 ]; then
    echo "$condition: FAIL, never met"; status=1
  else
    echo "$condition: met $met times in all runs, $bad failures"
  fi
done < "$out/conditions.txt"
exit $status
