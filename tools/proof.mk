# PROOF OF THE CLOCK GATE CHECKS
# sby proves the gate checks of each unit, most by PDR (abc pdr), with the kit's
# clock gate as a latch and an AND, the macros cut out and each reset held up
# to the first edge of its clock. The formal front end (yosys read_slang) reads
# no sequence implication, so the copies under build/ take each gate check in
# its boolean form (a -> b, the same as a |-> b for boolean operands in
# two-state logic) and leave the unit's other checks out.
#
# The engine and the correlator take their inputs as given (input_assumptions.sv).
# The training task proves those inputs, and the engine, correlator and capture
# checks in place, on the trainer, engine, correlator and capture with every
# other unit cut out, by k-induction with the invariants of training_invariants.sv
# and record_invariants.sv. The capture task proves the capture alone the same way.
PROOF_DIR     := build/enable_proof
PROOF_TASKS   := record_ram bin_ram fifo_ram filter fifo bridge registers control update bank engine correlator capture training
PROOF_JOBS    := 4

# Each fault patch, the task that must fail on it, and the search. The
# trainer's faults act only past a capture, beyond the reach of BMC to 40 steps.
# The patches under proof/ break the invariants and input properties of the
# proof, and those of the training task shorten the record to 16 samples, so
# that the first transform starts within 25 cycles.
PROOF_FAULTS  := record_macro_gate:record_ram:bmc bin_read_gate:bin_ram:bmc bin_write_gate:bin_ram:bmc \
  fifo_write_gate:fifo_ram:bmc fifo_read_gate:fifo_ram:bmc west_lo_gate:filter:bmc west_hi_gate:filter:bmc \
  east_lo_gate:filter:bmc east_hi_gate:filter:bmc active_set_gate:bank:bmc shadow_set_gate:bank:bmc \
  queue_gate:fifo:bmc probe_gate:fifo:bmc stream_gate:fifo:bmc bridge_response_gate:bridge:bmc \
  access_gate:registers:bmc register_gate:registers:bmc start_gate:control:prove record_end_gate:control:prove \
  training_gate:control:prove core_response_gate:control:prove update_gate:update:bmc \
  engine_gate:engine:bmc correlator_gate:correlator:bmc proof/capture_gate_short:capture:deep \
  proof/record_cancel:capture:deep proof/adc_double_step:capture:deep proof/frame_count_late:training:deep \
  proof/engine_slot_late:training:deep proof/cancel_missing:training:deep proof/record_short:training:deep \
  proof/engine_input_early:training:deep proof/correlator_run_late:training:deep

PROOF_SOURCE   = bash tools/proof/source.sh $(1) $(2) $(3) $(MACRO_MODELS) -- $(RTL_FILES)

.PHONY: enable-proof enable-proof-faults

enable-proof:
	@$(call PROOF_SOURCE,$(PROOF_DIR)/proof,-,prove)
	cd $(PROOF_DIR)/proof && sby -f -j $(PROOF_JOBS) enable_gates.sby $(PROOF_TASKS) > sby.log 2>&1; status=$$?; \
	  grep -E "DONE \(|failed assertion" sby.log; exit $$status

# Every patch must make its unit fail at the check that its second line names.
enable-proof-faults:
	@rm -rf $(PROOF_DIR)/faults
	@for fault in $(PROOF_FAULTS); do echo $$fault; done | xargs -P $(PROOF_JOBS) -I{} sh -c '\
	  name=$$(echo $$1 | cut -d: -f1); task=$$(echo $$1 | cut -d: -f2); mode=$$(echo $$1 | cut -d: -f3); dir=$(PROOF_DIR)/faults/$$name; \
	  check=$$(sed -n "2s/.*\\\\.//p" tests/faults/$$name.patch); \
	  $(call PROOF_SOURCE,$$dir,tests/faults/$$name.patch,$$mode) || { echo "FAIL $$name: no copy"; exit 0; }; \
	  (cd $$dir && sby -f enable_gates.sby $$task > sby.log 2>&1); \
	  if grep -q "DONE (FAIL" $$dir/sby.log && { [ $$mode = deep ] || grep -q "failed assertion [a-z_]*\.$$check " $$dir/sby.log; }; \
	  then echo "PASS $$name: $$task fails at $$check"; else echo "FAIL $$name: $$(grep -o "DONE (.*" $$dir/sby.log)"; fi' sh {} \
	  | tee $(PROOF_DIR)/faults.txt
	@! grep -q "^FAIL" $(PROOF_DIR)/faults.txt
	@test $$(grep -c "^PASS" $(PROOF_DIR)/faults.txt) -eq $(words $(PROOF_FAULTS))
