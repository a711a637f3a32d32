#!/bin/sh
# ============================================================================
# run.sh: unbounded proofs of RTL invariants with SymbiYosys
# ============================================================================
# Usage: tests/invariants/run.sh [--rtl DIR] [--work DIR]
# The RTL is the patched copy that make source writes into build/src/rtl.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/invariants
rtl=$root/build/src/rtl
work=$root/build/invariants
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)  rtl=$(realpath "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    *)      echo "INVARIANT FAIL: unknown argument $1"; exit 1 ;;
  esac
done
mkdir -p "$work"

# ---------------------------------------------------------------- proofs
# name, top, engine, depth of induction, property file
cat > "$work/proofs.txt" <<LIST
restart_read   marapi_ec            pdr       -  restart_read.sv
symbol_order   marapi_ec            induction 4  symbol_order.sv
tap_queue      marapi_tap_scheduler pdr       -  tap_queue.sv
fetch_position marapi_hist_reader   pdr       -  fetch_position.sv
closed_words   marapi_hist_writer   induction 12 closed_words.sv
LIST

files=
for file in $(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  name=$(basename "$file")
  test -f "$rtl/$name" || { echo "INVARIANT FAIL: no RTL file $rtl/$name"; exit 1; }
  files="$files $rtl/$name"
done

failed=0
while read -r name top engine depth properties; do
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cd "$work/$name"

  # Elaboration with the bound property modules
  cat > elaborate.ys <<YOSYS
read_verilog -sv -lib $root/tests/models/fakeram7_256x256.v $root/tests/models/ICGx2_ASAP7_75t_L.v
read_slang --top $top --single-unit --ignore-timing -DSYNTHESIS $files $here/$properties
hierarchy -top $top
proc
flatten
opt_clean
write_json elaborated.json
YOSYS
  if ! yosys -q -l elaborate.log -s elaborate.ys > /dev/null 2>&1 \
     || ! python3 "$here/proof_model.py" elaborated.json model.json "$top" > model.log 2>&1; then
    cat elaborate.log model.log 2>/dev/null | tail -n 5
    echo "INVARIANT FAIL $name: the proof model could not be built"
    failed=1
    continue
  fi

  # Proof on the cone of the checks
  #
  # Undefined values, such as a read past the end of a queue array, become
  # free inputs, so the proof covers every value that they could take.
  case $engine in
    pdr)       options="mode prove";   engines="abc pdr" ;;
    induction) options="mode prove
depth $depth"; engines="smtbmc yices" ;;
  esac
  cat > "$name.sby" <<SBY
[options]
$options

[engines]
$engines

[script]
read_json model.json
prep -top $top
memory_map
opt -fast
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq
opt_clean
select -set cone t:\$check %ci*
delete @cone %n
opt_clean

[files]
model.json
SBY
  timeout 3600 sby -f "$name.sby" > sby.log 2>&1 || true
  if grep -q "DONE (PASS" sby.log; then
    echo "INVARIANT PASS $name ($(cat model.log))"
  else
    grep -E "failed assertion|DONE" sby.log | grep -v Warning | head -n 3
    echo "INVARIANT FAIL $name: see $work/$name/sby.log"
    failed=1
  fi
done < "$work/proofs.txt"

if [ $failed -ne 0 ]; then
  echo "INVARIANTS FAIL"
  exit 1
fi
echo "INVARIANTS PASS"
