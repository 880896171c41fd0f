#!/bin/bash
# The four-state check on a copy of the RTL with one driver removed: the assignment of
# grant_same in xb_match. With the net undriven, its flops load Z and the unknown reaches
# the egress and credit ports. The two-state Verilator bench gives the undriven net 0, with
# which no port changes (README, Status), so this check is the one that shows
# the fault. The target passes only when the check fails on the copy with unknown outputs.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${XCHECK_FAULT_BUILD:-build/verif/xcheck_fault}
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"

# The driver is found by its text, and must be there exactly once.
pattern='^ *assign grant_same\[col\] = '
count=$(grep -c "$pattern" "$build/rtl/xb_match.v" || true)
if [ "$count" != "1" ]; then
    echo "XCHECK FAULT FAIL: the driver of grant_same is in rtl/xb_match.v $count times, not once"
    exit 1
fi
sed -i "/$pattern/d" "$build/rtl/xb_match.v"
if grep -q "$pattern" "$build/rtl/xb_match.v"; then
    echo "XCHECK FAULT FAIL: the driver of grant_same was not removed"
    exit 1
fi

status=0
XCHECK_RTL="$build/rtl" XCHECK_BUILD="$build/check" scripts/xcheck.sh > "$build/xcheck.log" 2>&1 || status=$?
run="$build/check/run.log"

# A compile error or a missing simulator is no catch: the run must end with XCHECK FAIL
# and name unknown outputs.
if [ "$status" = "0" ]; then
    echo "XCHECK FAULT FAIL: the four-state check passed with grant_same undriven"
    exit 1
fi
if [ ! -f "$run" ] || ! grep -q "^XCHECK FAIL" "$run" || ! grep -q "^ERROR cycle [0-9]*: .* unknown" "$run"; then
    echo "XCHECK FAULT FAIL: the four-state check did not run to its end on the faulty copy"
    tail -n 20 "$build/xcheck.log"
    exit 1
fi
echo "grant_same undriven: $(grep -c '^ERROR cycle' "$run") unknown outputs printed, first: $(grep -m1 '^ERROR cycle' "$run")"
echo "XCHECK FAULT PASS"
