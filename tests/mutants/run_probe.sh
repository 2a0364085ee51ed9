#!/bin/sh
# Builds the probe bench (tests/mutants/hpce_probe_tb.sv) around the top bench with Verilator, as
# sign-off builds the bench, and runs the twelve runs of design.json four at a time.
#   tests/mutants/run_probe.sh [OUT]      (from the project's root; OUT defaults to build/probe)
set -e
out=${1:-build/probe}
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" --cc --main --exe --prefix Vprobe \
  --top-module hpce_probe_tb -o probe -Itb \
  tests/mutants/probe_cells.sv tb/fakeram_256x128.sv $rtl \
  tb/hpce_ref_pkg.sv tb/hpce_tb.sv tests/mutants/hpce_probe_tb.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vprobe.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1
runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', '~') for a in json.load(open('design.json'))['bench']['plusargs']))")
status=0
for args in $runs; do echo "$args"; done | xargs -P 4 -I{} sh -c '
  args=$(echo "{}" | tr "~" " "); name=$(echo "{}" | tr -c "a-zA-Z0-9_\n" "_")
  "$0/obj/probe" +verilator+seed+1 +verilator+rand+reset+1 $args +period_ns=0.64 > "$0/$name.log" 2>&1
  echo "$args: $(grep -c "^BENCH PASS" "$0/$name.log") bench pass, $(grep "^PROBE PASS\|^PROBE FAIL:" "$0/$name.log")"' "$out" | sort
cat "$out"/*.log | grep "^PROBE .*: met" | sed 's/: met \([0-9]*\) times, \([0-9]*\) failures/\t\1\t\2/' | \
  awk -F'\t' '{met[$1]+=$2; bad[$1]+=$3} END {for (k in met) printf "%s: met %d times in all runs, %d failures\n", k, met[k], bad[k]}' | sort
! grep -l "^PROBE FAIL" "$out"/*.log > /dev/null
