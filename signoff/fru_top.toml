include = "signoff/fru_top.limits.toml"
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
lef = "build/fru_slice/views/fru_slice.lef"
gds = "build/fru_slice/final.gds"
lib = { slow = "build/fru_slice/views/fru_slice_slow.lib", fast = "build/fru_slice/views/fru_slice_fast.lib", typical = "build/fru_slice/views/fru_slice_typical.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
reason = "the PMIC's rail-good level is asynchronous to clk_core"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
