#!/bin/bash
# ============================================================================
# run_scan_flush.sh -- gate-level scan shift flush under Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

database=${1:-build/lamballe_dme/4_place.odb}
netlist=${2:-}
stitch_log=${SCAN_STITCH_LOG:-build/lamballe_dme/logs/place.log}
folder=${SCAN_FOLDER:-build/scan}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "SCAN_FLUSH FAIL: $1"
  exit 1
}

mkdir -p "$folder"
rm -f "$folder/chains.args" "$folder/scan_flush.vvp" "$folder/run.log"
for tool in openroad yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Netlist and chain trace
written=""
if [ -z "$netlist" ]; then
  netlist=$folder/lamballe_dme.v
  written=$netlist
  rm -f "$netlist"
fi
SCAN_DB=$database SCAN_NETLIST=$written SCAN_CHAINS=$folder/chains.args \
  timeout 300 openroad -no_init -no_splash -threads 1 -exit tb/scan/scan_netlist.tcl \
  > "$folder/netlist.log" 2>&1 || { tail -n 20 "$folder/netlist.log"; fail "no netlist or chain trace from $database"; }
grep "^scan trace" "$folder/netlist.log"
[ -s "$netlist" ] || fail "netlist $netlist missing"
[ -s "$folder/chains.args" ] || fail "no chain trace"

# The traced lengths must be the ones that the stitcher reported.
[ -r "$stitch_log" ] || fail "stitch report $stitch_log not readable"
for chain in 0 1 2 3 4 5 6 7; do
  reported=$(awk -v chain="$chain" '$1 == "scan" && $2 == "stitch:" && $4 == chain { print $6 + $9 }' "$stitch_log" | tail -1)
  traced=$(sed -n "$((chain + 1))s/^+length$chain=\([0-9]*\) .*/\1/p" "$folder/chains.args")
  [ -n "$reported" ] || fail "chain $chain is not in the stitch report"
  [ "$reported" = "$traced" ] || fail "chain $chain traces $traced flops, the stitcher reported $reported"
done

# Cell models from the kit Liberty
# The clock gate has only a state table in Liberty, so its model comes from
# tb/models, and the tap cell from the kit's empty cells.
libraries=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    library=$kit/lib/NLDM/asap7sc7p5t_$group
    [ -r "$library" ] || fail "Liberty file $library missing"
    libraries="$libraries read_liberty -ignore_miss_func $library;"
  done
done
yosys -q -l "$folder/cells.log" -p "$libraries opt_clean; write_verilog -noattr $folder/cells.v" > /dev/null 2>&1 \
  || fail "yosys did not write the cell models"
models=$(ls tb/models/*.v 2>/dev/null) || fail "no models in tb/models"
[ -r "$kit/verilog/stdcell/empty.v" ] || fail "kit empty cell models missing"

# Build and run
iverilog -g2012 -o "$folder/scan_flush.vvp" -s scan_flush_tb "$netlist" "$folder/cells.v" \
  "$kit/verilog/stdcell/empty.v" $models tb/scan/scan_flush_tb.sv > "$folder/build.log" 2>&1 \
  || { tail -n 20 "$folder/build.log"; fail "iverilog did not build the bench"; }

# On the full netlist with the spare cells the simulation took 419 s beside
# the leakage recovery and 593 s beside three other jobs (run spare-8), and
# it stopped at the former limit of 480 s once in spare-8 and once in run
# clean-f, each time beside other stages of make -j2. The limit is three
# times the longest run seen.
timeout 1800 vvp -n "$folder/scan_flush.vvp" $(cat "$folder/chains.args") +no_collision_check > "$folder/run.log" 2>&1
status=$?
cat "$folder/run.log"
[ $status -eq 124 ] && fail "the simulation timed out"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q "^SCAN_FLUSH FAIL" "$folder/run.log" && exit 1
[ "$(grep "^SCAN_FLUSH" "$folder/run.log" | tail -1)" = "SCAN_FLUSH PASS" ] || fail "no pass line from the simulation"
exit 0
