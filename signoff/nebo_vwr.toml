include = ["signoff/nebo_vwr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/nebo_vwr/7_final.def"
stream = "build/nebo_vwr/nebo_vwr.gds"
netlist = "build/nebo_vwr/synth/nebo_vwr.v"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

[[mode]]
name = "func"
sdc = ["constraints/nebo_vwr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nebo_vwr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["line_rst_n", "trc_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through their synchronizers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, so the byte address bits are ignored; the APB slave takes each access on psel and ends it with pready, so penable adds nothing it needs"

[[crossing]]
scheme = "synchroniser"
from = ["registers.u_apb_slave.request", "registers.u_config_ctrl.acknowledge"]
reason = "four-phase request and acknowledge between pclk and the line group, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.u_apb_slave.request_write", "registers.u_apb_slave.request_data", "registers.u_apb_slave.request_address"]
to = ["registers.u_config_ctrl.write", "registers.u_config_ctrl.data", "registers.u_config_ctrl.address"]
reason = "request fields are held from before the request rises until the acknowledge returns, and are loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.u_config_ctrl.response_error", "registers.u_config_ctrl.response_data"]
to = ["registers.u_apb_slave.pslverr", "registers.u_apb_slave.prdata"]
reason = "the answer is held from before the acknowledge rises until the request falls, and is loaded on the synchronized acknowledge"
