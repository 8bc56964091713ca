#!/bin/bash
# Builds release 1.1 from its sources to GDS, applies the functional ECO of
# release 1.2 to its routed database, then runs the whole sign-off of the ECO's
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
    echo "signoff: the layout of release 1.1 did not reach GDS"
    exit 1
fi
if ! make eco-start eco eco-gds; then
    echo "signoff: the ECO of release 1.2 did not reach GDS"
    exit 1
fi

eco=build/eco/layout
changed=(DESIGN_JSON=eco/design.json)

# The committed feed points must lie on the straps of the layout just built.
step bump-sites bash -c "python3 scripts/bump_sites.py $eco/final.def build/signoff_checks/fce_bumps.toml \
    && cmp build/signoff_checks/fce_bumps.toml signoff/fce_bumps.toml"
step sign-off signoff run signoff/fce_eco.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-}
step equivalence make eco-equiv
step lane-hold make lane-hold-sim "${changed[@]}"
step stop-latency make gate-sim "${changed[@]}" GATE_NETLIST=$eco/final.v
step released-bench make released-bench-sim GATE_NETLIST=$eco/final.v
step scan-shift make scan-sim SCAN_NETLIST=$eco/final.v SCAN_CHAINS=$eco/scan_chains_eco.txt
step reset-four-state make xprop-sim XPROP_NETLIST=$eco/final.v
step slvt make slvt SLVT_INPUTS=$eco/final.v
step clock make clock-report CLOCK_LAYOUT=$eco
step register-clock make clock-report CLOCK_LAYOUT=$eco CLOCK_NAME=reg_clk
step synchronizers make sync-check SYNC_DB=$eco/final.odb
step hold-cells make hold-check HOLD_DB=$eco/final.odb
step floorplan make check-floorplan-eco
step handoff make handoff HANDOFF_LAYOUT=$eco HANDOFF_CHAINS=$eco/scan_chains_eco.txt \
    HANDOFF_SIGNOFF=build/signoff/fce_eco/report.json

for name in "${failures[@]}"; do
    echo "signoff: failed: $name"
done
echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
