#!/bin/sh
# Model check run

set -u
model=$1
build=$2
threads=$3

command -v rumur >/dev/null 2>&1 || { echo "FAIL: rumur not found (apt-get install rumur)"; exit 1; }
mkdir -p "$build"

# make the variant, if one is asked for
if [ $# -ge 6 ]; then
    name=$model-$(echo "$4" | tr 'A-Z_' 'a-z-')-$5
    source=$build/$name.m
    sed "s/^\( *$4:\) .*;/\1 $5;/" "$model.m" > "$source"
    grep -q "^ *$4: $5;" "$source" || { echo "FAIL: $4 not found in $model.m"; exit 1; }
else
    name=$model
    source=$model.m
fi

# generate, compile and run the verifier
echo "model $name: generating"
rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --output "$build/$name.c" "$source" || { echo "FAIL: $name does not generate"; exit 1; }
echo "model $name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL: $name does not compile"; exit 1; }
echo "model $name: checking with $threads threads"
start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -a -A2 "^State Space Explored" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
echo "model $name: $explored (wall clock ${seconds}s), log in $build/$name.log"

# judge the run
if [ $# -ge 6 ]; then
    if [ $status -ne 0 ] && grep -a -q "$6" "$build/$name.log"; then
        echo "PASS: $name fails as expected: $6"
        exit 0
    fi
    echo "FAIL: $name did not fail with: $6"
    exit 1
fi
if [ $status -eq 0 ] && grep -a -q "No error found" "$build/$name.log"; then
    echo "PASS: $name"
    exit 0
fi
grep -a -A3 "error trace for" "$build/$name.log"
echo "FAIL: $name"
exit 1
