include = ["signoff/aesc_top.limits.toml", "signoff/aesc_top.power.toml"]
design = "designs/aesc_top.json"

[files]
synth = "build/aesc_top/synth.v"
odb = "build/aesc_top/final.odb"
gds = "build/aesc_top/final.gds"

# In shift mode the tester drives scan_in and scan_en and samples scan_out with 40% of the shift period each
# way. In function it neither drives nor samples them: 10% of the core period outside keeps them timed.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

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
modes = ["func", "shift"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "shift"]
reason = "register port reset, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.core_ack", "u_regport.core_ready"]
reason = "four-phase handshake: the request into the core domain, the acknowledge and the core's ready into the reg_clk domain, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regport.reg_we_q", "u_regport.reg_addr_q", "u_regport.reg_wdata_q"]
to = ["u_regport.access_write", "u_regport.access_addr", "u_regport.access_wdata"]
reason = "bundled request data, held from the start of a transfer and loaded on the core side only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "bundled read data, held until the request falls and loaded on the reg_clk side only when the synchronized acknowledge arrives"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers; the interface note states that bits 1:0 are ignored"
