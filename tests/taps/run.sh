#!/bin/sh
# ============================================================================
# run.sh: queue case of the bench at four taps
# ============================================================================
# Usage: tests/taps/run.sh [--taps N] [--cycles N] [--seeds "N ..."] [--work DIR]
# Without options the committed case tests/cases/queue.*.hex runs at T = 4. With
# any option the random part of the queue case alone is generated afresh for
# each seed, at the given T and length, and run on a bench with deeper vector
# memories.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/taps
taps=4
cycles=
seeds=
generate=
while [ $# -gt 0 ]; do
  case $1 in
    --taps)   taps=$2; generate=1; shift 2 ;;
    --cycles) cycles=$2; generate=1; shift 2 ;;
    --seeds)  seeds=$2; generate=1; shift 2 ;;
    --work)   work=$(realpath -m "$2"); shift 2 ;;
    *)        echo "TAPS FAIL: unknown argument $1"; exit 1 ;;
  esac
done

for tool in verilator make python3; do
  command -v $tool > /dev/null || { echo "TAPS FAIL: $tool is not installed"; exit 1; }
done

# ---------------------------------------------------------------- build
# The options are those of the sign-off bench build, with the kit's cells
# replaced by the project's own models as in the four-state check.
#
# The bench never overrides the block's parameters, so the block is built
# from a copy of the RTL whose top default is T, and the bench is told T
# through its own parameter to check the vectors against it.
mkdir -p "$work/rtl_t$taps"
rtl=
for file in $(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
            build/src/tb/marapi_ec_tb.sv; do
  test -f "$root/$file" || { echo "TAPS FAIL: no source $file (make source writes it)"; exit 1; }
  case $(basename "$file") in
    marapi_ec.sv)
      copy=$work/rtl_t$taps/marapi_ec.sv
      sed "s/^\( *parameter int TAPS *= *\)3\b/\1$taps/" "$root/$file" > "$copy"
      grep -q "^ *parameter int TAPS *= *$taps\b" "$copy" \
        || { echo "TAPS FAIL: no TAPS default of 3 in $file to set to $taps"; exit 1; }
      rtl="$rtl $copy" ;;
    *)
      rtl="$rtl $root/$file" ;;
  esac
done
for model in fakeram7_256x256.v ICGx2_ASAP7_75t_L.v; do
  test -f "$root/tests/models/$model" || { echo "TAPS FAIL: no model tests/models/$model"; exit 1; }
done

# Generated runs are far longer than the committed case, so their vector memories are deeper.
if [ -n "$generate" ]; then
  bench=$work/t${taps}_long
  depths="-GRX_DEPTH=1048576 -GTX_DEPTH=2097152 -GACT_DEPTH=65536"
else
  bench=$work/t$taps
  depths=
fi
mkdir -p "$bench"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$bench/obj" --cc --main --exe \
  --prefix Vbench --top-module marapi_ec_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 3 --output-split-cfuncs 1000 -GTAPS=$taps $depths \
  "$root/tests/models/fakeram7_256x256.v" "$root/tests/models/ICGx2_ASAP7_75t_L.v" $rtl \
  > "$bench/build.log" 2>&1 \
  && make -s -C "$bench/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$bench/build.log" 2>&1 \
  || { tail -n 20 "$bench/build.log"; echo "TAPS FAIL: the bench did not build at T = $taps"; exit 1; }

# ---------------------------------------------------------------- runs
# A run passes with BENCH PASS, no BENCH FAIL, no failed assertion and exit status 0.
run() {
  cases=$1
  log=$2
  status=0
  (cd "$root" && "$bench/obj/bench" +verilator+seed+1 +test=queue +cases="$cases" +period_ns=0.976562) \
    > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    return 0
  fi
  return 1
}

if [ -z "$generate" ]; then
  for section in rx tx act; do
    test -f "$root/tests/cases/queue.$section.hex" || { echo "TAPS FAIL: no vectors tests/cases/queue.$section.hex"; exit 1; }
  done
  if run "$root/tests/cases" "$bench/queue.log"; then
    grep -v "^- \|^\$" "$bench/queue.log"
    echo "TAPS PASS: queue case at T = $taps"
    exit 0
  fi
  grep -v "^- \|^\$" "$bench/queue.log"
  echo "TAPS FAIL: queue case at T = $taps, log $bench/queue.log"
  exit 1
fi

passed=0
failed=0
for seed in ${seeds:-1}; do
  cases=$bench/seed$seed
  mkdir -p "$cases"
  python3 "$root/model/generate.py" --out "$cases" --taps "$taps" --seed "$seed" ${cycles:+--cycles "$cycles"} --random-only queue \
    > "$cases/generate.log" || { echo "TAPS FAIL: vectors of seed $seed not generated"; exit 1; }
  if run "$cases" "$cases/queue.log"; then
    passed=$((passed + 1))
    echo "seed $seed pass: $(grep '^queue: .* core cycles' "$cases/queue.log")"
  else
    failed=$((failed + 1))
    echo "seed $seed FAIL, log $cases/queue.log"
    grep -m 1 "Assertion failed" "$cases/queue.log" || true
    grep -m 3 "^ERROR" "$cases/queue.log" || true
    echo "  $(grep -c "^LATE" "$cases/queue.log") late bins, $(grep "^queue: .* core cycles" "$cases/queue.log" || echo "stopped")"
  fi
done
echo "T = $taps: $passed passed, $failed failed"
test $failed -eq 0
