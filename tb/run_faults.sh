#!/bin/sh
# ==============================================================================
# run_faults.sh    bench runs with planted faults, each of which must fail
# ==============================================================================

# Usage: sh tb/run_faults.sh [make target of a simulator's bench] [make variables]
# Each line of the case list gives a run's plusargs and the failure it must
# print. The runs go through the bench's make target, bench by default, from a
# copy of design.json that lists only them, on the binary of build/bench.

set -u

target=${1:-bench}
[ $# -gt 0 ] && shift
cases=${BENCH_FAULTS_CASES:-tests/cases/bench_faults.txt}
dir=${BENCH_FAULTS_DIR:-build/bench_faults}/$target
build=${BENCH_BUILD_DIR:-build/bench}
mkdir -p "$dir"

python3 - "$cases" "$dir/design.json" <<'PYTHON' || exit 1
import json
import sys

runs = []
for line in open(sys.argv[1]):
    line = line.strip()
    if line and not line.startswith("#"):
        runs.append(line.split("|", 1)[0].strip())
design = json.load(open("design.json"))
design["bench"]["plusargs"] = runs
json.dump(design, open(sys.argv[2], "w"), indent=2)
PYTHON

make --no-print-directory "$target" BENCH_DESIGN="$dir/design.json" BENCH_DIR="$dir" \
    BENCH_BUILD_DIR="$build" BENCH_BUILD_DESIGN=design.json "$@" \
    > "$dir/runs.log" 2>&1

passed=0
failed=0
while IFS='|' read -r args expected; do
    case "$args" in
        ''|'#'*) continue ;;
    esac
    args=$(echo "$args" | sed -e 's/^ *//' -e 's/ *$//')
    expected=$(echo "$expected" | sed -e 's/^ *//' -e 's/ *$//')
    name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$(awk -v name="$name" '$1 == name && $2 == "FAIL" { print $NF }' "$dir/runs.log")
    if [ -n "$log" ] && [ -f "$log" ] && grep -q 'BENCH FAIL' "$log" && grep -qF "$expected" "$log"; then
        passed=$((passed + 1))
        printf '%-60s fails as expected\n' "$name"
    else
        failed=$((failed + 1))
        printf '%-60s MISSED: %s\n' "$name" "$expected"
    fi
done < "$cases"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
