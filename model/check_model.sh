#!/bin/sh
# Check one Murphi model, optionally with one constant changed, against the result we expect.
# usage: check_model.sh MODEL OUT_DIR NAME [CONSTANT VALUE "expected failure"]
set -eu

model=$1
out=$2
name=$3
mkdir -p "$out"
source="$out/$name.m"

if [ $# -ge 6 ]; then
    grep -q "^  $4: " "$model" || { echo "$name: no constant $4 in $model"; exit 1; }
    sed "s/^  $4: .*;/  $4: $5;/" "$model" > "$source"
    expect=$6
else
    cp "$model" "$source"
    expect=
fi

${RUMUR:-rumur} --quiet --threads "${MODEL_THREADS:-4}" --deadlock-detection off \
    --output "$out/$name.c" "$source"
${CC:-cc} -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "${MODEL_TIMEOUT:-300}" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]*[0-9]+ states," "$out/$name.log" | sed "s/^[[:space:]]*//")

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over ${MODEL_TIMEOUT:-300} s"
    exit 1
fi
if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "PASS $name: $states ($seconds s)"
        exit 0
    fi
    echo "FAIL $name: see $out/$name.log"
    grep -m 1 -A 2 'error trace for\|violated' "$out/$name.log" || true
    exit 1
fi
if [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
    echo "PASS $name: found \"$expect\" ($seconds s)"
    exit 0
fi
echo "FAIL $name: expected \"$expect\", see $out/$name.log"
exit 1
