include = ["signoff/fru_slice.limits.toml", "signoff/fru_slice.power.toml"]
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

# Unused inputs of the slice port
[[allow]]
what = "unread_input"
names = ["in_data[190]", "in_data[191]", "in_data[222]", "in_data[223]", "in_data[254]", "in_data[255]"]
reason = "bits 31:30 of words 5 to 7 of a beat are padding in pixel beats (30-bit pixels in 32-bit words) and lie beyond the descriptor and configuration fields (Ankara-FRU interface, Slice boundary), so the input register does not store them"

[[allow]]
what = "unread_input"
names = ["in_rate*"]
reason = "the slice takes each tile's rate from its descriptor beat; in_rate stays on the port as specified (Ankara-FRU interface, Slice boundary) and is not needed inside"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchroniser, clock gate enable or clamp for test mode to override; its scan cells and clock gates shift under scan_en alone, and test_mode stays on the port for the top's use (Ankara-FRU interface, Slice boundary)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The release run of release 1.0 read the RTL a second, optimised way and paired these
# registers with none of the netlist's (runs/release_1_0.rst): unpacked arrays, whose flops
# synthesis names by word and bit (u_ctl.cur_bank[3][1]) where that reading names the flat
# bit (u_ctl.cur_bank[10]) or the port the array drives (rd_own_bank0), a lane's one-bit
# phase registers, and descriptor bit 168, which nothing reads and synthesis drops.
[[retimed]]
registers = ["u_ctl.cur_bank", "u_ctl.cur_cbank", "u_ctl.request_bank", "u_ctl.request_cbank", "u_ctl.halo_bank", "u_ctl.halo_cbank", "u_ctl.beat_weight", "u_ctl.g_lane*beat_phase", "u_ctl.g_lane*window_phase_bits", "u_ctl.desc_cur[168]"]
reason = "synthesis renames the flops of unpacked arrays and generate blocks, and drops an unread descriptor bit; eqcheck proves the final netlist equal to the RTL with registers free (make equiv-slice-final, EQUIVALENT)"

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
