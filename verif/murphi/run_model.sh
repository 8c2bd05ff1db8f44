#!/bin/sh
# Check one configuration of a Murphi model with rumur.
# usage: run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass, or fail for a rule set that must give a counterexample.
set -u
model=$1
name=$2
expect=$3
shift 3

build=${BUILD:-build}
limit=${LIMIT:-300}
mkdir -p "$build"

# Constants are set by rewriting their declaration lines.
cp "$model" "$build/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: [0-9]*;" "$build/$name.m" || { echo "$name: no constant $constant"; exit 1; }
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$build/$name.m"
done

rumur --quiet --deadlock-detection stuck --threads 2 -o "$build/$name.c" "$build/$name.m" || exit 1
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
    echo "$name: FAIL, over the $limit s limit"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "$name: pass, $states, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, exit $status, see $build/$name.log"
    grep -m1 -A1 'error trace for the error' "$build/$name.log"
    exit 1
fi
if [ $status -eq 1 ] && grep -q 'error(s) found' "$build/$name.log"; then
    reason=$(sed -n '/error trace for the error/,$p' "$build/$name.log" | sed -n '2,4p' | grep -v '^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')
    echo "$name: counterexample as expected ($reason), $seconds s"
    exit 0
fi
echo "$name: FAIL, no counterexample (exit $status)"
exit 1
