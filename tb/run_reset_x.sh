#!/bin/bash
# ============================================================================
# run_reset_x.sh -- four-state reset simulation under Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/.."

folder=${RESET_X_FOLDER:-build/tb/reset_x}
mkdir -p "$folder"

fail() {
  echo "RESET_X FAIL: $1"
  exit 1
}

# RTL files from the design description, then the cell and macro models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not readable"
models=$(ls tb/models/*.v 2>/dev/null) || fail "no models in tb/models"

iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb $files $models tb/reset_x_tb.sv \
  > "$folder/build.log" 2>&1 || { cat "$folder/build.log"; fail "iverilog did not build the bench"; }

timeout 300 vvp -n "$folder/reset_x.vvp" "$@" > "$folder/run.log" 2>&1
cat "$folder/run.log"
last=$(grep "^RESET_X" "$folder/run.log" | tail -1)
[ "$last" = "RESET_X PASS" ] || fail "no pass line from the simulation"

# The bench holds both resets from time zero, so no assertion may fire at
# any time, before or after their release.
messages=$(grep -E "^(ERROR|FATAL):" "$folder/run.log" | head -5)
[ -z "$messages" ] || fail "assertion messages in the run: $messages"
echo "RESET_X PASS"
