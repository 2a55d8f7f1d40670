include = "signoff/aesc_lane.limits.toml"
design = "designs/aesc_lane.json"

[files]
synth = "build/aesc_lane/synth.v"
odb = "build/aesc_lane/final.odb"
gds = "build/aesc_lane/final.gds"

# Every lane port is registered at both ends. The top's row-tap registers stand within 30 um of the pins,
# so each crossing leaves the top 250 ps of the period (doc/plan.rst, "Clock distribution").
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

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

# Yosys lays the eight 8-bit sums of quad out as two 32-bit words, quad[0][0..31] and quad[1][0..31], whose
# bit names collide with the RTL's quad[0][0..7] and quad[1][0..7]: the names pair the wrong bits.
[[retimed]]
registers = ["u_cand.u_metric.quad*"]
reason = "synthesis renames the candidate metric's quad sums into two 32-bit words whose bit names collide with the RTL's; equivalence with the synthesized netlist is proved by name, and what they feed rests on the random runs"
