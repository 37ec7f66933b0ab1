#!/bin/bash
# Usage: run.sh NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE | s/old/new/ ...]
set -u

name=$1
model=$2
deadlock=$3
expect=$4
shift 4

build=${BUILD:-../build/model}
limit=${LIMIT:-300}
threads=${THREADS:-4}
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "FAIL $name: rumur is not installed (apt-get install rumur)"
  exit 1
fi

# Variant of the model
cp "$model" "$build/$name.m"
for change in "$@"; do
  before=$(md5sum < "$build/$name.m")
  case "$change" in
    s/*) sed -i "$change" "$build/$name.m" ;;
    *) sed -i "s/^  ${change%%=*}: [a-z0-9]*;/  ${change%%=*}: ${change#*=};/" "$build/$name.m" ;;
  esac
  if [ "$before" = "$(md5sum < "$build/$name.m")" ]; then
    echo "FAIL $name: change '$change' matched nothing in $model"
    exit 1
  fi
done

rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$name.c" "$build/$name.m" || exit 1
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The verifier prints progress every 10,000 states, so keep only the result
grep -v '^	 thread' "$build/$name.log" > "$build/$name.result"
states=$(grep -E '^	[0-9]+ states' "$build/$name.result" | tr -d '\t')
error=$(grep -A2 'error trace for' "$build/$name.result" | tail -1 | tr -d '\t')

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.result"; then
    echo "PASS $name: $states ($seconds s wall)"
    exit 0
  fi
  echo "FAIL $name: $error ($states)"
  echo "     trace in $build/$name.result"
  exit 1
fi
if [ $status -ne 0 ] && [[ "$error" == *"$expect"* ]]; then
  echo "PASS $name: fails as expected with '$error' ($states)"
  exit 0
fi
echo "FAIL $name: expected '$expect', got '${error:-no error}' ($states)"
exit 1
