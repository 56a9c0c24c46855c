#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
export out=build/ci
mkdir -p "$out"

passed=0
failed=0
flow_passed=0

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

# FUNCTION LANE
# The function checks need no layout, so they run beside the layout lane, in a
# subshell with counts of its own that are added at the end. A lane that
# leaves no counts counts as a failure.
function_lane() {
    passed=0
    failed=0
    step signoff_function 1500 signoff run signoff/guanabana_dpd.toml --only lock,design,bench,coverage,mutants \
        --out "$out/signoff_function" -j 4
    step signoff_function_1600 900 signoff run signoff/guanabana_dpd_1600.toml --only design,bench,coverage \
        --out "$out/signoff_function_1600" -j 2
    step grade_designs 120 make check-grade-designs
    step model_tests 300 python3 -m pytest -q tests/test_model.py
    step multiplier_stage 300 make multiplier-stage
    step multiplier_stage_rejects_wrong_product 300 make multiplier-stage-selftest
    echo "$passed $failed" >"$out/function_lane.counts"
}
rm -f "$out/function_lane.counts"
function_lane >"$out/function_lane.txt" 2>&1 &
function_lane_pid=$!

# LAYOUT LANES
# Each speed grade is built at full size through detailed routing in its own
# folder, in a lane of its own with its own counts, beside the other grade's.
grade_lane() {
    passed=0
    failed=0
    flow_passed=0
    local grade=$1
    local name=$2
    export SPEED_GRADE=$grade
    local results=build/$name
    local config=signoff/$name.toml
    local placed=$results/3_place.def
    local routed=$results/5_route.def

    step "flow_$grade" 2400 make finish views && flow_passed=1

    # ROUTE AND TIMING OF THE FINAL LAYOUT
    layout_step "flow_result_$grade" 300 python3 scripts/check_flow_result.py --results "$results"

    # SIGN-OFF FEED POINTS
    # The committed configuration must hold the grid's feed points.
    layout_step "power_sources_$grade" 120 python3 scripts/power_sources.py --check --sources "$results/power_sources.txt" --toml "$config"

    # EQUIVALENCE OF THE FINAL NETLIST, AND ONE FAULT
    # The same job on a copy of the final netlist with one cell changed must end with a difference. On the
    # 1.41 GHz netlist of release 3.1 the job gives no verdict on its fault, a miss listed in the README, so
    # the job's fault run is the 1.6 GHz grade's.
    layout_step "equivalence_$grade" 1800 make equivalence
    if [ "$grade" = 1600 ]; then
        layout_step "equivalence_finds_fault_$grade" 1800 make equivalence-fault
    fi

    # CLOCK GATING
    layout_step "clock_gating_$grade" 300 make clock-gating

    # EARLY SIGN-OFF ON THE PLACED LAYOUT, AND THE FROZEN PINS AND OUTLINE
    layout_step "signoff_early_$grade" 900 signoff run "$config" --early "$placed" --out "$out/signoff_early_$grade" -j 4
    layout_step "signoff_frozen_$grade" 600 signoff run "$config" --only frozen --out "$out/signoff_frozen_$grade" -j 4

    # FLOORPLAN, SCAN AND SPARE TARGETS
    # The open items of signoff/pending are those of the final layout, and the
    # placed layout is held to the targets with none of them.
    layout_step "floorplan_placed_$grade" 300 python3 scripts/check_floorplan.py --def "$placed" --settings flow/settings.tcl --settings flow/grades/$grade.tcl --pending /dev/null
    layout_step "floorplan_routed_$grade" 300 python3 scripts/check_floorplan.py --def "$routed" --settings flow/settings.tcl --settings flow/grades/$grade.tcl
    layout_step "floorplan_final_$grade" 300 make check-floorplan
    layout_step "spare_inventory_$grade" 300 make spare-inventory
    layout_step "layout_targets_$grade" 300 make check-layout

    # SPARES BY QUERY
    # The example fix of release 1.3's size on the final layout, within the reach of the spare plan.
    layout_step "spare_query_$grade" 300 make spare-query

    # SELF-TESTS THAT READ A LAYOUT
    # The floorplan and spare checks must fail on a spoiled copy of the final
    # layout, and a base-layer change must show in the mask comparison.
    if [ "$grade" = 1410 ]; then
        layout_step floorplan_rejects_bad_spares 300 make floorplan-selftest
        layout_step clock_gating_rejects_bad_inputs 600 make power-selftest
        layout_step spare_query_rejects_bad_requests 300 make spare-query-selftest
        check_bad_masks() {
            python3 scripts/mask_diff.py --before "$results/3_place.def" --after "$results/5_route.def" >"$out/masks_bad.txt"
            local status=$?
            tail -n 3 "$out/masks_bad.txt"
            [ "$status" -eq 1 ] && grep -q "^FAIL masks: .* cells changed master or place" "$out/masks_bad.txt"
        }
        export -f check_bad_masks
        export results
        layout_step masks_reject_base_layer_change 300 check_bad_masks

        # HAND-OFF PACKAGE
        # Every view is read back, and the read-back must fail on a block with a fault in each view.
        layout_step handoff 900 make handoff
        step handoff_rejects_bad_views 300 make handoff-selftest
    fi
    echo "$passed $failed" >"$out/lane_$grade.counts"
}

for grade in 1410 1600; do
    rm -f "$out/lane_$grade.counts"
done
grade_lane 1410 guanabana_dpd >"$out/lane_1410.txt" 2>&1 &
lane_1410_pid=$!
grade_lane 1600 guanabana_dpd_1600 >"$out/lane_1600.txt" 2>&1 &
lane_1600_pid=$!

# SELF-TESTS ON BAD INPUTS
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

# The comparison of feed points must fail on one moved point.
check_bad_power_sources() {
    python3 scripts/power_sources.py --check --sources tests/cases/power_sources_bad.txt --toml signoff/guanabana_dpd.toml >"$out/power_sources_bad.txt"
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


# A grade description must fail when its periods or its RTL define disagree with its grade.
step grade_design_rejects_other_grade 120 make grade-designs-selftest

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
    python3 scripts/check_floorplan.py --def "$out/missing.def" --settings flow/settings.tcl --settings flow/grades/1410.tcl
    [ $? -eq 1 ]
}
export -f check_missing_input
step floorplan_rejects_missing_input 120 check_missing_input

# END OF THE LANES
# A lane that leaves no counts counts as a failure.
wait "$lane_1410_pid" "$lane_1600_pid" "$function_lane_pid"
for lane in lane_1410 lane_1600 function_lane; do
    echo "=== $lane"
    cat "$out/$lane.txt"
    if read -r lane_passed lane_failed <"$out/$lane.counts" 2>/dev/null &&
        [[ "$lane_passed" =~ ^[0-9]+$ && "$lane_failed" =~ ^[0-9]+$ ]]; then
        passed=$((passed + lane_passed))
        failed=$((failed + lane_failed))
    else
        failed=$((failed + 1))
        echo "FAIL $lane (it left no counts)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
