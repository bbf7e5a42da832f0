#!/bin/bash
# Usage: check_model.sh MODEL.m RUN_NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text of the assertion or invariant that the run must report.
set -u
model=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIME_LIMIT:-600}
mkdir -p "$build"

# Variant source
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant : \)[^;]*;/\1$value;/" "$build/$name.m"
  if ! grep -q "^  $constant : $value;" "$build/$name.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
done

# Generate, compile, run
rumur --deadlock-detection stuck --threads "$threads" -o "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -A2 "State Space Explored" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

# Verdict
if [ $status -eq 124 ]; then
  echo "FAIL $name: time limit of $limit s reached"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log" && grep -q "State Space Explored" "$build/$name.log"; then
    echo "PASS $name: $explored ($seconds s wall)"
    exit 0
  fi
  echo "FAIL $name: $(grep -A2 'error trace for the error' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  echo "  trace in $build/$name.log"
  exit 1
fi
if [ $status -eq 1 ] && grep -A2 "error trace for the error" "$build/$name.log" | grep -qF "$expect"; then
  echo "PASS $name: counterexample \"$expect\" after $explored"
  exit 0
fi
echo "FAIL $name: expected a counterexample \"$expect\", status $status"
echo "  log in $build/$name.log"
exit 1
