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
  flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl tools/tools.mk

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

.PHONY: ci
ci:
	bash scripts/ci.sh

# OWN CHECKS AND SIGN-OFF
include scripts/checks.mk

# HAND-OFF PACKAGE
include scripts/handoff.mk

# CLOCK GATING AND POWER FROM THE TESTBENCH'S ACTIVITY
include scripts/power.mk

# RELEASES 1.1, 1.2 AND 1.3
# The ECOs' own rules stay out of the runs that reuse release 1.0's rules on them.
ifndef ECO_SUBMAKE
include eco/eco.mk
include eco/spares.mk
include eco/holdoff.mk
endif

# Releases 1.0 to 1.3 are signed off at 4 threads each, at most three side by
# side, because four at once ran the machine out of memory. The own checks
# follow, and every run ends before make reports a failure.
SIGNOFF_CONFIGS := $(DESIGN)_holdoff $(DESIGN)_spares $(DESIGN)_eco $(DESIGN)
SIGNOFF_LANES   := 3

.PHONY: signoff
signoff: finish views check-power-sources eco eco-synth spares spares-synth holdoff holdoff-synth
	@mkdir -p build/signoff_logs
	@start=$$(date +%s); \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_LANES) -I CONFIG sh -c \
	  'signoff run signoff/CONFIG.toml -j 4 > build/signoff_logs/CONFIG.log 2>&1; echo "CONFIG exit $$?"' \
	  > build/signoff_logs/verdicts.txt; \
	echo "signoff: $$(( $$(date +%s) - start )) s for $(words $(SIGNOFF_CONFIGS)) runs in $(SIGNOFF_LANES) lanes"; \
	for config in $(SIGNOFF_CONFIGS); do tail -2 build/signoff_logs/$$config.log; done; \
	verdicts=0; test $$(grep -c " exit 0$$" build/signoff_logs/verdicts.txt) -eq $(words $(SIGNOFF_CONFIGS)) || verdicts=1; \
	$(MAKE) checks; checks=$$?; \
	$(MAKE) eco-checks; eco_checks=$$?; \
	$(MAKE) spares-checks; spare_checks=$$?; \
	$(MAKE) holdoff-checks; holdoff_checks=$$?; \
	test $$verdicts -eq 0 -a $$checks -eq 0 -a $$eco_checks -eq 0 -a $$spare_checks -eq 0 -a $$holdoff_checks -eq 0
