#!/bin/sh
# Formal proofs behind timing exceptions inside one clock, each with a bad case that must fail.
#   regfile_read: the host read multicycle path (constraints, section HOST READ). Task prove must end in PASS
#   (k-induction); task bad, with host requests one cycle apart, must find a counterexample.
# Work goes to build/formal, or FORMAL_OUT if set. Needs sby with yosys-smtbmc and yices.
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${FORMAL_OUT:-$ROOT/build/formal}
failures=0
for tool in sby yosys-smtbmc yices-smt2; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL formal: $tool not found"
        exit 1
    fi
done
mkdir -p "$OUT"

# run NAME TASK VERDICT: the task's sby status must be VERDICT (PASS or FAIL).
run() {
    name=$1
    task=$2
    verdict=$3
    work="$OUT/${name}_$task"
    rm -rf "$work"
    (cd "tests/formal/$name" && sby -f -d "$work" "$name"_mcp.sby "$task") > "$work.log" 2>&1
    status=$(cat "$work/status" 2>/dev/null | cut -d' ' -f1)
    if [ "$task" = bad ]; then
        # The bad task expects a failure: sby reports it as PASS with 'returned FAIL' from the engine.
        grep -q "returned FAIL" "$work.log" && status=FAIL || status="no counterexample ($status)"
    fi
    if [ "$status" = "$verdict" ]; then
        echo "ok   $name $task: $verdict"
    else
        echo "FAILED $name $task: expected $verdict, got ${status:-no status} (log $work.log)"
        failures=$((failures + 1))
    fi
}

run regfile_read prove PASS
run regfile_read bad FAIL

if [ $failures -ne 0 ]; then
    echo "FAIL formal: $failures of 2 runs"
    exit 1
fi
echo "PASS formal: 2 of 2 runs"
