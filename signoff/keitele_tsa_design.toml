# Modes, scan, port budgets, crossings, coverage, allowances and planted faults of the top, shared
# by the configuration of the full layout and that of the change order

[[mode]]
name = "func"
sdc = ["constraints/keitele_tsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keitele_tsa_shift.sdc"]

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place after the floorplan"

# Scan ports in the mission mode carry the cluster ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Resets: asserted at once, released through the two-flop synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "core reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "ring reset port into its reset synchronizer"

# The synchronizers' outputs fall as soon as a reset arrives. Only registers that
# are being reset sample that edge, and the reset lasts at least four edges, so a
# metastable sample settles inside the reset.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["core_reset_slice_n", "u_port_*.accepted", "u_port_*.input_valid", "u_port_*.ready", "u_port_*.u_input_gate.u_icg.ENA"]
reason = "asynchronous assertion of the core reset into registers that it resets; release is synchronized"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["ring_rst_n"]
to = ["ring_reset_slice_n"]
reason = "asynchronous assertion of the ring reset into the tiles' ring reset register, which it resets; release is synchronized"

# Seed and status between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_registers.seed_toggle", "u_ring_registers.snapshot_request", "u_ring_registers.snapshot_answer"]
reason = "seed, snapshot request and snapshot answer toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.seed"]
to = ["u_ring_registers.pending_seed"]
reason = "the ring holds the seed still until after its toggle, which the core synchronizes before it loads the pending copy"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.held_seed", "u_ring_registers.held_count"]
to = ["u_ring_registers.snapshot_seed", "u_ring_registers.snapshot_count"]
reason = "status words held in the core domain until the answer toggle, which the ring side synchronizes before it loads them"

# The port's own number stands in the cluster bits of the core number
[[allow]]
what = "unread_input"
names = ["cluster0_req_data[19]", "cluster0_req_data[18]", "cluster0_req_data[17]", "cluster1_req_data[19]", "cluster1_req_data[18]", "cluster1_req_data[17]", "cluster2_req_data[19]", "cluster2_req_data[18]", "cluster2_req_data[17]", "cluster3_req_data[19]", "cluster3_req_data[18]", "cluster3_req_data[17]", "cluster4_req_data[19]", "cluster4_req_data[18]", "cluster4_req_data[17]", "cluster5_req_data[19]", "cluster5_req_data[18]", "cluster5_req_data[17]", "cluster6_req_data[19]", "cluster6_req_data[18]", "cluster6_req_data[17]", "cluster7_req_data[19]", "cluster7_req_data[18]", "cluster7_req_data[17]"]
reason = "each port replaces the cluster bits of the core number with its own cluster number"

[[allow]]
what = "constant_output"
names = ["cluster0_grant_data[23]", "cluster0_grant_data[22]", "cluster0_grant_data[21]", "cluster1_grant_data[23]", "cluster1_grant_data[22]", "cluster2_grant_data[23]", "cluster2_grant_data[21]", "cluster3_grant_data[23]", "cluster4_grant_data[22]", "cluster4_grant_data[21]", "cluster5_grant_data[22]", "cluster6_grant_data[21]"]
reason = "the cluster bits of a grant word are the port's own number, so the bits that are zero in that number are zero in every grant"

# Faults of this design that the bench must catch
[[fault]]
patch = "tests/cases/faults/revision_one_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/revision_bit2_release_1_3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/landed_top_cleared_by_core_reset.patch"
fails = "bench"
