# RELEASE 1.1: OUTPUT MUTE AS AN ECO
# The frozen RTL, testbench and documents stay as they are. The patches apply
# to a copy under build/, and the ECO stage edits release 1.0's routed
# database into its own results folder.
ECO_RESULTS   := build/$(DESIGN)_eco
ECO_SOURCE    := build/eco/src
ECO_DESIGN    := build/eco/design.json
ECO_PATCHES   := eco/output_mute.patch
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SOURCE)/%)
ECO_LOGS      := $(ECO_RESULTS)/logs
ECO_VIEWS     := $(ECO_RESULTS)/views/$(DESIGN)_SS.lib
ECO_BUILT     := $(ECO_RESULTS)/synth.v $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb \
  $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/scan_chains.txt $(ECO_VIEWS)

# Work that the release 1.0 rules do, on the ECO's folder and sources. Every
# built file of the ECO is named as old, so that no rule of release 1.0
# rebuilds it from the patched RTL.
ECO_MAKE       = $(MAKE) ECO_SUBMAKE=1 RESULTS=$(ECO_RESULTS) RTL_FILES="$(ECO_RTL_FILES)" $(addprefix -o ,$(ECO_BUILT))

.PHONY: eco eco-source eco-synth eco-equivalence eco-checks eco-handoff eco-slack

eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/routed.png $(ECO_VIEWS)

# PATCHED SOURCES
$(STAMPS)/eco_source.hash: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*) $(wildcard doc/*.rst) design.json \
  scripts/eco_design.py

$(ECO_SOURCE)/applied: $(STAMPS)/eco_source.hash
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb doc design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(ECO_SOURCE)/design.json --source $(ECO_SOURCE) --out $(ECO_DESIGN)
	@touch $@

eco-source: $(ECO_SOURCE)/applied

# SYNTHESIS OF THE PATCHED RTL
# The equivalence check compares the ECO's netlist with this one.
$(ECO_RESULTS)/synth.v: $(ECO_SOURCE)/applied
	$(MAKE) ECO_SUBMAKE=1 RESULTS=$(ECO_RESULTS) RTL_FILES="$(ECO_RTL_FILES)" synth

eco-synth: $(ECO_RESULTS)/synth.v

# ECO STAGE ON THE ROUTED DATABASE
$(STAMPS)/eco.hash: $(RESULTS)/5_route.odb $(RESULTS)/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) flow/eco.tcl tools/tools.mk

$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.def $(ECO_RESULTS)/scan_chains.txt &: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_LOGS)
	ECO_START_DB=$(RESULTS)/5_route.odb ECO_START_CHAINS=$(RESULTS)/scan_chains.txt RESULTS_DIR=$(ECO_RESULTS) \
	  $(PNR_CMD) flow/eco.tcl > $(ECO_LOGS)/5_eco.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/5_eco.log; exit 1; }
	@grep -E "^eco: |^detailed route: |^(tns|wns|worst slack) " $(ECO_LOGS)/5_eco.log

# FILL, CHECKS, GDS AND VIEWS
$(STAMPS)/eco_finish.hash: $(ECO_RESULTS)/5_route.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/finish.tcl tools/tools.mk

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def &: $(STAMPS)/eco_finish.hash
	RESULTS_DIR=$(ECO_RESULTS) $(PNR_CMD) flow/finish.tcl > $(ECO_LOGS)/6_finish.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/6_finish.log; exit 1; }
	@grep -E "^final: |^(tns|wns|worst slack) |^hold_cells|^cells_SL" $(ECO_LOGS)/6_finish.log

$(STAMPS)/eco_gds.hash: $(ECO_RESULTS)/6_final.def flow/merge_gds.py

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_gds.hash
	$(GDS_CMD) flow/merge_gds.py $(ECO_RESULTS)/6_final.def $@ > $(ECO_LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/6_gds.log

$(STAMPS)/eco_png.hash: $(ECO_RESULTS)/6_final.def flow/picture.tcl $(FLOW_COMMON)

$(ECO_RESULTS)/routed.png: $(STAMPS)/eco_png.hash
	PICTURE_WIRES=1 PICTURE_DEF=$(abspath $(ECO_RESULTS)/6_final.def) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE_CMD) flow/picture.tcl > $(ECO_LOGS)/routed_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

$(STAMPS)/eco_views.hash: $(ECO_RESULTS)/6_final.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/views.tcl tools/tools.mk

$(ECO_VIEWS): $(STAMPS)/eco_views.hash
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner RESULTS_DIR=$(ECO_RESULTS) $(PNR_CMD) flow/views.tcl > $(ECO_LOGS)/7_views_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/7_views_$$corner.log; exit 1; }; \
	done

# CHECKS ON THE ECO
eco-equivalence: $(ECO_RESULTS)/synth.v $(ECO_VIEWS)
	$(ECO_MAKE) equivalence

eco-checks: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/synth.v
	$(ECO_MAKE) checks

eco-handoff: $(ECO_BUILT)
	$(ECO_MAKE) handoff-views

# HAND-OFF
# Release 1.1's views stay buildable, and make handoff gives the newest release.
.PHONY: handoff-1.1 handoff-1.0
handoff-1.1: eco-handoff

handoff-1.0: handoff-views

# SLACK OF THE TOUCHED PATHS
# The same groups of paths, extracted from release 1.0's final database and
# from the ECO's.
eco-slack: $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	SLACK_DB=$(RESULTS)/6_final.odb SLACK_REPORT=$(ECO_RESULTS)/eco_slack_before.txt \
	  $(PNR_CMD) scripts/eco_slack.tcl > $(ECO_LOGS)/eco_slack_before.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_slack_before.log; exit 1; }
	SLACK_DB=$(ECO_RESULTS)/6_final.odb SLACK_REPORT=$(ECO_RESULTS)/eco_slack_after.txt \
	  $(PNR_CMD) scripts/eco_slack.tcl > $(ECO_LOGS)/eco_slack_after.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_slack_after.log; exit 1; }
	@awk 'NR == FNR {before[$$1 " " $$2 " " $$3] = $$4; next} \
	  {key = $$1 " " $$2 " " $$3; print key, (key in before ? before[key] : "-"), $$4}' \
	  $(ECO_RESULTS)/eco_slack_before.txt $(ECO_RESULTS)/eco_slack_after.txt | tee $(ECO_RESULTS)/eco_slack.txt
