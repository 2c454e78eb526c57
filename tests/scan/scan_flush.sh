#!/bin/sh
# Scan flush of one netlist: copy it into RUN_DIR (cutting one chain if CUT_CHAIN is given), trace its chains,
# build the flush bench on it and run it.
# usage: scan_flush.sh RUN_DIR NETLIST [CUT_CHAIN]
# Environment (from mk/scan.mk): TOP, SCAN_SIM, SCAN_SIM_FLAGS, SCAN_PYTHON, SCAN_MODELS, SCAN_THREADS,
# SCAN_TIMEOUT, SCAN_SEED.
# Exit 0: every chain passed the trace and the flush. Exit 1: the flush ran and a chain failed. Exit 2: the
# flush could not run (no netlist, a failed copy or cut, a bench that did not build, a crash or a time-out).
set -u

run_dir=${1:?usage: scan_flush.sh RUN_DIR NETLIST [CUT_CHAIN]}
source_netlist=${2:?usage: scan_flush.sh RUN_DIR NETLIST [CUT_CHAIN]}
cut_chain=${3:-}
chains_tool=tests/scan/scan_chains.py
bench=tests/scan/scan_flush_tb.sv

cannot_run() {
    echo "scan flush FAIL: $1" >&2
    exit 2
}

[ -f "$source_netlist" ] || cannot_run "no netlist at $source_netlist"
rm -rf "$run_dir"
mkdir -p "$run_dir"
netlist=$run_dir/$TOP.v

# A copy, so that the trace and the simulation read the same netlist even if the flow rewrites it meanwhile
cp "$source_netlist" "$run_dir/source.v" || cannot_run "cannot copy $source_netlist"
echo "scan flush: $source_netlist, sha256 $(sha256sum "$run_dir/source.v" | cut -c1-16), written $(date -r "$source_netlist" '+%Y-%m-%d %H:%M:%S')"
if [ -n "$cut_chain" ]; then
    # shellcheck disable=SC2086
    $SCAN_PYTHON "$chains_tool" cut "$run_dir/source.v" "$netlist" "$cut_chain" $SCAN_MODELS \
        || cannot_run "cannot cut chain $cut_chain"
    rm -f "$run_dir/source.v"
else
    mv "$run_dir/source.v" "$netlist"
fi

# CHAIN TRACE
# shellcheck disable=SC2086
$SCAN_PYTHON "$chains_tool" trace "$netlist" "$run_dir/chains.txt" $SCAN_MODELS > "$run_dir/trace.log" 2>&1
trace_status=$?
cat "$run_dir/trace.log"
[ -s "$run_dir/chains.txt" ] || cannot_run "the chain trace wrote no table (exit $trace_status)"

# SIMULATION
start=$(date +%s)
# shellcheck disable=SC2086
$SCAN_SIM $SCAN_SIM_FLAGS -j "$SCAN_THREADS" --top-module scan_flush_tb --Mdir "$run_dir/obj" \
    $SCAN_MODELS "$netlist" "$bench" > "$run_dir/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$run_dir/build.log" >&2; cannot_run "the flush bench did not build, see $run_dir/build.log"; }
built=$(date +%s)
timeout "$SCAN_TIMEOUT" "$run_dir/obj/Vscan_flush_tb" +chains="$run_dir/chains.txt" \
    +verilator+seed+"$SCAN_SEED" +verilator+rand+reset+2 > "$run_dir/sim.log" 2>&1
sim_status=$?
done_at=$(date +%s)
grep -e '^scan chain' -e '^SCAN FLUSH' "$run_dir/sim.log"
echo "scan flush: bench built in $((built - start)) s, ran in $((done_at - built)) s"

if [ $sim_status -eq 124 ]; then
    cannot_run "the flush timed out after $SCAN_TIMEOUT s"
fi
if ! grep -q -e '^SCAN FLUSH PASS' -e '^SCAN FLUSH FAIL' "$run_dir/sim.log"; then
    tail -5 "$run_dir/sim.log" >&2
    cannot_run "the flush ended without a verdict (exit $sim_status)"
fi
if [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ] && grep -q '^SCAN FLUSH PASS' "$run_dir/sim.log" \
    && ! grep -q -e '^SCAN FLUSH FAIL' -e '%Error' -e '%Fatal' "$run_dir/sim.log"; then
    echo "scan flush PASS: $netlist"
    exit 0
fi
echo "scan flush FAIL: $netlist (trace exit $trace_status, simulation exit $sim_status)"
exit 1
