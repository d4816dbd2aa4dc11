include = "signoff/fru_slice.limits.toml"
design = "designs/fru_slice.json"

[files]
synth = "build/fru_slice/synth.v"
def = "build/fru_slice/final.def"
gds = "build/fru_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fru_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_slice.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The output buffers sit in the top, which the slice's bench simulates around it
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Slice ports: registered on both sides, 60% of the period outside the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
