#!/bin/sh
# k-induction proofs that each mutant of this folder changes no output of the module that holds it,
# on a miter against a mutated copy (SymbiYosys with yices).
#   tests/mutants/formal/run.sh [OUT] [MUTANT...]      (from the project's root; OUT: build/mutant-proofs)
# Only a proof that sby reports as PASS counts. A failed, undecided, crashed or timed-out proof
# fails the run. PROOF_TIMEOUT (seconds, default 600) bounds each proof.
out=${1:-build/mutant-proofs}
[ $# -gt 0 ] && shift

# top 15, 23, 100, 108; partition 1, 6
mutants=${*:-15 23 100 108 1 6}
here=tests/mutants/formal
limit=${PROOF_TIMEOUT:-600}
status=0

for m in $mutants; do
  dir=$out/m$m
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 $here/mutate.py "$m" "$dir" || { echo "mutant $m: FAIL, no mutated copy"; status=1; continue; }
  cp $here/miter$m.sv "$dir/"
  extra=""
  options=""
  case $m in
    15|1) files="rtl/common/hpce_pkg.sv rtl/partition/hpce_corner.sv rtl/partition/hpce_writeback.sv
                 $dir/hpce_corner_m.sv $dir/hpce_writeback_m.sv"
          extra=$here/writeback_pair.svh ;;
    23) files="tests/mutants/probe_cells.sv rtl/top/hpce_revision.sv $dir/hpce_revision_m.sv" ;;
    100) files="rtl/common/hpce_pkg.sv rtl/partition/hpce_corner.sv rtl/partition/hpce_writeback.sv
                rtl/partition/hpce_frame_control.sv $dir/hpce_writeback_m.sv" ;;
    6) files="$dir/partition_inputs.sv $dir/partition_inputs_m.sv $dir/sram_cut.sv" ;;
    108) files="rtl/common/hpce_pkg.sv rtl/partition/hpce_frame_control.sv $dir/hpce_frame_control_m.sv" ;;
    # the lanes' half of 108, with the clock gates' latch, so multiclock; it did not finish in 30 minutes
    108_lane) files="rtl/common/hpce_pkg.sv rtl/common/hpce_clock_gate.sv rtl/partition/hpce_row_lane.sv
                     tests/mutants/probe_cells.sv"
              options="multiclock on\n" ;;
    *) echo "mutant $m: FAIL, no miter"; status=1; continue ;;
  esac

  names=""
  for f in $files $dir/miter$m.sv; do names="$names $(basename $f)"; done
  {
    printf '[options]\nmode prove\ndepth 3\n%b\n[engines]\nsmtbmc yices\n\n[script]\n' "$options"
    printf 'read_slang --top miter%s%s\nhierarchy -top miter%s\n' "$m" "$names" "$m"
    # the RTL's own asserts are on its inputs, which are free here
    printf 'chformal -remove miter%s/a:src=hpce_frame_control*\n' "$m"
    printf 'prep -top miter%s\n\n[files]\n' "$m"
    for f in $files $extra $dir/miter$m.sv; do realpath "$f"; done
  } > "$dir/miter$m.sby"

  start=$(date +%s)
  (cd "$dir" && timeout "$limit" sby -f miter$m.sby > sby.log 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  result=$(awk '{print $1; exit}' "$dir/miter$m/status" 2>/dev/null)
  if [ $code -eq 0 ] && [ "$result" = PASS ] && grep -q "DONE (PASS" "$dir/sby.log"; then
    echo "mutant $m: proved, no output differs (k-induction, $seconds s)"
  elif [ $code -eq 124 ]; then
    echo "mutant $m: FAIL, no answer within $limit s, see $dir/sby.log"; status=1
  else
    echo "mutant $m: FAIL, ${result:-no result} (exit $code, $seconds s), see $dir/sby.log"; status=1
  fi
done
exit $status
