# RELEASE 1.2: SPARE CELLS AND METAL REVISION
# A second ECO, on release 1.1's routed database. Its sources are release
# 1.0's with both patches applied in order, in a copy of their own.
SPARE_RESULTS   := build/$(DESIGN)_spares
SPARE_SOURCE    := build/spares/src
SPARE_DESIGN    := build/spares/design.json
SPARE_PATCHES   := eco/output_mute.patch eco/metal_revision.patch
SPARE_NEW_RTL   := rtl/metal_revision_bit.sv
SPARE_RTL_FILES := $(RTL_FILES:%=$(SPARE_SOURCE)/%) $(SPARE_NEW_RTL:%=$(SPARE_SOURCE)/%)
SPARE_LOGS      := $(SPARE_RESULTS)/logs
SPARE_VIEWS     := $(SPARE_RESULTS)/views/$(DESIGN)_SS.lib
SPARE_BUILT     := $(SPARE_RESULTS)/synth.v $(SPARE_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.odb \
  $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/scan_chains.txt $(SPARE_VIEWS)
SPARE_MAKE       = $(MAKE) ECO_SUBMAKE=1 RESULTS=$(SPARE_RESULTS) RTL_FILES="$(SPARE_RTL_FILES)" $(addprefix -o ,$(SPARE_BUILT))

.PHONY: spares spares-source spares-synth spares-equivalence spares-checks spares-floorplan spares-handoff spares-slack

spares: $(SPARE_RESULTS)/6_final.gds $(SPARE_RESULTS)/routed.png $(SPARE_RESULTS)/spares.png $(SPARE_VIEWS)

# PATCHED SOURCES
$(STAMPS)/spares_source.hash: $(SPARE_PATCHES) $(RTL_FILES) $(wildcard tb/*) $(wildcard doc/*.rst) design.json \
  scripts/eco_design.py

$(SPARE_SOURCE)/applied: $(STAMPS)/spares_source.hash
	rm -rf $(SPARE_SOURCE)
	mkdir -p $(SPARE_SOURCE)
	cp -r rtl tb doc design.json $(SPARE_SOURCE)/
	for patch in $(SPARE_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(SPARE_SOURCE) < $$patch || exit 1; \
	done
	@for file in $(SPARE_NEW_RTL); do test -f $(SPARE_SOURCE)/$$file || { echo "spares: the patches add no $$file"; exit 1; }; done
	python3 scripts/eco_design.py --design $(SPARE_SOURCE)/design.json --source $(SPARE_SOURCE) --out $(SPARE_DESIGN)
	@touch $@

spares-source: $(SPARE_SOURCE)/applied

# SYNTHESIS OF THE PATCHED RTL
$(SPARE_RESULTS)/synth.v: $(SPARE_SOURCE)/applied
	$(MAKE) ECO_SUBMAKE=1 RESULTS=$(SPARE_RESULTS) RTL_FILES="$(SPARE_RTL_FILES)" synth

spares-synth: $(SPARE_RESULTS)/synth.v

# ECO STAGE ON RELEASE 1.1'S ROUTED DATABASE
$(STAMPS)/spares.hash: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILE) \
  $(FLOW_COMMON) flow/eco_spares.tcl flow/spare_islands.tcl flow/spares.tcl flow/spare_islands.txt tools/tools.mk

$(SPARE_RESULTS)/5_route.odb $(SPARE_RESULTS)/5_route.def $(SPARE_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/spare_islands.txt &: $(STAMPS)/spares.hash
	@mkdir -p $(SPARE_LOGS)
	ECO_START_DB=$(ECO_RESULTS)/5_route.odb RESULTS_DIR=$(SPARE_RESULTS) \
	  $(PNR_CMD) flow/eco_spares.tcl > $(SPARE_LOGS)/5_spares.log 2>&1 \
	  || { tail -30 $(SPARE_LOGS)/5_spares.log; exit 1; }
	cp $(ECO_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/scan_chains.txt
	@grep -E "^spares: [0-9]+ islands|^eco: |^detailed route: |^(tns|wns|worst slack) " $(SPARE_LOGS)/5_spares.log

# The island list is committed, and the stage stops when the database gives
# other islands. This target writes the list anew, to be committed.
.PHONY: spare-islands
spare-islands: $(ECO_RESULTS)/5_route.odb
	@mkdir -p $(SPARE_LOGS)
	SPARE_ISLANDS_ONLY=1 ECO_START_DB=$(ECO_RESULTS)/5_route.odb RESULTS_DIR=$(SPARE_RESULTS) \
	  $(PNR_CMD) flow/eco_spares.tcl > $(SPARE_LOGS)/spare_islands.log 2>&1 \
	  || { tail -30 $(SPARE_LOGS)/spare_islands.log; exit 1; }
	cp $(SPARE_RESULTS)/spare_islands.txt flow/spare_islands.txt
	@grep -E "^spares: [0-9]+ islands" $(SPARE_LOGS)/spare_islands.log

# FILL, CHECKS, GDS AND VIEWS
$(STAMPS)/spares_finish.hash: $(SPARE_RESULTS)/5_route.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/finish.tcl tools/tools.mk

$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.def &: $(STAMPS)/spares_finish.hash
	RESULTS_DIR=$(SPARE_RESULTS) $(PNR_CMD) flow/finish.tcl > $(SPARE_LOGS)/6_finish.log 2>&1 \
	  || { tail -30 $(SPARE_LOGS)/6_finish.log; exit 1; }
	@grep -E "^final: |^(tns|wns|worst slack) |^hold_cells|^cells_SL" $(SPARE_LOGS)/6_finish.log

$(STAMPS)/spares_gds.hash: $(SPARE_RESULTS)/6_final.def flow/merge_gds.py

$(SPARE_RESULTS)/6_final.gds: $(STAMPS)/spares_gds.hash
	$(GDS_CMD) flow/merge_gds.py $(SPARE_RESULTS)/6_final.def $@ > $(SPARE_LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(SPARE_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(SPARE_LOGS)/6_gds.log

$(STAMPS)/spares_png.hash: $(SPARE_RESULTS)/6_final.def flow/picture.tcl $(FLOW_COMMON)

$(SPARE_RESULTS)/routed.png: $(STAMPS)/spares_png.hash
	PICTURE_WIRES=1 PICTURE_DEF=$(abspath $(SPARE_RESULTS)/6_final.def) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE_CMD) flow/picture.tcl > $(SPARE_LOGS)/routed_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

$(STAMPS)/spares_views.hash: $(SPARE_RESULTS)/6_final.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/views.tcl tools/tools.mk

$(SPARE_VIEWS): $(STAMPS)/spares_views.hash
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner RESULTS_DIR=$(SPARE_RESULTS) $(PNR_CMD) flow/views.tcl > $(SPARE_LOGS)/7_views_$$corner.log 2>&1 \
	    || { tail -30 $(SPARE_LOGS)/7_views_$$corner.log; exit 1; }; \
	done

# The spare islands in red, their tie cells in green and the revision tie cells
# in blue, over the cells and macros.
$(STAMPS)/spares_picture.hash: $(SPARE_RESULTS)/6_final.def scripts/spare_picture.py

$(SPARE_RESULTS)/spares.png: $(STAMPS)/spares_picture.hash
	klayout -zz -r scripts/spare_picture.py -rd def=$(abspath $(SPARE_RESULTS)/6_final.def) -rd png=$(abspath $@) \
	  > $(SPARE_LOGS)/spares_png.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

# CHECKS ON RELEASE 1.2
# The own checks of every layout, and the spare plan held by the floorplan check.
spares-equivalence: $(SPARE_RESULTS)/synth.v $(SPARE_VIEWS)
	$(SPARE_MAKE) equivalence

spares-floorplan: $(SPARE_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py --def $(SPARE_RESULTS)/6_final.def --settings flow/settings.tcl \
	  --spares flow/spares.tcl --islands flow/spare_islands.txt > $(SPARE_RESULTS)/floorplan.txt; \
	  status=$$?; cat $(SPARE_RESULTS)/floorplan.txt; exit $$status

spares-checks: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/synth.v
	$(SPARE_MAKE) checks; checks=$$?; \
	$(MAKE) spares-floorplan; floorplan=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0

spares-handoff: $(SPARE_BUILT)
	$(SPARE_MAKE) handoff-views

# SLACK OF THE TOUCHED PATHS
spares-slack: $(ECO_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.odb
	SLACK_DB=$(ECO_RESULTS)/6_final.odb SLACK_REPORT=$(SPARE_RESULTS)/spares_slack_before.txt SLACK_GROUPS=spares \
	  $(PNR_CMD) scripts/eco_slack.tcl > $(SPARE_LOGS)/spares_slack_before.log 2>&1 || { tail -20 $(SPARE_LOGS)/spares_slack_before.log; exit 1; }
	SLACK_DB=$(SPARE_RESULTS)/6_final.odb SLACK_REPORT=$(SPARE_RESULTS)/spares_slack_after.txt SLACK_GROUPS=spares \
	  $(PNR_CMD) scripts/eco_slack.tcl > $(SPARE_LOGS)/spares_slack_after.log 2>&1 || { tail -20 $(SPARE_LOGS)/spares_slack_after.log; exit 1; }
	@awk 'NR == FNR {before[$$1 " " $$2 " " $$3] = $$4; next} \
	  {key = $$1 " " $$2 " " $$3; print key, (key in before ? before[key] : "-"), $$4}' \
	  $(SPARE_RESULTS)/spares_slack_before.txt $(SPARE_RESULTS)/spares_slack_after.txt | tee $(SPARE_RESULTS)/spares_slack.txt
