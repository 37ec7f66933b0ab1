#!/bin/bash
# Build the testbench with Verilator and run the named cases, outside sign-off
# usage: scripts/bench_runs.sh WORK_DIR TEST...
set -u
work=$(realpath -m "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work/runs"
files=$(python3 -c "import json; d = json.load(open('$root/design.json')); print(' '.join(d['files'] + d['bench']['files']))")
models=$(cd "$root/scripts" && python3 -c "import sim_tools; print(' '.join(str(path) for path in sim_tools.sram_models() + [sim_tools.CLOCK_GATE_MODEL]))")
cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --Mdir "$work/obj" --top-module usr_tb -o bench -j 4 $models $files > "$work/build.log" 2>&1; then
  echo "FAIL the bench did not build, see $work/build.log"
  exit 1
fi

status=0
for test in "$@"; do
  timeout 600 "$work/obj/bench" +test="$test" +period_ns=8.51 > "$work/runs/$test.log" 2>&1
  verdict=$(grep -o 'BENCH [A-Z]*' "$work/runs/$test.log" | tail -1)
  echo "$test: ${verdict:-no verdict} ($(grep -m1 -o 'BENCH FAIL.*' "$work/runs/$test.log" | cut -c1-150))"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
