include = "signoff/ltr_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/top/synth.v"
def = "build/pnr/ltr_top/final.def"
gds = "build/pnr/ltr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltr_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ltr_slice"
lef = "build/pnr/ltr_slice/ltr_slice.lef"
gds = "build/pnr/ltr_slice/final.gds"
lib = { slow = "build/pnr/ltr_slice/ltr_slice_slow.lib", typical = "build/pnr/ltr_slice/ltr_slice_typical.lib", fast = "build/pnr/ltr_slice/ltr_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches each chain through the top and one slice, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released by a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the logic, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ring_up"]
reason = "ring-side request and reset state, level signals of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bus.acknowledge", "u_reg_bus.core_up"]
reason = "core-side acknowledge and reset state, level signals of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "the ring side holds the access from before it raises the request until it sees the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.response_status", "u_reg_bus.response_data"]
reason = "the core side holds the response while the acknowledge is high"
