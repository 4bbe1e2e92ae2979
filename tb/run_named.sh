#!/bin/sh
# ==============================================================================
# run_named.sh    named bench tests, each as a run of its own
# ==============================================================================

# Usage: sh tb/run_named.sh [make target of a simulator's bench] [make variables]
# Each line of the list holds one run's plusargs. The runs go through the
# bench's make target, bench by default, from a copy of design.json that
# lists only them, on the binary of build/bench, and every run must pass.

set -u

target=${1:-bench}
[ $# -gt 0 ] && shift
list=${BENCH_NAMED_RUNS:-tb/named_runs.txt}
dir=${BENCH_NAMED_DIR:-build/bench_named}/$target
build=${BENCH_BUILD_DIR:-build/bench}
mkdir -p "$dir"

python3 - "$list" "$dir/design.json" <<'PYTHON' || exit 1
import json
import sys

runs = [line.strip() for line in open(sys.argv[1])]
runs = [run for run in runs if run and not run.startswith("#")]
if not runs:
    sys.exit(sys.argv[1] + " names no run")
design = json.load(open("design.json"))
design["bench"]["plusargs"] = runs
json.dump(design, open(sys.argv[2], "w"), indent=2)
PYTHON

make --no-print-directory "$target" BENCH_DESIGN="$dir/design.json" BENCH_DIR="$dir" \
    BENCH_BUILD_DIR="$build" BENCH_BUILD_DESIGN=design.json "$@"
