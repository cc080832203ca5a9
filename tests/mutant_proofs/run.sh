#!/bin/sh
# usage: tests/mutant_proofs/run.sh [name ...]; with none, every entry of mutants.txt
cd "$(dirname "$0")/../.."

here=tests/mutant_proofs
build=build/mutant_proofs
seconds=${PROOF_SECONDS:-900}
mkdir -p $build
: > $build/verdicts.txt

for tool in yosys sby yosys-smtbmc z3 patch python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "MUTANT PROOFS FAIL: $tool not found"
    exit 1
  fi
done

# the design without its clock gate cell, which the formal model replaces
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/clock_gate.sv"))')

verdict() {
  elapsed=$(( $(date +%s) - start ))
  case "$1" in
    PROVED*) outcome=proved ;;
    FAILED*) outcome=failed ;;
    *) outcome=undecided ;;
  esac
  if [ "$outcome" = "$expect" ]; then
    note="as expected"
  else
    note="expected $expect"
    status=1
  fi
  printf '%-30s %-27s depth %s, %s s, %s%s\n' "$1" "$name" "$depth" "$elapsed" "$2" "$note" | tee -a $build/verdicts.txt
}

prove() {
  name=$1
  unit=$2
  clock=$3
  patch=$4
  begin=$5
  expect=$6
  depth=$7
  view=$8
  apart=$9
  work=$build/$name
  start=$(date +%s)
  rm -rf $work
  mkdir -p $work

  # mutant copy under its own module name
  if ! patch -s -F0 -o - rtl/$unit.sv $here/$patch > $work/mutant.sv 2> $work/patch.log; then
    verdict "UNDECIDED (patch failed)"
    return
  fi
  sed -i "s/^module $unit\b/module ${unit}_mutant/" $work/mutant.sv

  # A view wraps the unit to choose what is compared and to state invariants of the original. Only checks
  # from this folder are kept, so the unit's own assertions and those of the mutant's view copy are dropped.
  gold=$unit
  gate=${unit}_mutant
  views=
  if [ "$view" != "-" ]; then
    gold=${unit}_view
    gate=${unit}_view_mutant
    sed -e "s/^module ${unit}_view\b/module $gate/" -e "s/^  $unit u_unit (/  ${unit}_mutant u_unit (/" $here/$view > $work/view_mutant.sv
    if [ "$(grep -c -e "^module $gate\b" -e "^  ${unit}_mutant u_unit (" $work/view_mutant.sv)" -ne 2 ]; then
      verdict "UNDECIDED (view not copied)"
      return
    fi
    views="$here/$view $work/view_mutant.sv"
  fi

  # miter of the unit and its mutant inside the harness
  printf '`define CLOCK in_%s\n' "$clock" > $work/harness_defines.vh
  {
    echo "read_slang --threads 1 $rtl $here/clock_gate_model.sv $work/mutant.sv $views --top $gold --top $gate"
    echo "chformal -remove t:\$check a:src=$here/* %d"
    echo "proc"
    echo "memory_map"
    echo "miter -equiv -flatten $gold $gate miter"
    echo "read_verilog -formal -I$work $here/harness.v"
    echo "hierarchy -top harness"
    echo "proc"
    echo "flatten"
    echo "write_rtlil $work/model.il"
  } > $work/miter.ys
  if ! yosys -q -l $work/miter.log -s $work/miter.ys > /dev/null 2>&1; then
    verdict "UNDECIDED (miter not built)"
    return
  fi

  # shared and shadow registers
  options=
  if [ "$begin" = "zero" ]; then
    options=--zero
  fi
  if [ "$apart" != "-" ]; then
    options="$options $here/$apart"
  fi
  if ! python3 $here/pair_registers.py $work/model.il $options > $work/pairs.log 2>&1; then
    verdict "UNDECIDED (registers not paired)"
    return
  fi

  # k-induction
  sed -e "s/^depth .*/depth $depth/" -e "s/^timeout .*/timeout $seconds/" $here/prove.sby > $work/prove.sby
  (cd $work && timeout -k 30 $(( seconds + 60 )) sby -f prove.sby > prove.log 2>&1)

  # outputs that differ while a shared register already differs from its shadow prove nothing
  outputs=$(sed -n 's/.*failed assertion harness\.outputs_equal at .* step \([0-9]*\)$/\1/p' $work/prove.log | head -1)
  registers=$(sed -n 's/.*failed assertion harness\.registers_match at .* step \([0-9]*\)$/\1/p' $work/prove.log | head -1)
  case "$(grep -o 'DONE ([A-Z]*' $work/prove.log | tail -1)" in
    "DONE (PASS")
      verdict PROVED ;;
    "DONE (FAIL")
      if [ -n "$outputs" ] && [ -z "$registers" ]; then
        verdict "FAILED (counterexample)" "outputs differ at step $outputs, "
      else
        verdict "UNDECIDED (register differs)"
      fi ;;
    "DONE (TIMEOUT")
      verdict "UNDECIDED (time-out)" ;;
    "DONE (UNKNOWN")
      verdict "UNDECIDED (induction failed)" ;;
    *)
      verdict "UNDECIDED (no result)" ;;
  esac
}

set -f
status=0
selected=" $* "
found=0
while read -r line; do
  case "$line" in
    "#"* | "") continue ;;
  esac
  set -- $line
  if [ "$selected" != "  " ] && [ "${selected#* $1 }" = "$selected" ]; then
    continue
  fi
  found=$(( found + 1 ))
  prove "$@"
done < $here/mutants.txt

# a name that matches no entry is a check that did not run
if [ "$selected" != "  " ] && [ $found -ne $(( $(echo $selected | wc -w) )) ]; then
  echo "unknown entry among:$selected"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
fi
exit $status
