#!/bin/bash
# Builds the block from its sources to GDS, then runs the whole sign-off of the
# layout and the project's own checks of it. Each check's output is kept in
# build/signoff_checks, and one summary line ends the run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_checks
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: $name"
    if "$@" > "build/signoff_checks/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $((SECONDS - start)) s"
        tail -n 25 "build/signoff_checks/$name.log"
    fi
}

if ! make ci-flow final gds; then
    echo "signoff: the layout did not reach GDS"
    exit 1
fi

layout=build/layout

# The committed feed points must lie on the straps of the layout just built.
step bump-sites bash -c "python3 scripts/bump_sites.py $layout/final.def build/signoff_checks/fce_wide_bumps.toml \
    && cmp build/signoff_checks/fce_wide_bumps.toml signoff/fce_wide_bumps.toml"
step frame make frame-check
step sign-off signoff run signoff/fce_wide.toml --out build/signoff/fce_wide -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-}
step equivalence make equiv-final
step lane-hold make lane-hold-sim
step stop-latency make gate-sim GATE_NETLIST=$layout/final.v
step scan-shift make scan-sim SCAN_NETLIST=$layout/final.v SCAN_CHAINS=$layout/scan_chains_cts.txt
step reset-four-state make xprop-sim XPROP_NETLIST=$layout/final.v
step slvt make slvt SLVT_INPUTS=$layout/final.v
step clock make clock-report
step register-clock make clock-report CLOCK_NAME=reg_clk
step synchronizers make sync-check
step spares make spare-check SPARE_DEF=$layout/final.def
step hold-cells make hold-check
step floorplan make check-floorplan
step handoff make -j 4 handoff

for name in "${failures[@]}"; do
    echo "signoff: failed: $name"
done
echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
