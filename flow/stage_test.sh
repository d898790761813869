#!/usr/bin/env bash
# flow/stage.py on a dummy stage in a temporary folder (make stage-test)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$root"/tests/cases/stages/design.v "$root"/tests/cases/stages/plan.tcl "$work"
cd "$work"
export MAKEFLAGS=

copy=(python3 "$root/flow/stage.py" --name copy --stamps stamps --alias "CASE=$work" --ignore FLOW_WORK
      --inputs design.v plan.tcl --outputs out.txt)

# $1 thread count, then options of stage.py
run() {
    local threads=$1
    shift
    "${copy[@]}" "$@" -- sh -c 'cat design.v plan.tcl > out.txt && echo run >> runs.log' copy "NUM_CORES=$threads"
}

fail() {
    cat log.txt
    echo "STAGE TEST FAIL: $1"
    exit 1
}

# $1 status the stage must exit with, $2 a line it must print, $3 runs of the command so far
check() {
    local status=$1 line=$2 runs=$3
    shift 3
    local exit_status=0
    "$@" > log.txt 2>&1 || exit_status=$?
    [ "$exit_status" -eq "$status" ] || fail "exit status $exit_status, expected $status from: $line"
    grep -q "$line" log.txt || fail "no line '$line'"
    local counted=0
    [ -f runs.log ] && counted=$(wc -l < runs.log)
    [ "$counted" -eq "$runs" ] || fail "the command ran $counted times, expected $runs, at '$line'"
    echo "stage test: $(grep -m 1 "$line" log.txt)"
}

# First run, then kept
check 0 "^stage copy: running (no stamp)" 1 run 2
grep -q '"threads": "2"' stamps/copy.json || fail "thread count not in the stamp"
check 0 "^stage copy: kept (inputs unchanged since " 1 run 2

# Thread count and dates are not content
check 0 "^stage copy: kept" 1 run 8
touch -d "+1 hour" design.v plan.tcl
check 0 "^stage copy: kept" 1 run 2

# Content of an input, then of an output
echo "# one more comment" >> plan.tcl
check 0 "^stage copy: running (inputs changed: \$CASE/plan.tcl)" 2 run 2
check 0 "^stage copy: kept" 2 run 2
rm out.txt
check 0 "^stage copy: running (output missing: \$CASE/out.txt)" 3 run 2
echo "edited by hand" >> out.txt
check 0 "^stage copy: running (output changed: \$CASE/out.txt)" 4 run 2

# A setting on make's command line is keyed, unless it is ignored or the thread count
MAKEFLAGS=" -- PLACE_DENSITY=0.45 NUM_CORES=4" \
    check 0 "^stage copy: running (command or settings changed)" 5 run 2
MAKEFLAGS="k -- FLOW_WORK=/elsewhere PLACE_DENSITY=0.45" \
    check 0 "^stage copy: kept" 5 run 2
check 0 "^stage copy: running (command or settings changed)" 6 run 2

# A failing command, and one that leaves its output missing, leave no stamp
echo "# and another" >> design.v
check 3 "^FAIL stage copy: command exited with 3, no stamp written" 6 "${copy[@]}" -- sh -c 'exit 3'
[ ! -e stamps/copy.json ] || fail "a failed run left stamps/copy.json"
check 1 "^FAIL stage copy: no output out.txt, no stamp written" 6 "${copy[@]}" -- sh -c 'rm -f out.txt'
[ ! -e stamps/copy.json ] || fail "a run without its output left stamps/copy.json"

# Adoption stamps the outputs that are there, and they are kept afterwards
cat design.v plan.tcl > out.txt
check 0 "^stage copy: ADOPTED, outputs stamped WITHOUT running" 6 run 2 --adopt
check 0 "^stage copy: kept (inputs unchanged since .*, adopted)" 6 run 2
grep -q '"adopted": true' stamps/copy.json || fail "adopted not in the stamp"

# The bad case must fail on the missing input, without running
check 2 "^FAIL stage copy: missing input $root/tests/cases/stages/missing.tcl$" 6 \
    run 2 --inputs design.v plan.tcl "$root/tests/cases/stages/missing.tcl"
echo "stage test: PASS"
