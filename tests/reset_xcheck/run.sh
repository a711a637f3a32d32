#!/bin/sh
# ============================================================================
# run.sh: four-state reset check of marapi_ec in Icarus
# ============================================================================
# Usage: tests/reset_xcheck/run.sh [--netlist FILE] [--work DIR]
# Without --netlist the RTL is elaborated by Yosys first. Icarus reads neither
# the RTL's concurrent assertions nor some of its enum casts, so it simulates
# the elaborated, unoptimised RTL, in which every register starts unknown.

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reset_xcheck
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --work)    build=$(realpath -m "$2"); shift 2 ;;
    *)         echo "XCHECK FAIL: unknown argument $1"; exit 1 ;;
  esac
done
mkdir -p "$build"

# ---------------------------------------------------------------- RTL
if [ -z "$netlist" ]; then
  netlist=$build/marapi_ec_elaborated.v
  rtl=
  for file in $(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    test -f "$root/$file" || { echo "XCHECK FAIL: no RTL file $file"; exit 1; }
    rtl="$rtl $root/$file"
  done
  cat > "$build/elaborate.ys" <<YOSYS
read_verilog -lib $root/tests/models/fakeram7_256x256.v $root/tests/models/ICGx2_ASAP7_75t_L.v
read_slang --ignore-assertions $rtl --top marapi_ec
hierarchy -top marapi_ec
proc
bwmuxmap
opt_clean
write_verilog -noattr $netlist
YOSYS
  yosys -q -l "$build/elaborate.log" -s "$build/elaborate.ys"
  models="$root/tests/models/ICGx2_ASAP7_75t_L.v"

# ---------------------------------------------------------------- gate netlist
# The kit's cell models are read where the platform keeps them. They exist
# for RVT only, so the LVT and SLVT copies are made in the work folder by
# renaming the cells, whose function is the same in every flavour.
else
  test -f "$netlist" || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v)
  test "$(echo "$models" | wc -l)" -eq 5 || { echo "XCHECK FAIL: kit cell models missing in $cells"; exit 1; }
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $models > "$build/cells_$flavour.v"
  done
  models="$models $build/cells_L.v $build/cells_SL.v"
  echo "netlist $netlist"
  echo "cell models $cells, RVT renamed to LVT and SLVT in $build"
fi

# ---------------------------------------------------------------- simulation
# The SRAM is the project's own model in both runs, because the kit's model
# ORs each write into the stored word.
iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$root/tests/models/fakeram7_256x256.v" \
  $models \
  "$netlist" \
  "$root/tests/reset_xcheck/reset_xcheck_tb.sv" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; echo "XCHECK FAIL: iverilog could not compile"; exit 1; }

vvp -n "$build/reset_xcheck.vvp" > "$build/reset_xcheck.log"
cat "$build/reset_xcheck.log"
tail -n 2 "$build/reset_xcheck.log" | grep -q "^XCHECK PASS"
