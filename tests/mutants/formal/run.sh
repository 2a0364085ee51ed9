#!/bin/sh
# Proves each mutant of this folder equivalent to the RTL at the ports of the module that holds it,
# by k-induction (SymbiYosys with yices) on a miter against a mutated copy.
#   tests/mutants/formal/run.sh [OUT] [MUTANT...]      (from the project's root; OUT: build/mutant-proofs)
# The miters and their invariants are described in doc/verification.rst, section Mutants.
out=${1:-build/mutant-proofs}
[ $# -gt 0 ] && shift
mutants=${*:-15 1 29 100 6 108}
here=tests/mutants/formal
status=0
for m in $mutants; do
  dir=$out/m$m
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 $here/mutate.py "$m" "$dir" || { status=1; continue; }
  cp $here/miter$m.sv "$dir/"
  extra=""
  options=""
  case $m in
    15|1) files="rtl/common/hpce_pkg.sv rtl/partition/hpce_corner.sv rtl/partition/hpce_writeback.sv
                 $dir/hpce_corner_m.sv $dir/hpce_writeback_m.sv"
          extra=$here/writeback_pair.svh ;;
    29) files="rtl/common/hpce_pkg.sv rtl/top/hpce_client_if.sv $dir/hpce_client_if_m.sv" ;;
    100) files="rtl/common/hpce_pkg.sv rtl/partition/hpce_corner.sv rtl/partition/hpce_writeback.sv
                rtl/partition/hpce_frame_control.sv $dir/hpce_writeback_m.sv" ;;
    6) files="$dir/partition_inputs.sv $dir/partition_inputs_m.sv $dir/sram_cut.sv" ;;
    108) files="rtl/common/hpce_pkg.sv rtl/partition/hpce_frame_control.sv $dir/hpce_frame_control_m.sv" ;;
    # the lanes' half of 108 (with the clock gates' latch, so multiclock): did not finish in 30 minutes
    108_lane) files="rtl/common/hpce_pkg.sv rtl/common/hpce_clock_gate.sv rtl/partition/hpce_row_lane.sv
                     tests/mutants/probe_cells.sv"
              options="multiclock on\n" ;;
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
  if (cd "$dir" && timeout 1800 sby -f miter$m.sby > sby.log 2>&1); then
    echo "mutant $m: equivalent (k-induction, $(( $(date +%s) - start )) s)"
  else
    echo "mutant $m: NOT PROVED, see $dir/sby.log"; status=1
  fi
done
exit $status
