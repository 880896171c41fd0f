#!/bin/bash
# Scan flush of one level: netlist and chains from its placed database, shifted in Icarus
# usage: scan_flush.sh LEVEL [DATABASE]
# SCAN_NETLIST names another netlist (a run-time copy under build/) in place of the one written.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
odb=${2:-${FLOW_BUILD:-build/flow}/$level/5_place.odb}
build=${SCAN_BUILD:-build/verif/scan}/$level
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

if [ ! -f "$odb" ]; then
    echo "scan flush $level: no database $odb" >&2
    exit 1
fi

# Netlist, chains and testbench tables
# A fault that the trace finds fails the flush, but the simulation still runs when the
# tables were written.
rm -f "$build/scan_dut.svh"
trace=0
SCAN_ODB=$odb SCAN_OUT=$build SCAN_MODELS=rtl/models \
    openroad -no_init -no_splash -exit -threads 1 scripts/scan_flush.tcl > "$build/trace.log" 2>&1 || trace=1
grep "^FAIL" "$build/trace.log" || true
if [ ! -f "$build/scan_dut.svh" ]; then
    tail -20 "$build/trace.log"
    exit 1
fi
cat "$build/chains.txt"

# The kit ships RVT models only. The L and SL cells have the same functions, so the
# simulated netlist names their RVT twins.
netlist=${SCAN_NETLIST:-$build/netlist.v}
sed -E -e 's/^( *[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' \
    -e 's/^( *SDFHx[1-4]_ASAP7_75t_R) /\1_delayed /' "$netlist" > "$build/netlist_rvt.v"

# The kit's flop models switch QN with no delay, so behind a clock tree or a clock gate a
# flop could take its neighbour's new value in the same edge. Each scan flop gets 10 ps
# from clock to QN to keep the shift in order.
{
echo '`timescale 1ns/1ps'
for drive in 1 2 3 4; do
    cat <<VERILOG
module SDFHx${drive}_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire state;
    SDFHx${drive}_ASAP7_75t_R u_flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = state;
endmodule
VERILOG
done
} > "$build/flop_delay.v"

macros=$(ls rtl/models/*.v)
iverilog -g2012 -s scan_flush_tb -I "$build" -o "$build/flush.vvp" tb/scan_flush_tb.sv \
    "$build/netlist_rvt.v" "$build/flop_delay.v" "$build/stubs.v" $macros \
    "$cells"/asap7sc7p5t_*.v "$cells/empty.v" > "$build/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone\|Timing checks are not supported" "$build/compile.log" | tail -20; exit 1; }

vvp -n "$build/flush.vvp" > "$build/run.log" 2>&1 || true
grep -E "^(ERROR|chain|FLUSH)" "$build/run.log" | tail -40
grep -q "^FLUSH PASS" "$build/run.log" && [ $trace -eq 0 ]
