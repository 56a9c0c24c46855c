#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
export out=build/ci
export results=build/guanabana_dpd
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

# PATCHED SOURCES
# The patched copies are written before the two lanes below start, so that no
# make in the layout lane writes them while the function lane reads them.
step sources 300 make eco-source spares-source holdoff-source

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
    step eco_signoff_function 1500 signoff run signoff/guanabana_dpd_eco.toml --only lock,design,bench \
        --out "$out/eco_signoff_function" -j 4
    step spares_signoff_function 1500 signoff run signoff/guanabana_dpd_spares.toml --only lock,design,bench \
        --out "$out/spares_signoff_function" -j 4
    step holdoff_signoff_function 1500 signoff run signoff/guanabana_dpd_holdoff.toml --only lock,design,bench \
        --out "$out/holdoff_signoff_function" -j 4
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

# RELEASE 1.1 ECO
# The ECO stage edits the database that this flow routed, and its netlist must
# be equal to the patched RTL. The patched bench runs on the patched RTL.
layout_step eco 1200 make eco
layout_step eco_equivalence 1800 make eco-equivalence

# The patched design description must not keep an RTL file outside the patched copy.
check_bad_eco_design() {
    python3 scripts/eco_design.py --design tests/cases/eco/design_bad.json --source build/eco/src --out "$out/eco_design_bad.json" >"$out/eco_design_bad.txt"
    local status=$?
    cat "$out/eco_design_bad.txt"
    [ "$status" -eq 1 ] && grep -q "^FAIL eco_design: models/fakeram7_256x32.v lies outside" "$out/eco_design_bad.txt"
}
export -f check_bad_eco_design
step eco_design_rejects_unpatched_file 120 check_bad_eco_design

# RELEASE 1.2 SPARES AND METAL REVISION
# The second ECO stage edits the database that release 1.1's stage wrote, its
# netlist must be equal to the twice-patched RTL, and the floorplan check holds
# the spares to the plan.
layout_step spares 1200 make spares
layout_step spares_equivalence 1800 make spares-equivalence
layout_step spares_floorplan 300 make spares-floorplan

# The spare check must reject islands with a wrong cell, an open input and a connected output,
# and a revision bit without its TIEHI or with its TIELO cut off.
check_bad_spares() {
    local good=build/guanabana_dpd_spares/6_final.def
    python3 - "$good" "$out/spares_bad.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = text.replace(" spare_00_xor2x1_0 XOR2x1_ASAP7_75t_R ", " spare_00_xor2x1_0 NAND2x1_ASAP7_75t_R ", 1)
text, opened = re.subn(r" \( spare_01_nand2x1_0 A \)", "", text, count=1)
text, loaded = re.subn(r"( \( spare_02_tie_0 L \))", r"\1 ( spare_02_invx1_0 Y )", text, count=1)
text, unhigh = re.subn(r"\n\s*- u_registers\.g_metal_revision\\\[0\\\]\.u_bit\.u_high [^;]*;", "", text, count=1)
text = re.sub(r" \( u_registers\.g_metal_revision\\\[0\\\]\.u_bit\.u_high H \)", "", text, count=1)
text, unlow = re.subn(r" \( u_registers\.g_metal_revision\\\[1\\\]\.u_bit\.u_low L \)", "", text, count=1)
if not (opened and loaded and unhigh and unlow):
    sys.exit("spares_bad: the good layout lacks the cells to spoil")
open(sys.argv[2], "w").write(text)
PYTHON
    [ $? -eq 0 ] || return 1
    python3 scripts/check_floorplan.py --def "$out/spares_bad.def" --settings flow/settings.tcl \
        --spares flow/spares.tcl --islands flow/spare_islands.txt >"$out/spares_bad.txt"
    local status=$?
    grep -E "spare|revision" "$out/spares_bad.txt"
    [ "$status" -eq 1 ] &&
        grep -q "^FAIL floorplan.spare_islands: .*spare_00 has" "$out/spares_bad.txt" &&
        grep -q "^FAIL floorplan.spare_inputs_tied: spare_01_nand2x1_0/A is open" "$out/spares_bad.txt" &&
        grep -q "^FAIL floorplan.spare_outputs_open" "$out/spares_bad.txt" &&
        grep -q "^FAIL floorplan.metal_revision: bit 0 lacks its TIEHI or TIELO; bit 1's TIELO does not reach" "$out/spares_bad.txt"
}
export -f check_bad_spares
layout_step spares_check_rejects_bad_islands 300 check_bad_spares

# RELEASE 1.3 HOLD-OFF IN METAL
# The metal-only stage edits the final database of release 1.2 that this run
# built, from its spares. Its netlist is compared with the synthesized netlist
# of the three-times-patched RTL by the sign-off command's checks, and the
# floorplan check holds the used spares and must fail on release 1.2's layout.
layout_step holdoff 1200 make holdoff holdoff-synth
layout_step holdoff_equivalence 1800 signoff run signoff/guanabana_dpd_holdoff.toml --only equiv \
    --out "$out/holdoff_equivalence" -j 4
layout_step holdoff_floorplan 300 make holdoff-floorplan
layout_step holdoff_floorplan_rejects_release_1_2 300 make holdoff-floorplan-selftest

# The plan must refuse a database without spares, and the mask comparison a
# change that moves cells: release 1.1's routed DEF against release 1.2's.
check_bad_holdoff_plan() {
    python3 scripts/holdoff_plan.py --def build/guanabana_dpd_eco/5_route.def \
        --lef $FLOW_HOME/platforms/asap7/lef/*.lef \
        --chains build/guanabana_dpd_eco/scan_chains.txt --chains-out "$out/holdoff_bad_chains.txt" \
        --out "$out/holdoff_bad_plan.tcl" --list "$out/holdoff_bad_list.txt" >"$out/holdoff_plan_bad.txt"
    local status=$?
    cat "$out/holdoff_plan_bad.txt"
    [ "$status" -eq 1 ] && grep -q "^holdoff plan: no free SDF spare" "$out/holdoff_plan_bad.txt"
}
export -f check_bad_holdoff_plan
layout_step holdoff_plan_rejects_database_without_spares 300 check_bad_holdoff_plan

check_bad_masks() {
    python3 scripts/mask_diff.py --before build/guanabana_dpd_eco/5_route.def \
        --after build/guanabana_dpd_spares/6_final.def >"$out/masks_bad.txt"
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

# FLOORPLAN AND SCAN TARGETS
layout_step floorplan_placed 300 python3 scripts/check_floorplan.py --def "$placed" --settings flow/settings.tcl
layout_step floorplan_routed 300 python3 scripts/check_floorplan.py --def "$routed" --settings flow/settings.tcl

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
