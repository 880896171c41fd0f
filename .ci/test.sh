#!/usr/bin/env bash
# The project's test command: bench, mutants, coverage, reference model, the four-state
# check and its run on an undriven net, the ECO revision's bench, flow through global
# placement of the row tile, early sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out/logs"
status=0

# Reference model and its vectors
python3 model/test_model.py > "$out/logs/model.log" 2>&1 &
model_job=$!

# Sign-off of the specification's function checks
signoff run signoff/chervil_xb.toml --only lock,design,bench,mutants --out "$out/so_chervil_xb" \
    > "$out/logs/so_chervil_xb.log" 2>&1 &
top_job=$!

# The top's coverage runs after the tile benches, the shortest job, so that it does not
# lengthen the top's mutants run.
(
    signoff run signoff/xb_row_tile.toml --only lock,design,bench --out "$out/so_xb_row_tile" &&
    signoff run signoff/xb_col_tile.toml --only lock,design,bench --out "$out/so_xb_col_tile" &&
    signoff run signoff/chervil_xb.toml --only coverage --out "$out/coverage_chervil_xb"
) > "$out/logs/so_tiles.log" 2>&1 &
tiles_job=$!

# Four-state check of the top, then the same check with grant_same's driver removed, which
# must fail: the two-state bench cannot see an undriven net there
(
    make xcheck && make xcheck-fault
) > "$out/logs/xcheck.log" 2>&1 &
xcheck_job=$!

# Bench of the ECO revision, on the patched copies of the RTL and bench
make eco-bench > "$out/logs/so_eco.log" 2>&1 &
eco_job=$!

# Flow through global placement and the early checks
make ci-flow > "$out/logs/flow.log" 2>&1 &
flow_job=$!

for job in model:$model_job chervil_xb:$top_job tiles_coverage:$tiles_job xcheck:$xcheck_job eco:$eco_job flow:$flow_job; do
    name=${job%%:*}
    if wait "${job##*:}"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        status=1
    fi
done

for log in "$out"/logs/*.log; do
    echo "== $log"
    grep -E "^(PASS|FAIL|SIGNOFF|XCHECK|grant_same|  *fail)|Error|error:|FAILED|OK$" "$log" | tail -20
done

exit $status
