include = ["signoff/fru_top.limits.toml", "signoff/fru_top.power.toml"]
design = "design.json"

[files]
synth = "build/fru_top/synth.v"
def = "build/fru_top/final.def"
gds = "build/fru_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fru_top.sdc"]

[[mode]]
name = "slice_off"
sdc = ["constraints/fru_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fru_slice"
lef = "build/fru_slice/fru_slice.lef"
gds = "build/fru_slice/final.gds"
lib = { slow = "build/fru_slice/fru_slice_slow.lib", fast = "build/fru_slice/fru_slice_fast.lib", typical = "build/fru_slice/fru_slice_typical.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
reason = "the PMIC's rail-good level is asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge of the register port cross as toggles through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_we", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.core_rdata"]
reason = "address, data and read data stay held until the far side has seen the toggle, and are copied there under its synchronised enable"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchroniser in each domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_0.scan_in"]
modes = ["func", "slice_off"]
reason = "scan_in carries data only while scan_en is 1, which no functional mode has; with scan_en at 0 every scan cell takes D, so the first slice never captures scan_in, and the pin is bounded by the shift period only"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Ready signals, against the budgets of their ports
[[timing.port]]
name = "fab_tready"
modes = ["func", "slice_off"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "disp_ready"
modes = ["func", "slice_off"]
input_ns = [0.0, 0.33]

# Test ports take 10% of the period; every port is driven and loaded alike
[[timing.port]]
name = "*"
input_ns = [0.0, 0.074]
output_ns = [0.0, 0.074]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
