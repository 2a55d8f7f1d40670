include = "signoff/aesc_lane.limits.toml"
design = "designs/aesc_lane.json"

[files]
synth = "build/aesc_lane/synth.v"
odb = "build/aesc_lane/final.odb"
gds = "build/aesc_lane/final.gds"

# Every lane port is registered at both ends. The budgets cover what the top takes of each crossing in
# place, counted from the lane's mean register arrival (doc/plan.rst, "Partition budgets"). scan_en, from the
# top's port, keeps 0 and 250 ps.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [-0.02, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# The inputs that top registers drive arrive from 20 ps before to 600 ps after the lane's mean arrival.
[[timing.port]]
name = ["rst_n", "llr_*", "sch_*", "cfg_*", "cand_read", "cand_addr*"]
modes = ["func", "shift"]
input_ns = [-0.02, 0.6]

# The scan ports run to and from the top's ports. In function they take up to 600 ps in and 500 ps out.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.02, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.02, 0.5]

# In shift the tester has 40% of the 10 ns period at the top's scan ports and the top's wires add up to
# 0.4 ns: the lane's scan ports take 45% of the period each way.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.02, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.02, 4.5]

[[mode]]
name = "func"
sdc = ["constraints/aesc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aesc_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
