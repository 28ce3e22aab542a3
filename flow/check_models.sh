#!/bin/bash
# ==============================================================================
# check_models.sh -- the timing models against the flat timing, one corner
# ==============================================================================
#
# usage: check_models.sh CORNER DATABASE SPEF LATE_LIB [EARLY_LIB]
#
# The flat figures of the database at the SDC's point (flow/models.tcl with
# MODELS_POINTS=sdc, on the given parasitics), the models read back through a
# wrapper in sta (flow/check_models.tcl, the late model with -max and the
# early one with -min), and their comparison (flow/check_models.py), in
# MODELS_CHECK_DIR (default build/models_check). With MODELS_SWEEP_DIR, the
# folder of flow/models.tcl's full table of the same database
# (models_CORNER.tsv, as make views leaves it), the models are also read back
# at every other point timed there. Fails when any step fails or any arc lies
# outside its bounds.

set -u
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: $0 CORNER DATABASE SPEF LATE_LIB [EARLY_LIB]"
    exit 2
fi
corner=$1 database=$2 spef=$3 late=$4 early=${5:-}
: "${MODELS_CHECK_DIR:=build/models_check}"
: "${THREADS:=8}"
: "${OPENROAD:=openroad}"
: "${STA:=sta}"
: "${PYTHON_EXE:=python3}"
name=$(echo "$corner" | tr 'A-Z' 'a-z')
dir=$MODELS_CHECK_DIR
mkdir -p "$dir"
rm -f "$dir/flat_$name.tsv" "$dir/wrapper_$name.v" "$dir/model_$name.tsv" "$dir/compare_$name.txt"

sweep=""
if [ -n "${MODELS_SWEEP_DIR:-}" ]; then
    sweep=$MODELS_SWEEP_DIR/models_$name.tsv
fi
for file in "$database" "$spef" "$late" $early $sweep; do
    if [ ! -s "$file" ]; then
        echo "MODEL CHECK FAIL: $corner, no input $file"
        exit 1
    fi
done

if ! env VIEWS_CORNER="$corner" VIEWS_DB="$database" VIEWS_SPEF="$spef" MODELS_POINTS=sdc \
        MODELS_TABLE="$dir/flat_$name.tsv" THREADS="$THREADS" \
        "$OPENROAD" -no_init -no_splash -threads "$THREADS" -exit flow/models.tcl > "$dir/flat_$name.log" 2>&1; then
    tail -n 15 "$dir/flat_$name.log"
    echo "MODEL CHECK FAIL: $corner, flat timing stopped, log in $dir/flat_$name.log"
    exit 1
fi

if ! "$PYTHON_EXE" flow/check_models.py wrapper "$late" "$dir/wrapper_$name.v" > "$dir/wrapper_$name.log" 2>&1; then
    cat "$dir/wrapper_$name.log"
    echo "MODEL CHECK FAIL: $corner, no wrapper"
    exit 1
fi

early_env=()
[ -n "$early" ] && early_env+=(MODELS_EARLY="$early")
[ -n "$sweep" ] && early_env+=(MODELS_SWEEP="$sweep")
if ! env VIEWS_CORNER="$corner" MODELS_LATE="$late" "${early_env[@]}" MODELS_WRAPPER="$dir/wrapper_$name.v" \
        MODELS_TABLE="$dir/model_$name.tsv" "$STA" -no_init -no_splash -exit flow/check_models.tcl \
        > "$dir/model_$name.log" 2>&1 || ! grep -q "^wrote " "$dir/model_$name.log"; then
    tail -n 15 "$dir/model_$name.log"
    echo "MODEL CHECK FAIL: $corner, the models were not read back, log in $dir/model_$name.log"
    exit 1
fi

sweep_option=()
[ -n "$sweep" ] && sweep_option=(--sweep "$sweep")
"$PYTHON_EXE" flow/check_models.py compare "$dir/flat_$name.tsv" "$dir/model_$name.tsv" \
    --corner "$corner" --report "$dir/compare_$name.txt" "${sweep_option[@]}"
