#!/bin/sh
# Runs the twelve bench runs of design.json with a mutant of sign-off's draw in the device (dut) and
# the unmutated RTL beside it (gold) on the same inputs, and compares every output in every cycle
# (hpce_cosim_tb.sv). It reads the mutated netlist that a sign-off mutant run leaves.
#   tests/mutants/run_cosim.sh top|partition MUTANTS_DIR OUT [MUTANT...]
# MUTANTS_DIR is the mutants folder of a sign-off run. Without MUTANT numbers the survivors and
# set-aside mutants of its mutants.csv are run, after a run with no mutant. A mutant passes when
# each run exits 0 with BENCH PASS and COSIM SAME. COSIM_TIMEOUT (seconds, default 600) bounds a run.
set -e
level=$1; dir=$2; out=$3; shift 3
limit=${COSIM_TIMEOUT:-600}
for file in mutants.csv mutated.v nets.v bench0/models.sv; do
  [ -f "$dir/$file" ] || { echo "cosimulation, $level: FAIL, no $dir/$file"; exit 1; }
done
mutants=${*:-$(awk -F, '$3 == "survived" || $3 == "set aside" {print $1}' "$dir/mutants.csv")}
mkdir -p "$out"
out=$(realpath "$out")

# gold beside the mutated netlist
gold_module=$(grep -l "^module signoff_unmutated" "$dir"/rtl*.sv)
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ "$level" = top ]; then
  files="$(echo $rtl | tr ' ' '\n' | grep -v '^rtl/top/hpce.sv$' | tr '\n' ' ') $gold_module"
  defines="-DGOLD=signoff_unmutated"
else
  sed -e 's/^module hpce (/module hpce_gold (/' -e 's/hpce_partition u_partition/signoff_unmutated u_partition/' \
    rtl/top/hpce.sv > "$out/hpce_gold.sv"
  files="$(echo $rtl | tr ' ' '\n' | grep -v '^rtl/partition/hpce_partition.sv$' | tr '\n' ' ') $gold_module $out/hpce_gold.sv"
  defines="-DGOLD=hpce_gold -DPARTITION_PORTS"
fi

# build, as sign-off builds the bench
if ! { verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
         -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $defines --x-initial unique --x-assign unique \
         --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" --cc --main --exe --prefix Vcosim \
         --top-module hpce_cosim_tb -o cosim -Itb "$dir/bench0/models.sv" $files "$dir/nets.v" "$dir/mutated.v" \
         tb/hpce_ref_pkg.sv tb/hpce_tb.sv tests/mutants/hpce_cosim_tb.sv > "$out/build.log" 2>&1 &&
       make -s -C "$out/obj" -f Vcosim.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; }; then
  tail -20 "$out/build.log"
  echo "cosimulation, $level: FAIL, the build failed"
  exit 1
fi

# every run of every mutant, four at a time
runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', '~') for a in json.load(open('design.json'))['bench']['plusargs']))")
count=$(echo $runs | wc -w)
status=0
for m in none $mutants; do
  number=$m; [ "$m" = none ] && number=999
  rm -rf "$out/$m"
  mkdir -p "$out/$m"
  for args in $runs; do echo "$args"; done | xargs -P 4 -I{} sh -c '
    args=$(echo "{}" | tr "~" " "); name=$(echo "{}" | tr -c "a-zA-Z0-9_\n" "_")
    timeout "$3" "$0/obj/cosim" +verilator+seed+1 +verilator+rand+reset+1 $args +period_ns=0.64 +signoff_mutant=$1 \
      > "$0/$2/$name.log" 2>&1
    echo $? > "$0/$2/$name.exit"' "$out" "$number" "$m" "$limit"

  same=0
  for log in "$out/$m"/*.log; do
    code=$(cat "${log%.log}.exit" 2>/dev/null || echo none)
    if [ "$code" = 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log" && grep -q "^COSIM SAME" "$log"; then
      same=$((same + 1))
    else
      reason="exit $code"
      [ "$code" = 124 ] && reason="time-out after $limit s"
      grep -qx "BENCH PASS" "$log" || reason="$reason, no bench pass"
      grep -q "^COSIM SAME" "$log" || reason="$reason, no COSIM SAME"
      echo "  $(basename "$log" .log | sed 's/^_//'): $reason"
    fi
  done
  change=$(awk -F, -v m="$m" '$1 == m {sub(/^[^,]*,[^,]*,[^,]*,[^,]*,/, ""); print}' "$dir/mutants.csv" | tr -d '"' | cut -c1-110)
  [ "$same" -eq "$count" ] && verdict=pass || { verdict=FAIL; status=1; }
  echo "mutant $m: $verdict, $same of $count runs with every output of the top equal in every cycle${change:+ ($change)}"
  grep -h "^COSIM DIFFER\|^COSIM DIFF at" "$out/$m"/*.log | sed 's/^/  /' | head -3
  parts=$(grep -l "^COSIM PARTITION PORTS DIFFER" "$out/$m"/*.log | wc -l)
  if [ "$parts" -gt 0 ]; then
    echo "  $parts runs with a partition's port different: $(grep -h "^COSIM PARTITION DIFF at" "$out/$m"/*.log | awk '{print $9}' | sort | uniq -c | tr '\n' ' ')"
  fi
done
exit $status
