#!/bin/bash
# Four-state reset check of chervil_xb in Icarus
# XCHECK_RTL names another RTL folder (a run-time copy under build/) in place of rtl/, and
# XCHECK_RESET_CYCLES holds the resets longer than the specification's minimum of one period.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/verif/xcheck}
rtl=${XCHECK_RTL:-rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# The RTL as design.json lists it, with the project's macro models and the kit's clock gate
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(for file in $sources; do echo "$rtl/${file#rtl/}"; done)

# Icarus has no $past, so the RTL's assertions are left out here. The Verilator bench runs them.
iverilog -g2012 -gno-assertions -s chervil_xb_xcheck_tb -o "$build/xcheck.vvp" \
    tb/chervil_xb_xcheck_tb.sv $sources "$rtl"/models/*.v \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone\|Timing checks are not supported" "$build/compile.log" | tail -20; exit 1; }

vvp -n "$build/xcheck.vvp" +reset_cycles=${XCHECK_RESET_CYCLES:-1} > "$build/run.log" 2>&1 || true
grep -E "^(ERROR|xcheck|XCHECK)" "$build/run.log" | head -30
grep -q "^XCHECK PASS" "$build/run.log"
