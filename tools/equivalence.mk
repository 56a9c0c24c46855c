# EQUIVALENCE OF THE FINAL NETLIST AND THE RTL
# eqcheck refuses paths through a symbolic link and inputs in the folder it
# runs in, so it runs in the resolved results folder with its inputs one
# folder below.
EQUIV_DIR      = $(shell realpath -m $(RESULTS))/equivalence
EQUIV_NETLIST  := $(RESULTS)/views/$(DESIGN).v
EQUIV_CLOCKS   := core_clk cfg_clk cap_clk scan_clk
EQUIV_WALL_S   := 1500
EQUIV_THREADS  := 4
EQUIV_LIBERTY  := $(foreach flavour,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                    INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                    AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
                    SEQ_$(flavour)_SS_nldm_220123.lib)) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))

.PHONY: equivalence

# The RTL ties scan_out low, while the netlist drives it from the last flop
# of each chain, so it comes off both designs. The job holds scan_en low,
# which leaves the scan inputs of the flops unread. With four clocks the
# control rule is off, so glitches and crossings are left to the crossing
# check of sign-off. golden_x is dont_care because the reference keeps the x
# of case items that the RTL leaves open. The layout splits the active
# coefficient set's clock gate in two, which the search cannot pair, so the
# copy of the netlist has the clone merged back into its original, once a
# script has found both with one enable and one clock and test-enable root.
# The search pairs registers by name, so for a metal-only fix the copy gives
# the spare flip-flops that EQUIV_USED lists the names of their RTL registers.
EQUIV_MERGE_CLONES := 1

define EQUIV_JOB
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/inputs
$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(if $(TAPS),-G TAPS=$(TAPS)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/inputs/reference.findings \
	  -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
perl -0pe 's/,(\s*)scan_out\)/)/; s/\n\s*scan_out,\n/\n/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
@! grep -q -E '^\s*(output .*)?scan_out[,;)]' $(EQUIV_DIR)/inputs/netlist.v \
	  || { echo "equivalence: scan_out is still a port of the netlist copy"; exit 1; }
$(if $(EQUIV_MERGE_CLONES),python3 scripts/merge_gate_clones.py --netlist $(EQUIV_DIR)/inputs/netlist.v \
	  --out $(EQUIV_DIR)/inputs/netlist.v)
$(if $(EQUIV_USED),python3 scripts/name_spare_registers.py --netlist $(EQUIV_DIR)/inputs/netlist.v \
	  --out $(EQUIV_DIR)/inputs/netlist.v --used $(EQUIV_USED) --to rtl)
cp -r $(RESULTS)/synth_stages $(EQUIV_DIR)/inputs/stages
sed -e "s|@DESIGN@|$(DESIGN)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equivalence.yaml.in > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -20 $(EQUIV_DIR)/eqcheck.log; echo "equivalence: $(EQUIV_TOOL) exit $$status"; exit $$status
endef

equivalence: $(RESULTS)/synth.v $(RESULTS)/views/$(DESIGN)_SS.lib
	$(EQUIV_JOB)

# SYNTHESIZED NETLIST
# The same job on the netlist of synthesis, which has no scan chains and no
# gate clone yet, so that the RTL is checked without a layout.
.PHONY: equivalence-synth
equivalence-synth: EQUIV_NETLIST = $(RESULTS)/synth.v
equivalence-synth: EQUIV_DIR = $(shell realpath -m $(RESULTS))/equivalence_synth
equivalence-synth: EQUIV_MERGE_CLONES :=
equivalence-synth: $(RESULTS)/synth.v
	$(EQUIV_JOB)

# ONE FAULT
# The copy of the final netlist has its first XOR2 cell outside the spares
# turned into an XNOR2, and the job must end with a difference (exit 1), not
# with a proof or without a verdict.
EQUIV_FAULT_DIR     = $(shell realpath -m $(RESULTS))/equivalence_fault
EQUIV_FAULT_NETLIST = $(RESULTS)/equivalence_fault.v

.PHONY: equivalence-fault
equivalence-fault: $(RESULTS)/synth.v $(RESULTS)/views/$(DESIGN)_SS.lib
	perl -pe 'if (!$$done && /^\s*XOR2x1_ASAP7_75t_(\w+)\s+(?!spare_)\S+\s*\(/) { s/XOR2x1_/XNOR2x1_/; $$done = 1 } END { exit !$$done }' \
	  $(RESULTS)/views/$(DESIGN).v > $(EQUIV_FAULT_NETLIST) || { echo "equivalence-fault: no XOR2 cell to change"; exit 1; }
	@diff $(RESULTS)/views/$(DESIGN).v $(EQUIV_FAULT_NETLIST) | grep '^>' | head -1
	@$(MAKE) --no-print-directory EQUIV_NETLIST=$(EQUIV_FAULT_NETLIST) EQUIV_DIR=$(EQUIV_FAULT_DIR) equivalence \
	  > $(RESULTS)/equivalence_fault.log 2>&1; status=$$?; tail -3 $(RESULTS)/equivalence_fault.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equivalence-fault: the fault was proved equal"; exit 1; \
	  elif grep -q "exit 1$$" $(RESULTS)/equivalence_fault.log; then echo "PASS equivalence-fault: the fault gives a difference"; \
	  else echo "FAIL equivalence-fault: no verdict on the fault"; exit 1; fi
