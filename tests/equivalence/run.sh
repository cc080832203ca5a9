#!/bin/sh
# usage: tests/equivalence/run.sh [unit ...]; with none, every entry of units.txt
cd "$(dirname "$0")/../.."

here=tests/equivalence
build=build/equivalence
release=65925ca
seconds=${PROOF_SECONDS:-900}
mkdir -p $build
: > $build/verdicts.txt

for tool in git yosys sby yosys-smtbmc z3 python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "EQUIVALENCE FAIL: $tool not found"
    exit 1
  fi
done

if ! git cat-file -e "$release^{commit}" 2> /dev/null; then
  echo "EQUIVALENCE FAIL: release commit $release is not in this clone"
  exit 1
fi

# both designs without the clock gate cell and the macros, which formal models replace
model=tests/mutant_proofs/clock_gate_model.sv
macros=$here/sram_macros.sv
for file in $model $macros; do
  if [ ! -f $file ]; then
    echo "EQUIVALENCE FAIL: $file not found"
    exit 1
  fi
done
files='import json, sys; print(" ".join(f for f in json.load(sys.stdin)["files"] if f != "rtl/clock_gate.sv"))'
rtl=$(python3 -c "$files" < design.json)
released=$(git show $release:design.json | python3 -c "$files")
if [ -z "$rtl" ] || [ -z "$released" ]; then
  echo "EQUIVALENCE FAIL: file lists not read"
  exit 1
fi
rm -rf $build/release
for file in $released; do
  mkdir -p $build/release/$(dirname $file)
  if ! git show $release:$file > $build/release/$file; then
    echo "EQUIVALENCE FAIL: $file not in $release"
    exit 1
  fi
done
released=$(for file in $released; do printf '%s ' $build/release/$file; done)

verdict() {
  elapsed=$(( $(date +%s) - start ))
  if [ "$1" != PASS ]; then
    status=1
  fi
  printf '%-4s %-28s depth %s, %s s%s\n' "$1" "$name" "$depth" "$elapsed" "$2" | tee -a $build/verdicts.txt
}

prove() {
  unit=$1
  clock=$2
  reset=$3
  test=$4
  depth=$5
  copies=$6
  parameters=${7:--}
  name=$unit
  options=
  if [ "$parameters" != "-" ]; then
    name="$unit $parameters"
    options=$(echo "$parameters" | sed 's/\([^,]*\)/-G \1/g; s/,/ /g')
  fi
  work=$build/$(echo "$name" | tr ' =,' '___')
  start=$(date +%s)
  rm -rf $work
  mkdir -p $work

  # miter of the release's unit and the current one
  {
    printf '`define CLOCK in_%s\n`define RESET in_%s\n' $clock $reset
    # a test port given as name=0 is held low, which is functional mode
    low=
    for port in $(echo "$test" | tr ',' ' '); do
      case "$port" in
        -) ;;
        *=0) low="$low.in_${port%=0}(1'b0), " ;;
        *) printf '`define TEST in_%s\n' $port ;;
      esac
    done
    if [ -n "$low" ]; then
      printf '`define LOW %s\n' "$low"
    fi
  } > $work/harness_defines.vh
  {
    echo "read_slang --threads 1 $released $model $macros --top $unit"
    echo "rename $unit ${unit}_release"
    echo "read_slang --threads 1 $rtl $model $macros --top $unit $options"
    echo "chformal -remove"
    echo "proc"
    echo "memory_map"
    echo "miter -equiv -flatten ${unit}_release $unit miter"
    echo "read_verilog -formal -I$work $here/harness.v"
    echo "hierarchy -top harness"
    echo "proc"
    echo "flatten"
    echo "write_rtlil $work/model.il"
  } > $work/miter.ys
  if ! yosys -q -l $work/miter.log -s $work/miter.ys > /dev/null 2>&1; then
    verdict FAIL ", miter not built (see $work/miter.log)"
    return
  fi

  if [ "$copies" != "-" ]; then
    copies=$here/$copies
  fi
  if ! python3 $here/pair_registers.py $work/model.il $copies > $work/pairs.log 2>&1; then
    verdict FAIL ", registers not paired (see $work/pairs.log)"
    return
  fi

  # k-induction
  sed -e "s/^depth .*/depth $depth/" -e "s/^timeout .*/timeout $seconds/" $here/prove.sby > $work/prove.sby
  (cd $work && timeout -k 30 $(( seconds + 60 )) sby -f prove.sby > prove.log 2>&1)

  outputs=$(sed -n 's/.*failed assertion harness\.outputs_equal at .* step \([0-9]*\)$/\1/p' $work/prove.log | head -1)
  registers=$(sed -n 's/.*failed assertion harness\.registers_match at .* step \([0-9]*\)$/\1/p' $work/prove.log | head -1)
  case "$(grep -o 'DONE ([A-Z]*' $work/prove.log | tail -1)" in
    "DONE (PASS")
      verdict PASS ;;
    "DONE (FAIL")
      if [ -n "$outputs" ]; then
        verdict FAIL ", outputs differ at step $outputs"
      elif [ -n "$registers" ]; then
        verdict FAIL ", a register differs from the release's at step $registers"
      else
        verdict FAIL ", counterexample not read"
      fi ;;
    "DONE (UNKNOWN")
      verdict FAIL ", undecided: induction failed" ;;
    "DONE (TIMEOUT")
      verdict FAIL ", undecided: time-out" ;;
    *)
      verdict FAIL ", undecided: no result" ;;
  esac
}

set -f
status=0
selected=" $* "
found=0
matched=
while read -r line <&3; do
  case "$line" in
    "#"* | "") continue ;;
  esac
  set -- $line
  if [ "$selected" != "  " ] && [ "${selected#* $1 }" = "$selected" ]; then
    continue
  fi
  found=$(( found + 1 ))
  case " $matched " in
    *" $1 "*) ;;
    *) matched="$matched $1" ;;
  esac
  prove "$@"
done 3< $here/units.txt

# a name that matches no entry is a proof that did not run
if [ $found -eq 0 ] || { [ "$selected" != "  " ] && [ $(echo $matched | wc -w) -ne $(echo $selected | wc -w) ]; }; then
  echo "unknown unit among:$selected"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "EQUIVALENCE PASS"
else
  echo "EQUIVALENCE FAIL"
fi
exit $status
