# METAL-ONLY TRIAL: METAL_REVISION 1
# A dry run of the first metal-only change on release 1.2: bit 0 of the
# revision moves from its TIELO to its TIEHI, and nothing else changes. It is
# no release, and make signoff leaves it out.
TRIAL_RESULTS   := build/$(DESIGN)_trial
TRIAL_SOURCE    := build/trial/src
TRIAL_DESIGN    := build/trial/design.json
TRIAL_PATCH     := eco/revision_trial.patch
TRIAL_REVISION  := 1
TRIAL_RTL_FILES := $(SPARE_RTL_FILES:$(SPARE_SOURCE)/%=$(TRIAL_SOURCE)/%)
TRIAL_LOGS      := $(TRIAL_RESULTS)/logs
TRIAL_BUILT     := $(TRIAL_RESULTS)/synth.v $(TRIAL_RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_final.odb \
  $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/scan_chains.txt
TRIAL_MAKE       = $(MAKE) ECO_SUBMAKE=1 RESULTS=$(TRIAL_RESULTS) RTL_FILES="$(TRIAL_RTL_FILES)" $(addprefix -o ,$(TRIAL_BUILT))

.PHONY: trial trial-source trial-synth trial-floorplan trial-checks trial-signoff

trial: $(TRIAL_RESULTS)/6_final.gds

# PATCHED SOURCES
# Release 1.2's sources with the revision raised in the RTL and the testbench.
# The copy follows the content of release 1.2's sources through their stamp.
$(STAMPS)/trial_source.hash: $(STAMPS)/spares_source.hash $(TRIAL_PATCH) scripts/eco_design.py

$(TRIAL_SOURCE)/applied: $(STAMPS)/trial_source.hash $(SPARE_SOURCE)/applied
	rm -rf $(TRIAL_SOURCE)
	mkdir -p $(TRIAL_SOURCE)
	cp -r $(SPARE_SOURCE)/rtl $(SPARE_SOURCE)/tb $(SPARE_SOURCE)/doc $(SPARE_SOURCE)/design.json $(TRIAL_SOURCE)/
	patch -p1 --forward --no-backup-if-mismatch -d $(TRIAL_SOURCE) < $(TRIAL_PATCH)
	python3 scripts/eco_design.py --design $(TRIAL_SOURCE)/design.json --source $(TRIAL_SOURCE) --out $(TRIAL_DESIGN)
	@touch $@

trial-source: $(TRIAL_SOURCE)/applied

# SYNTHESIS OF THE PATCHED RTL
$(TRIAL_RESULTS)/synth.v: $(TRIAL_SOURCE)/applied
	$(MAKE) ECO_SUBMAKE=1 RESULTS=$(TRIAL_RESULTS) RTL_FILES="$(TRIAL_RTL_FILES)" synth

trial-synth: $(TRIAL_RESULTS)/synth.v

# METAL-ONLY STAGE ON RELEASE 1.2'S FINAL DATABASE
# The start is filled, so the finish step adds no filler and only checks,
# reports and writes the final database.
$(STAMPS)/trial.hash: $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/scan_chains.txt $(SDC_FILES) $(SHIFT_SDC_FILE) \
  $(FLOW_COMMON) flow/eco_revision.tcl tools/tools.mk

$(TRIAL_RESULTS)/5_route.odb $(TRIAL_RESULTS)/5_route.def $(TRIAL_RESULTS)/scan_chains.txt &: $(STAMPS)/trial.hash
	@mkdir -p $(TRIAL_LOGS)
	ECO_START_DB=$(SPARE_RESULTS)/6_final.odb METAL_REVISION=$(TRIAL_REVISION) RESULTS_DIR=$(TRIAL_RESULTS) \
	  $(PNR_CMD) flow/eco_revision.tcl > $(TRIAL_LOGS)/5_revision.log 2>&1 \
	  || { tail -30 $(TRIAL_LOGS)/5_revision.log; exit 1; }
	cp $(SPARE_RESULTS)/scan_chains.txt $(TRIAL_RESULTS)/scan_chains.txt
	@grep -E "^revision: |^detailed route: |^(tns|wns|worst slack) " $(TRIAL_LOGS)/5_revision.log

$(STAMPS)/trial_finish.hash: $(TRIAL_RESULTS)/5_route.odb $(SDC_FILES) $(SHIFT_SDC_FILE) $(FLOW_COMMON) \
  flow/finish.tcl tools/tools.mk

$(TRIAL_RESULTS)/6_final.odb $(TRIAL_RESULTS)/6_final.def &: $(STAMPS)/trial_finish.hash
	RESULTS_DIR=$(TRIAL_RESULTS) $(PNR_CMD) flow/finish.tcl > $(TRIAL_LOGS)/6_finish.log 2>&1 \
	  || { tail -30 $(TRIAL_LOGS)/6_finish.log; exit 1; }
	@grep -E "^final: |^(tns|wns|worst slack) |^hold_cells|^cells_SL" $(TRIAL_LOGS)/6_finish.log

$(STAMPS)/trial_gds.hash: $(TRIAL_RESULTS)/6_final.def flow/merge_gds.py

$(TRIAL_RESULTS)/6_final.gds: $(STAMPS)/trial_gds.hash
	$(GDS_CMD) flow/merge_gds.py $(TRIAL_RESULTS)/6_final.def $@ > $(TRIAL_LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(TRIAL_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(TRIAL_LOGS)/6_gds.log

# CHECKS
# The floorplan check holds the spare plan with the raised revision.
$(TRIAL_RESULTS)/spares.tcl: flow/spares.tcl eco/revision_trial.mk
	@mkdir -p $(@D)
	sed 's/^set metal_revision .*/set metal_revision $(TRIAL_REVISION)/' $< > $@
	@grep -q "^set metal_revision $(TRIAL_REVISION)$$" $@ || { echo "trial: no metal_revision in $<"; exit 1; }

trial-floorplan: $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/spares.tcl
	python3 scripts/check_floorplan.py --def $(TRIAL_RESULTS)/6_final.def --settings flow/settings.tcl \
	  --spares $(TRIAL_RESULTS)/spares.tcl --islands flow/spare_islands.txt > $(TRIAL_RESULTS)/floorplan.txt; \
	  status=$$?; cat $(TRIAL_RESULTS)/floorplan.txt; exit $$status

trial-checks: $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/scan_chains.txt $(TRIAL_RESULTS)/synth.v
	$(TRIAL_MAKE) checks; checks=$$?; \
	$(MAKE) trial-floorplan; floorplan=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0

trial-signoff: $(TRIAL_BUILT)
	signoff run signoff/$(DESIGN)_trial.toml -j 8
