#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
export out=build/ci
export results=build/guanabana_dpd
mkdir -p "$out"

passed=0
failed=0
flow_passed=0
flow_1600_passed=0

# A step that runs past its time fails, and so does one that needs a flow that failed.
step() {
    local name=$1
    local limit=$2
    shift 2
    echo "=== $name"
    local start=$SECONDS
    timeout --kill-after=60 "$limit" bash -c '"$@"' step "$@" >"$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        return 0
    fi
    failed=$((failed + 1))
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo "FAIL $name (stopped after $limit s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 40 "$out/$name.log"
    return 1
}

layout_step() {
    if [ "$flow_passed" -eq 1 ]; then
        step "$@"
    else
        failed=$((failed + 1))
        echo "=== $1"
        echo "FAIL $1 (not run, because the flow failed)"
    fi
}

# The same for a step on the 1.6 GHz grade's layout, after that grade's flow.
layout_step_1600() {
    if [ "$flow_1600_passed" -eq 1 ]; then
        step "$@"
    else
        failed=$((failed + 1))
        echo "=== $1"
        echo "FAIL $1 (not run, because the 1.6 GHz flow did not pass)"
    fi
}

# FUNCTION LANE
# The function checks need no layout, so they run beside the layout lane, in a
# subshell with counts of its own that are added at the end. A lane that
# leaves no counts counts as a failure.
function_lane() {
    passed=0
    failed=0
    step signoff_function 1500 signoff run signoff/guanabana_dpd.toml --only lock,design,bench,coverage,mutants \
        --out "$out/signoff_function" -j 4
    step model_tests 300 python3 -m pytest -q tests/test_model.py
    echo "$passed $failed" >"$out/function_lane.counts"
}
rm -f "$out/function_lane.counts"
function_lane >"$out/function_lane.txt" 2>&1 &
function_lane_pid=$!

# LAYOUT LANE
# LAYOUT AT FULL SIZE
step flow 2400 make finish views && flow_passed=1

# ROUTE AND TIMING OF THE FINAL LAYOUT
layout_step flow_result 300 python3 scripts/check_flow_result.py --results "$results"

# The gate must reject reports with router violations and negative setup and hold slack.
check_bad_flow_result() {
    python3 scripts/check_flow_result.py --results tests/cases/flow_result_bad --pending /dev/null >"$out/flow_result_bad.txt"
    local status=$?
    cat "$out/flow_result_bad.txt"
    [ "$status" -eq 1 ] &&
        grep -q "^FAIL flow.router_drc" "$out/flow_result_bad.txt" &&
        grep -q "^FAIL flow.setup" "$out/flow_result_bad.txt" &&
        grep -q "^FAIL flow.hold" "$out/flow_result_bad.txt"
}
export -f check_bad_flow_result
step flow_result_rejects_bad_reports 120 check_bad_flow_result

check_missing_reports() {
    python3 scripts/check_flow_result.py --results "$out/missing"
    [ $? -eq 1 ]
}
export -f check_missing_reports
step flow_result_rejects_missing_reports 120 check_missing_reports

# SIGN-OFF FEED POINTS
# The committed configuration must hold the grid's feed points, and the comparison must fail on one moved point.
layout_step power_sources 120 python3 scripts/power_sources.py --check --sources "$results/power_sources.txt" --toml signoff/guanabana_dpd_common.toml

check_bad_power_sources() {
    python3 scripts/power_sources.py --check --sources tests/cases/power_sources_bad.txt --toml signoff/guanabana_dpd_common.toml >"$out/power_sources_bad.txt"
    local status=$?
    cat "$out/power_sources_bad.txt"
    [ "$status" -eq 1 ] && grep -q "^FAIL power_sources/VDD" "$out/power_sources_bad.txt" &&
        ! grep -q "^FAIL power_sources/VSS" "$out/power_sources_bad.txt"
}
export -f check_bad_power_sources
step power_sources_rejects_moved_point 120 check_bad_power_sources

# The clock gate clone is merged for the proof only when it has its original's enable, clock and test enable.
check_bad_gate_clone() {
    python3 scripts/merge_gate_clones.py --netlist tests/cases/checks/gate_clone_bad.v --out "$out/gate_clone_bad.v" >"$out/gate_clone_bad.txt"
    local status=$?
    cat "$out/gate_clone_bad.txt"
    [ "$status" -eq 1 ] && grep -q "^FAIL merge_gate_clones: .* different enables" "$out/gate_clone_bad.txt"
}
export -f check_bad_gate_clone
step gate_clone_merge_rejects_other_enable 120 check_bad_gate_clone

# EQUIVALENCE OF THE FINAL NETLIST
layout_step equivalence 1800 make equivalence

# ONE FAULT
# The same job on a copy of the final netlist with one cell changed must end with a difference.
layout_step equivalence_finds_fault 1800 make equivalence-fault

# MASK COMPARISON
# A later metal-only change compares its masks with this layout. The comparison
# must fail on a change that adds and moves cells: the placed DEF against the routed one.
check_bad_masks() {
    python3 scripts/mask_diff.py --before "$results/3_place.def" --after "$results/5_route.def" >"$out/masks_bad.txt"
    local status=$?
    tail -n 3 "$out/masks_bad.txt"
    [ "$status" -eq 1 ] && grep -q "^FAIL masks: .* cells changed master or place" "$out/masks_bad.txt"
}
export -f check_bad_masks
layout_step masks_reject_base_layer_change 300 check_bad_masks

# CLOCK GATING
# The share of registers behind each gate, and the gating and power scripts failing on bad inputs.
layout_step clock_gating 300 make clock-gating
step clock_gating_rejects_bad_inputs 600 make power-selftest

# HAND-OFF PACKAGE
# Every view is read back, and the read-back must fail on a block with a fault in each view.
layout_step handoff 900 make handoff
step handoff_rejects_bad_views 300 make handoff-selftest

# EARLY SIGN-OFF ON THE PLACED LAYOUT
placed=$results/3_place.def
routed=$results/5_route.def
layout_step signoff_early 900 signoff run signoff/guanabana_dpd.toml --early "$placed" --out "$out/signoff_early" -j 4

# RELEASE 1.3'S PINS AND OUTLINE
layout_step signoff_frozen 600 signoff run signoff/guanabana_dpd.toml --only frozen --out "$out/signoff_frozen" -j 4

# FLOORPLAN AND SCAN TARGETS
layout_step floorplan_placed 300 python3 scripts/check_floorplan.py --def "$placed" --settings flow/settings.tcl
layout_step floorplan_routed 300 python3 scripts/check_floorplan.py --def "$routed" --settings flow/settings.tcl
layout_step floorplan_final 300 make check-floorplan
layout_step floorplan_rejects_bad_spares 300 make floorplan-selftest

# SPARES BY QUERY
# The example fix of release 1.3's size on each grade's final layout, within
# the reach of the spare plan.
layout_step spare_query 300 make spare-query
layout_step_1600 spare_query_1600 300 make spare-query SPEED_GRADE=1600
layout_step spare_query_rejects_bad_requests 300 make spare-query-selftest
layout_step spare_inventory 300 make spare-inventory

# The floorplan check must reject a layout with a rotated macro, a west pin on the north edge and M1 routing.
check_bad_floorplan() {
    python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings tests/cases/floorplan_bad.tcl >"$out/floorplan_bad.txt"
    local status=$?
    cat "$out/floorplan_bad.txt"
    [ "$status" -eq 1 ] &&
        grep -q "^FAIL floorplan.macro_orientation" "$out/floorplan_bad.txt" &&
        grep -q "^FAIL floorplan.pin_sides" "$out/floorplan_bad.txt" &&
        grep -q "^FAIL floorplan.routing_layer_settings" "$out/floorplan_bad.txt"
}
export -f check_bad_floorplan
step floorplan_rejects_bad_layout 120 check_bad_floorplan

# It must also reject an outline a row and a half taller than 1.6:1, with the core's own ratio still in range.
check_bad_outline() {
    python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_outline.def --settings tests/cases/floorplan_bad.tcl >"$out/floorplan_bad_outline.txt"
    local status=$?
    cat "$out/floorplan_bad_outline.txt"
    [ "$status" -eq 1 ] &&
        grep -q "^FAIL floorplan.die_aspect" "$out/floorplan_bad_outline.txt" &&
        grep -q "^PASS floorplan.core_aspect" "$out/floorplan_bad_outline.txt"
}
export -f check_bad_outline
step floorplan_rejects_wrong_outline 120 check_bad_outline

check_missing_input() {
    python3 scripts/check_floorplan.py --def "$out/missing.def" --settings flow/settings.tcl
    [ $? -eq 1 ]
}
export -f check_missing_input
step floorplan_rejects_missing_input 120 check_missing_input

# END OF THE FUNCTION LANE
wait "$function_lane_pid"
echo "=== function lane"
cat "$out/function_lane.txt"
if read -r lane_passed lane_failed <"$out/function_lane.counts" 2>/dev/null &&
    [[ "$lane_passed" =~ ^[0-9]+$ && "$lane_failed" =~ ^[0-9]+$ ]]; then
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
else
    failed=$((failed + 1))
    echo "FAIL function_lane (it left no counts)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
