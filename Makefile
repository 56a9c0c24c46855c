DESIGN       := guanabana_dpd
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      := 8
TAPS         ?=
CLOCK_GATING ?= 1

RESULTS      := build/$(DESIGN)
STAMPS       := $(RESULTS)/stamps
LOGS         := $(RESULTS)/logs

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FILE     := constraints/func.sdc
SDC_FILES    := constraints/func.sdc constraints/common.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
MACROS       := fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46
FLOW_COMMON  := flow/settings.tcl

include tools/tools.mk

export DESIGN PLATFORM_DIR THREADS TAPS CLOCK_GATING SDC_FILE SHIFT_SDC_FILE MACROS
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
	@{ sha256sum $(filter-out FORCE,$^); echo "$(DESIGN) $(TAPS) $(CLOCK_GATING) $(THREADS) $(PLATFORM_DIR)"; } | sha256sum > $@.new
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
	@python3 scripts/power_sources.py --check --sources $(RESULTS)/power_sources.txt --toml signoff/$(DESIGN)_common.toml

power-sources: $(RESULTS)/2_floorplan.odb
	python3 scripts/power_sources.py --sources $(RESULTS)/power_sources.txt --toml signoff/$(DESIGN)_common.toml

# PLACEMENT, SCAN STITCH AND SPARE ISLANDS
SPARE_FILES := flow/spare_cells.tcl flow/spare_islands.tcl flow/spares.tcl flow/spare_islands.txt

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
	cp $(RESULTS)/spare_islands.txt flow/spare_islands.txt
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

# HAND-OFF PACKAGE
include scripts/handoff.mk

.PHONY: handoff
handoff: handoff-views

# CLOCK GATING AND POWER FROM THE TESTBENCH'S ACTIVITY
include scripts/power.mk

# SIGN-OFF
# One run at 8 threads, then the own checks with the floorplan and spare
# check; every run ends before make reports a failure.
SIGNOFF_CONFIG  := $(DESIGN)
SIGNOFF_THREADS := 8

.PHONY: signoff
signoff: finish views check-power-sources
	@mkdir -p build/signoff_logs
	@start=$$(date +%s); \
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_THREADS) > build/signoff_logs/$(SIGNOFF_CONFIG).log 2>&1; verdict=$$?; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	tail -2 build/signoff_logs/$(SIGNOFF_CONFIG).log; \
	$(MAKE) checks; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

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

