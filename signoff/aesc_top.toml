include = ["signoff/aesc_top.limits.toml", "signoff/aesc_top.power.toml"]
design = "designs/aesc_top.json"

[files]
synth = "build/aesc_top/synth.v"
odb = "build/aesc_top/final.odb"
gds = "build/aesc_top/final.gds"

# The tester drives scan_in and scan_en and samples scan_out with 40% of the core clock period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["constraints/aesc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aesc_top.shift.sdc"]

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

[[macro]]
name = "aesc_lane"
lef = "build/aesc_lane/views/aesc_lane.lef"
gds = "build/aesc_lane/final.gds"
lib = { slow = "build/aesc_lane/views/aesc_lane_ss.lib", fast = "build/aesc_lane/views/aesc_lane_ff.lib", typical = "build/aesc_lane/views/aesc_lane_tt.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer"
