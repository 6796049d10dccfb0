include = "signoff/ltr_slice.limits.toml"
design = "designs/ltr_slice.json"

[files]
synth = "build/synth/slice/synth.v"
def = "build/pnr/ltr_slice/final.def"
gds = "build/pnr/ltr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltr_slice.sdc"]

# Top-to-slice paths give 70% of the period to the top, so the slice pins carry 778 ps of 1111 and 7000 of 10000.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the four chains, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers, which sit in the top; the slice takes a registered reset and declares the port so that every level has the same test interface"
