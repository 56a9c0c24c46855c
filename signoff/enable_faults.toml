# CLOCK GATE ENABLES
# Each patch narrows one gate's enable, and the check of that gate in the RTL
# fails the bench.

[[fault]]
patch = "tests/faults/access_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/active_set_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bin_read_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bin_write_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bridge_response_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_response_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/correlator_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/east_hi_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/east_lo_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/engine_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fifo_read_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fifo_write_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/probe_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/queue_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_end_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_macro_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/register_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_set_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stream_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/training_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/update_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/west_hi_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/west_lo_gate.patch"
fails = "bench"
