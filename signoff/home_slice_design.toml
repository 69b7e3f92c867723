# Modes, port budgets, scan, crossings, coverage and planted faults of the tile, shared by the
# configuration of the full layout and that of the change order

[[mode]]
name = "func"
sdc = ["constraints/home_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_slice_shift.sdc"]

# Port budgets inside the top's cycle: the request comes across the spine and
# through the allocator, the pop goes out and back across it
[[timing.port]]
name = ["req_valid", "req_data*", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "grant_pop"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["req_ready", "grant_valid", "grant_data*", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place after the floorplan"

# Ring to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_request", "u_status.snapshot_answer"]
reason = "snapshot request and answer toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status.held_entries", "u_status.held_peak", "u_status.held_grants", "u_status.held_retries", "u_status.held_errors"]
to = ["u_ring.snapshot_entries", "u_ring.snapshot_peak", "u_ring.snapshot_grants", "u_ring.snapshot_retries", "u_ring.snapshot_errors"]
reason = "status words held in the core domain until the answer toggle, which the ring side synchronizes before it loads them"

# Faults of this design that the bench must catch
[[fault]]
patch = "tests/cases/faults/credit_reserve_one.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/early_release_skip.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ready_ignores_credits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/peak_window_not_restarted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/peak_kept_through_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/peak_reads_entries.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/waiter_link_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/landed_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/landed_set_at_request.patch"
fails = "bench"
