#!/bin/bash
# ==============================================================================
# views.sh -- hand-off views, two OpenROAD sessions at a time
# ==============================================================================

set -u

: "${VIEWS_DB:=build/lamballe_dme/9_final.odb}"
: "${BUILD_DIR:=build/views}"
: "${THREADS:=2}"
: "${OPENROAD:=openroad}"
VIEWS_GDS=${VIEWS_GDS:-${VIEWS_DB%.odb}.gds}
export VIEWS_DB BUILD_DIR THREADS

logs=$BUILD_DIR/logs
mkdir -p "$logs"
failed=()

# $1 step name, then VAR=VALUE settings, then the script
step() {
    local name=$1
    shift
    local start=$SECONDS
    if env "$@" > "$logs/$name.log" 2>&1; then
        echo "$name: done in $(( SECONDS - start )) s"
    else
        tail -n 15 "$logs/$name.log"
        echo "$name: FAILED, log in $logs/$name.log"
        return 1
    fi
}

tool() {
    local name=$1 script=$2
    shift 2
    step "$name" "$@" "$OPENROAD" -no_init -no_splash -threads "$THREADS" -exit "$script"
}

# Two steps side by side; a failed one is recorded and the rest go on.
run_pair() {
    local first=$1 second=$2 pids=() names=()
    eval "$first" & pids+=($!); names+=("$first")
    eval "$second" & pids+=($!); names+=("$second")
    for index in 0 1; do
        wait "${pids[$index]}" || failed+=("${names[$index]}")
    done
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for file in "$VIEWS_DB" "$VIEWS_GDS"; do
    if [ ! -s "$file" ]; then
        echo "VIEWS FAIL: no input $file"
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

cp "$VIEWS_GDS" "$BUILD_DIR/lamballe_dme.gds" && cmp -s "$VIEWS_GDS" "$BUILD_DIR/lamballe_dme.gds" \
    || failed+=("gds copy")

run_pair "tool spef flow/views.tcl VIEW=spef" "tool lef flow/views.tcl VIEW=lef"
run_pair "tool netlist flow/views.tcl VIEW=netlist" "tool pins flow/pin_order.tcl"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The models and both constraint files read the extraction made above. Each
# corner's flat timing at the pins (flow/models.tcl) is taken in a session of
# its own, and flow/models.py writes its late and early model from it.
model() {
    local corner=$1 name
    name=$(echo "$corner" | tr 'A-Z' 'a-z')
    rm -f "$BUILD_DIR/models_$name.tsv"
    tool "models_$name" flow/models.tcl VIEWS_CORNER="$corner" VIEWS_SPEF="$BUILD_DIR/lamballe_dme.spef" \
        MODELS_TABLE="$BUILD_DIR/models_$name.tsv" || return 1
    step "liberty_$name" "${PYTHON_EXE:-python3}" flow/models.py "$BUILD_DIR/models_$name.tsv" "$corner" "$BUILD_DIR" \
        --driver-lib "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz" \
        --summary "$BUILD_DIR/models_${name}_moves.txt"
}

if [ -s "$BUILD_DIR/lamballe_dme.spef" ]; then
    run_pair "model SS" "model FF"
    run_pair "tool sdc_func flow/views.tcl VIEW=sdc VIEWS_MODE=func" "tool sdc_shift flow/views.tcl VIEW=sdc VIEWS_MODE=shift"
else
    failed+=("timing views, no parasitics")
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ ${#failed[@]} -ne 0 ]; then
    printf 'failed: %s\n' "${failed[@]}"
    echo "VIEWS FAIL: ${#failed[@]} steps in $BUILD_DIR"
    exit 1
fi
echo "VIEWS PASS: $BUILD_DIR from $VIEWS_DB"
