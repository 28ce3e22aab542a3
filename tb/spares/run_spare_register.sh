#!/bin/bash
# ============================================================================
# run_spare_register.sh -- spare two-bit register from kit cell models
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

folder=${SPARE_FOLDER:-build/tb/spare_register}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "SPARE_REGISTER FAIL: $1"
  exit 1
}

mkdir -p "$folder"
rm -f "$folder/run.log" "$folder/run_wrong.log"
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Cell models from the kit's TT Liberty
libraries=""
for group in INVBUF_RVT_TT_nldm_220122.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz \
             AO_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
  library=$kit/lib/NLDM/asap7sc7p5t_$group
  [ -r "$library" ] || fail "Liberty file $library missing"
  libraries="$libraries read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$folder/cells.log" -p "$libraries opt_clean; write_verilog -noattr $folder/cells.v" > /dev/null 2>&1 \
  || fail "yosys did not write the cell models"

# The register as section 9.4 gives it, then with a clear that ignores the
# reset, which the bench must fail.
run() {
  local name=$1
  shift
  iverilog -g2012 "$@" -o "$folder/$name.vvp" -s spare_register_tb tb/spares/spare_register.v \
    "$folder/cells.v" tb/spares/spare_register_tb.sv > "$folder/$name.build.log" 2>&1 \
    || { tail -n 20 "$folder/$name.build.log"; fail "iverilog did not build the $name bench"; }
  timeout 60 vvp -n "$folder/$name.vvp" > "$folder/$name.log" 2>&1 || fail "the $name simulation stopped"
}

run run
cat "$folder/run.log"
[ "$(grep "^SPARE_REGISTER" "$folder/run.log" | tail -1)" = "SPARE_REGISTER PASS" ] || fail "the register of one spare set is wrong"

run run_wrong -DSPARE_RECIPE_WRONG
grep "^SPARE_REGISTER" "$folder/run_wrong.log"
grep -q "^SPARE_REGISTER FAIL" "$folder/run_wrong.log" || fail "the bench passed a register whose clear ignores the reset"

echo "SPARE_REGISTER PASS: the register of one spare set holds, and a wrong one fails"
