DESIGN       := guanabana_dpd
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      := 8
TAPS         ?=
CLOCK_GATING ?= 1

# SPEED GRADES
# Each grade builds in its own folder under the name of its sign-off
# configuration. Its periods and bounds stand in constraints/speed_grades.sdc.
SPEED_GRADE  ?= 1410
GRADES       := 1410 1600
GRADE_NAME   := $(if $(filter 1410,$(SPEED_GRADE)),$(DESIGN),$(DESIGN)_$(SPEED_GRADE))
GRADE_DESIGN := $(if $(filter 1410,$(SPEED_GRADE)),design.json,designs/$(GRADE_NAME).json)
ifneq ($(words $(filter $(SPEED_GRADE),$(GRADES))),1)
$(error SPEED_GRADE=$(SPEED_GRADE) is not one of the grades $(GRADES))
endif

# The RTL reads its grade from a define. Synthesis, equivalence, every
# simulation and the grades' design descriptions take it from here.
grade_defines = SPEED_GRADE=$(1)
RTL_DEFINES  := $(call grade_defines,$(SPEED_GRADE))

RESULTS      := build/$(GRADE_NAME)
STAMPS       := $(RESULTS)/stamps
LOGS         := $(RESULTS)/logs

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FILE     := constraints/func.sdc
SDC_FILES    := constraints/func.sdc constraints/common.sdc constraints/speed_grades.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
MACROS       := fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46
FLOW_COMMON  := flow/settings.tcl flow/grades/$(SPEED_GRADE).tcl

include tools/tools.mk

export DESIGN PLATFORM_DIR THREADS TAPS CLOCK_GATING SPEED_GRADE RTL_DEFINES SDC_FILE SHIFT_SDC_FILE MACROS
export RTL_FILES := $(RTL_FILES)
export RESULTS_DIR := $(RESULTS)

.PHONY: all synth floorplan place cts route finish views clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(RESULTS)/placed.png
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds $(RESULTS)/routed.png
views: $(RESULTS)/views/$(DESIGN)_SS.lib

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hash of its inputs differs.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(DESIGN) $(SPEED_GRADE) $(TAPS) $(CLOCK_GATING) $(THREADS) $(PLATFORM_DIR)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
$(STAMPS)/synth.hash: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(RESULTS)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	$(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@cat $(RESULTS)/synth_summary.rpt
	@grep FLOW-040 $(LOGS)/1_synth.log

# FLOORPLAN, POWER GRID AND SCAN SWAP
$(STAMPS)/floorplan.hash: $(RESULTS)/synth.v $(SDC_FILES) $(FLOW_COMMON) \
  flow/floorplan.tcl flow/pins.def flow/power_grid.tcl flow/scan_swap.tcl tools/tools.mk

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(PNR_CMD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

# SIGN-OFF FEED POINTS
# The grid step writes the feed points, and the sign-off configuration holds
# them as committed. A build never rewrites that file: it compares the two and
# fails when they differ. 'make power-sources' rewrites them, to be committed.
.PHONY: power-sources check-power-sources
check-power-sources: $(RESULTS)/2_floorplan.odb
	@python3 scripts/power_sources.py --check --sources $(RESULTS)/power_sources.txt --toml signoff/$(GRADE_NAME).toml

power-sources: $(RESULTS)/2_floorplan.odb
	python3 scripts/power_sources.py --sources $(RESULTS)/power_sources.txt --toml signoff/$(GRADE_NAME).toml

# SPEED GRADE DESCRIPTIONS
# design.json describes the 1.41 GHz grade, and each other grade's copy
# differs in its clock periods, which come from the constraints, and in its
# RTL defines.
GRADE_DESIGN_CMD = python3 scripts/grade_design.py --grade $(1) --defines $(call grade_defines,$(1))

.PHONY: grade-designs check-grade-designs grade-designs-selftest
grade-designs:
	$(call GRADE_DESIGN_CMD,1600) --out designs/$(DESIGN)_1600.json

check-grade-designs:
	@$(call GRADE_DESIGN_CMD,1410) --out design.json --check
	@$(call GRADE_DESIGN_CMD,1600) --out designs/$(DESIGN)_1600.json --check

# The check must fail on a description with another grade's define, on one
# with another grade's periods, and on a missing description.
grade-designs-selftest: SELFTEST := build/grade_designs_selftest
grade-designs-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	@sed 's/"SPEED_GRADE=1410"/"SPEED_GRADE=1600"/' design.json > $(SELFTEST)/define_1600.json
	@sed 's/"SPEED_GRADE=1600"/"SPEED_GRADE=1410"/' designs/$(DESIGN)_1600.json > $(SELFTEST)/define_1410.json
	@$(call expect_failure,grade_design_define_1410,$(call GRADE_DESIGN_CMD,1410) --design $(SELFTEST)/define_1600.json \
	  --out $(SELFTEST)/define_1600.json --check,grade_design.defines:)
	@$(call expect_failure,grade_design_define_1600,$(call GRADE_DESIGN_CMD,1600) --out $(SELFTEST)/define_1410.json --check,grade_design.defines:)
	@$(call expect_failure,grade_design_periods,$(call GRADE_DESIGN_CMD,1600) --out design.json --check,grade_design.clocks: grade_design.defines:)
	@$(call expect_failure,grade_design_missing,$(call GRADE_DESIGN_CMD,1600) --out $(SELFTEST)/missing.json --check,grade_design:)

# PATH GROUPS
# Setup slack at SS of every endpoint of a placed or clock-tree database,
# grouped by unit and register group.
PATH_GROUPS_STAGE ?= 4_cts

.PHONY: path-groups
path-groups: $(RESULTS)/$(PATH_GROUPS_STAGE).odb
	PATH_GROUPS_DB=$< PATH_GROUPS_DIR=$(RESULTS)/path_groups_$(PATH_GROUPS_STAGE) \
	  $(PNR_CMD) scripts/path_groups.tcl > $(LOGS)/path_groups_$(PATH_GROUPS_STAGE).log 2>&1 \
	  || { tail -20 $(LOGS)/path_groups_$(PATH_GROUPS_STAGE).log; exit 1; }
	python3 scripts/path_groups.py --endpoints $(RESULTS)/path_groups_$(PATH_GROUPS_STAGE)/endpoints.txt \
	  > $(RESULTS)/path_groups_$(PATH_GROUPS_STAGE)/groups.txt
	@head -20 $(RESULTS)/path_groups_$(PATH_GROUPS_STAGE)/groups.txt

# PLACEMENT, SCAN STITCH AND SPARE ISLANDS
# A trial build names its own island list in SPARE_ISLAND_LIST, and the
# base flow holds each grade to its committed one.
ISLAND_LIST := $(or $(SPARE_ISLAND_LIST),flow/spare_islands_$(SPEED_GRADE).txt)
ifdef SPARE_ISLAND_LIST
export SPARE_ISLAND_LIST
endif
SPARE_FILES := flow/spare_cells.tcl flow/spare_islands.tcl flow/spares.tcl $(ISLAND_LIST)

$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb $(SDC_FILES) $(FLOW_COMMON) \
  flow/place.tcl flow/scan_stitch.tcl $(SPARE_FILES) tools/tools.mk

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(STAMPS)/place.hash | check-power-sources
	$(PNR_CMD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -30 $(LOGS)/3_place.log; exit 1; }
	@grep -E "^spares: [0-9]+ (registers|islands)|^(tns|wns) " $(LOGS)/3_place.log

# The placement stops when the island query on its global placement gives
# other islands than the committed list. This target runs it up to the query
# and writes the list anew, to be committed.
.PHONY: islands
islands: $(RESULTS)/2_floorplan.odb | check-power-sources
	SPARE_ISLANDS_ONLY=1 $(PNR_CMD) flow/place.tcl > $(LOGS)/spare_islands.log 2>&1 || { tail -30 $(LOGS)/spare_islands.log; exit 1; }
	cp $(RESULTS)/spare_islands.txt $(ISLAND_LIST)
	@grep -E "^spares: [0-9]+ (registers|islands)" $(LOGS)/spare_islands.log

$(STAMPS)/placed_png.hash: $(RESULTS)/3_place.def flow/picture.tcl $(FLOW_COMMON)

$(RESULTS)/placed.png: $(STAMPS)/placed_png.hash
	PICTURE_DEF=$(abspath $(RESULTS)/3_place.def) PICTURE_PNG=$(abspath $@) $(PICTURE_CMD) flow/picture.tcl > $(LOGS)/placed_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

# CLOCK TREES AND REPAIR
$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/cts.tcl tools/tools.mk

$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def &: $(STAMPS)/cts.hash
	$(PNR_CMD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -30 $(LOGS)/4_cts.log; exit 1; }
	@grep -E "^(tns|wns|worst slack) |^clock tree: .*mean arrival|^hold_cells|^cells_SL" $(LOGS)/4_cts.log

# ROUTING
$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/route.tcl tools/tools.mk

$(RESULTS)/5_route.odb $(RESULTS)/5_route.def &: $(STAMPS)/route.hash
	$(PNR_CMD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -30 $(LOGS)/5_route.log; exit 1; }
	@grep -E "^global route: |^detailed route: |^(tns|wns|worst slack) " $(LOGS)/5_route.log

# FILL, CHECKS AND GDS
$(STAMPS)/finish.hash: $(RESULTS)/5_route.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/finish.tcl tools/tools.mk

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def &: $(STAMPS)/finish.hash
	$(PNR_CMD) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { tail -30 $(LOGS)/6_finish.log; exit 1; }
	@grep -E "^final: |^(tns|wns|worst slack) |^hold_cells|^cells_SL" $(LOGS)/6_finish.log

$(STAMPS)/gds.hash: $(RESULTS)/6_final.def flow/merge_gds.py

$(RESULTS)/6_final.gds: $(STAMPS)/gds.hash
	$(GDS_CMD) flow/merge_gds.py $(RESULTS)/6_final.def $@ > $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_gds.log

$(STAMPS)/routed_png.hash: $(RESULTS)/6_final.def flow/picture.tcl $(FLOW_COMMON)

$(RESULTS)/routed.png: $(STAMPS)/routed_png.hash
	PICTURE_WIRES=1 PICTURE_DEF=$(abspath $(RESULTS)/6_final.def) PICTURE_PNG=$(abspath $@) $(PICTURE_CMD) flow/picture.tcl > $(LOGS)/routed_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

# HAND-OFF VIEWS
# One session a corner. SS also writes the abstract, netlist, SPEF and SDC.
$(STAMPS)/views.hash: $(RESULTS)/6_final.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) flow/views.tcl tools/tools.mk

$(RESULTS)/views/$(DESIGN)_SS.lib: $(STAMPS)/views.hash
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(PNR_CMD) flow/views.tcl > $(LOGS)/7_views_$$corner.log 2>&1 || { tail -30 $(LOGS)/7_views_$$corner.log; exit 1; }; \
	done

clean:
	rm -rf $(RESULTS)

# EQUIVALENCE AND CI
include tools/equivalence.mk
include tools/proof.mk

.PHONY: ci
ci:
	bash scripts/ci.sh

# OWN CHECKS AND SIGN-OFF
include scripts/checks.mk

# CLOCK GATE ENABLE FAULTS
include scripts/faults.mk

# PORT TRACES AGAINST RELEASE 2.0
include scripts/port_traces.mk

# FILTER MULTIPLIER STAGE
# Every operand times every coefficient byte through one lane's first
# multiplier stage, against the plain product.
MULTIPLIER_STAGE_DIR := build/multiplier_stage
MULTIPLIER_STAGE_RTL := rtl/cross_band_fir.sv
MULTIPLIER_STAGE_TB  := tests/multiplier_stage_tb.sv

.PHONY: multiplier-stage multiplier-stage-selftest

multiplier-stage:
	@mkdir -p $(MULTIPLIER_STAGE_DIR)
	@printf '%s\n' $(MULTIPLIER_STAGE_RTL) $(MULTIPLIER_STAGE_TB) > $(MULTIPLIER_STAGE_DIR)/files.f
	@$(call SIM_CMD,$(MULTIPLIER_STAGE_DIR)/files.f,multiplier_stage_tb) > $(MULTIPLIER_STAGE_DIR)/stage.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) " $(MULTIPLIER_STAGE_DIR)/stage.log; \
	  test $$status -eq 0 && grep -q "^PASS partial_low " $(MULTIPLIER_STAGE_DIR)/stage.log \
	    && grep -q "^PASS partial_high " $(MULTIPLIER_STAGE_DIR)/stage.log \
	    || { echo "multiplier-stage: exit $$status, see $(MULTIPLIER_STAGE_DIR)/stage.log"; exit 1; }

# The check must fail on a copy of the lane that takes the low byte as signed.
multiplier-stage-selftest: SELFTEST := $(MULTIPLIER_STAGE_DIR)/selftest
multiplier-stage-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	perl -0pe 's/\$$signed\(\{1.b0, weight\[7:0\]\}\)/\$$signed(weight[7:0])/ or die "no low byte product\n"' \
	  rtl/cross_band_fir.sv > $(SELFTEST)/cross_band_fir.sv
	@printf '%s\n' $(SELFTEST)/cross_band_fir.sv $(MULTIPLIER_STAGE_TB) > $(SELFTEST)/files.f
	@$(call expect_failure,multiplier_stage,$(call SIM_CMD,$(SELFTEST)/files.f,multiplier_stage_tb),partial_low,partial_high)

# HAND-OFF PACKAGE
include scripts/handoff.mk

.PHONY: handoff
handoff:
	$(foreach grade,$(GRADES),$(MAKE) SPEED_GRADE=$(grade) handoff-views &&) true

# CLOCK GATING AND POWER FROM THE TESTBENCH'S ACTIVITY
include scripts/power.mk

# SIGN-OFF
# Each grade in turn, since one run takes most of the memory: its layout, one
# run at 8 threads, then its own checks. Every run ends before make reports a
# failure.
SIGNOFF_THREADS := 8

.PHONY: signoff signoff-grade
signoff:
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) SPEED_GRADE=$$grade signoff-grade || status=1; \
	done; \
	exit $$status

signoff-grade: finish views check-power-sources
	@mkdir -p build/signoff_logs
	@start=$$(date +%s); \
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_THREADS) > build/signoff_logs/$(GRADE_NAME).log 2>&1; verdict=$$?; \
	echo "signoff $(GRADE_NAME): $$(( $$(date +%s) - start )) s"; \
	tail -2 build/signoff_logs/$(GRADE_NAME).log; \
	$(MAKE) checks; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

# RELEASE 2.0
# Rebuilt and signed off from its own commit in a clone under build/, for
# metal-only changes on its silicon. The clone's build/ is a plain folder.
RELEASE_20_COMMIT := 55b16d0
RELEASE_20_DIR    := build/release_20
RELEASE_20_SOURCE := $(RELEASE_20_DIR)/guanabana-dpd

.PHONY: release-20 release-20-source

$(RELEASE_20_SOURCE)/.git:
	rm -rf $(RELEASE_20_SOURCE)
	@mkdir -p $(RELEASE_20_DIR)
	git clone --quiet --no-checkout . $(RELEASE_20_SOURCE)
	git -C $(RELEASE_20_SOURCE) checkout --quiet --detach $(RELEASE_20_COMMIT)
	@test "$$(git -C $(RELEASE_20_SOURCE) rev-parse --short=7 HEAD)" = $(RELEASE_20_COMMIT) || { echo "release-20: checkout is not $(RELEASE_20_COMMIT)"; exit 1; }

release-20-source: $(RELEASE_20_SOURCE)/.git

release-20: release-20-source
	@start=$$(date +%s); \
	$(MAKE) -C $(RELEASE_20_SOURCE) signoff > $(RELEASE_20_DIR)/signoff.log 2>&1; status=$$?; \
	echo "release-20: make signoff of $(RELEASE_20_COMMIT) exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h "^SIGNOFF " $(RELEASE_20_SOURCE)/build/signoff_logs/*.log; \
	exit $$status

# RELEASE 3.0
# Its 1.41 GHz grade, rebuilt and signed off from release 3.0's last commit
# in a clone under build/, as release 2.0 is.
RELEASE_30_COMMIT := f9bee5b
RELEASE_30_DIR    := build/release_30
RELEASE_30_SOURCE := $(RELEASE_30_DIR)/guanabana-dpd

.PHONY: release-30 release-30-source

$(RELEASE_30_SOURCE)/.git:
	rm -rf $(RELEASE_30_SOURCE)
	@mkdir -p $(RELEASE_30_DIR)
	git clone --quiet --no-checkout . $(RELEASE_30_SOURCE)
	git -C $(RELEASE_30_SOURCE) checkout --quiet --detach $(RELEASE_30_COMMIT)
	@test "$$(git -C $(RELEASE_30_SOURCE) rev-parse --short=7 HEAD)" = $(RELEASE_30_COMMIT) || { echo "release-30: checkout is not $(RELEASE_30_COMMIT)"; exit 1; }

release-30-source: $(RELEASE_30_SOURCE)/.git

release-30: release-30-source
	@start=$$(date +%s); \
	$(MAKE) -C $(RELEASE_30_SOURCE) SPEED_GRADE=1410 signoff-grade > $(RELEASE_30_DIR)/signoff.log 2>&1; status=$$?; \
	echo "release-30: make signoff-grade of $(RELEASE_30_COMMIT) at 1.41 GHz exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h "^SIGNOFF " $(RELEASE_30_SOURCE)/build/signoff_logs/*.log; \
	exit $$status

# RELEASES 1.0 TO 1.3
# They are rebuilt from release 1.3's commit in a clone of their own under
# build/, whose make signoff builds the four layouts and signs them off at
# most three side by side. The clone's build/ is a plain folder inside it.
RELEASE_1X_COMMIT := 6c26a8f
RELEASE_1X_DIR    := build/release_1x
RELEASE_1X_SOURCE := $(RELEASE_1X_DIR)/guanabana-dpd

.PHONY: release-1x release-1x-source release-1x-handoff

$(RELEASE_1X_SOURCE)/.git:
	rm -rf $(RELEASE_1X_SOURCE)
	@mkdir -p $(RELEASE_1X_DIR)
	git clone --quiet --no-checkout . $(RELEASE_1X_SOURCE)
	git -C $(RELEASE_1X_SOURCE) checkout --quiet --detach $(RELEASE_1X_COMMIT)
	@test "$$(git -C $(RELEASE_1X_SOURCE) rev-parse --short=7 HEAD)" = $(RELEASE_1X_COMMIT) || { echo "release-1x: checkout is not $(RELEASE_1X_COMMIT)"; exit 1; }

release-1x-source: $(RELEASE_1X_SOURCE)/.git

release-1x: release-1x-source
	@start=$$(date +%s); \
	$(MAKE) -C $(RELEASE_1X_SOURCE) signoff > $(RELEASE_1X_DIR)/signoff.log 2>&1; status=$$?; \
	echo "release-1x: make signoff of $(RELEASE_1X_COMMIT) exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h "^SIGNOFF " $(RELEASE_1X_SOURCE)/build/signoff_logs/*.log; \
	exit $$status

# Release 1.3's hand-off views, and those of 1.2, 1.1 and 1.0, from the same clone
release-1x-handoff: release-1x-source
	$(MAKE) -C $(RELEASE_1X_SOURCE) handoff handoff-1.2 handoff-1.1 handoff-1.0 > $(RELEASE_1X_DIR)/handoff.log 2>&1 \
	  || { tail -30 $(RELEASE_1X_DIR)/handoff.log; exit 1; }
	@tail -4 $(RELEASE_1X_DIR)/handoff.log

